// ============================================================================
// counter_gate_check.sv  Saturating counter against an always-open gate
// ============================================================================

// The shadow register is the counter with its clock gate held open, which
// is the surviving mutant. Bad selects a copy that also drops the clear from
// the gate enable, which must fail.
module counter_gate_check #(
  parameter int WIDTH      = 16,
  parameter int STEP_WIDTH = 7,
  parameter bit BAD        = 1'b0
) (
  input logic                  core_clk,
  input logic                  rst_n,
  input logic                  clear,
  input logic [STEP_WIDTH-1:0] step
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] shadow;

  top_saturating_counter #(
    .WIDTH      (WIDTH),
    .STEP_WIDTH (STEP_WIDTH)
  ) u_counter (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .clear     (clear),
    .step      (step),
    .count     (count)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (!BAD || step != '0) begin
      shadow <= u_counter.count_next;
    end
  end

  // both start from a reset
  logic started;

  initial started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (count == shadow);
    end
  end

endmodule
