// ============================================================================
// top_error_counters.sv  Per-lane error counters from Gray running counts
// ============================================================================

module top_error_counters (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   rx_up,
  input  logic [3:0]   rx_up_rise,
  input  logic [95:0]  err_count,
  input  logic [15:0]  overflow_event,
  input  logic [15:0]  clear,
  output logic [255:0] count
);

  logic [95:0] reference;

  // The reference follows the running count in every cycle, also in reset,
  // so the first cycle out of a core reset adds only fresh errors.
  always_ff @(posedge core_clk) begin
    reference <= err_count;
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic       counting;
    logic [5:0] difference;
    logic [6:0] step;

    // errors since the last sample
    assign counting   = rx_up[lane/4] && !rx_up_rise[lane/4];
    assign difference = counting ? err_count[6*lane +: 6] - reference[6*lane +: 6] : 6'd0;
    assign step       = {1'b0, difference} + {6'd0, overflow_event[lane]};

    top_saturating_counter #(
      .WIDTH      (16),
      .STEP_WIDTH (7)
    ) u_counter (
      .core_clk  (core_clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .clear     (clear[lane]),
      .step      (step),
      .count     (count[16*lane +: 16])
    );
  end

endmodule
