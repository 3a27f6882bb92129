// ============================================================================
// top_config_channel.sv  Marker spacing handshake to one quad
// ============================================================================

module top_config_channel (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [7:0] spacing,
  input  logic       spacing_write,
  input  logic       rx_up_rise,
  input  logic       cfg_ack,
  output logic [7:0] cfg_spacing,
  output logic       cfg_req,
  output logic       pending,
  output logic       busy
);

  logic launch;

  assign busy   = cfg_req ^ cfg_ack;
  assign launch = pending && !busy;

  // A new reason to send wins over a launch in the same cycle, because the
  // launch still carries the older value.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
    end else if (spacing_write || rx_up_rise) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  // request toggle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else if (launch) begin
      cfg_req <= !cfg_req;
    end
  end

  // The data register has no reset and holds through a core reset, so a quad
  // that still sees a change of request afterwards takes a whole value.
  always_ff @(posedge core_clk) begin
    if (launch) begin
      cfg_spacing <= spacing;
    end
  end

endmodule
