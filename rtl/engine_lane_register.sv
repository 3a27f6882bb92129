// ============================================================================
// engine_lane_register.sv  Column register with one clock gate per lane
// ============================================================================

module engine_lane_register #(
  parameter int LANES      = 16,
  parameter int LANE_WIDTH = 66
) (
  input  logic                        core_clk,
  input  logic                        test_mode,
  input  logic                        enable,
  input  logic [LANES*LANE_WIDTH-1:0] data_in,
  output logic [LANES*LANE_WIDTH-1:0] data_out
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  lane_clk;
    logic [LANE_WIDTH-1:0] lane_data;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= data_in[lane*LANE_WIDTH +: LANE_WIDTH];
    end

    assign data_out[lane*LANE_WIDTH +: LANE_WIDTH] = lane_data;
  end

endmodule
