// ============================================================================
// top_reset_pipeline.sv  Core reset registers for each destination
// ============================================================================

module top_reset_pipeline (
  input  logic       core_clk,
  input  logic       reset_sync_n,
  output logic       engine_rst_n,
  output logic [3:0] quad_rst_n,
  output logic       logic_rst_n
);

  logic engine_stage_n;
  logic logic_stage_n;
  logic logic_pin_stage_n;

  // The registers share one input, and are kept apart in synthesis so that
  // each can stand next to the partition that it resets.
  (* keep *)
  always_ff @(posedge core_clk) begin
    engine_stage_n <= reset_sync_n;
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    logic quad_stage_n;

    (* keep *)
    always_ff @(posedge core_clk) begin
      quad_stage_n <= reset_sync_n;
    end

    assign quad_rst_n[quad] = quad_stage_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    logic_stage_n <= reset_sync_n;
  end

  // The partitions register the reset once more at their own pins, so the
  // top logic takes the same extra register to leave reset on the same edge.
  always_ff @(posedge core_clk) begin
    logic_pin_stage_n <= logic_stage_n;
  end

  assign engine_rst_n = engine_stage_n;
  assign logic_rst_n  = logic_pin_stage_n;

endmodule
