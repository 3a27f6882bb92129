// ============================================================================
// top_saturating_counter.sv  Clock-gated saturating counter with write clear
// ============================================================================

module top_saturating_counter #(
  parameter int WIDTH      = 16,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic             enable;
  logic             gated_clk;
  logic [WIDTH:0]   sum;
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] count_next;

  // clock gate
  assign enable = !rst_n || clear || (step != '0);

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // A clear in the same cycle as a step keeps the step.
  assign base       = clear ? '0 : count;
  assign sum        = {1'b0, base} + (WIDTH+1)'(step);
  assign count_next = sum[WIDTH] ? '1 : sum[WIDTH-1:0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
