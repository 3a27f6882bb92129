// ============================================================================
// icg_model.v  Behavioural ASAP7 clock gate for Verilator
// ============================================================================

// The kit's model of this cell is built on a UDP latch, which Verilator does
// not read. The latch is open while the clock is low, as in the cell.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
