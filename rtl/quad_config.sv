// ============================================================================
// quad_config.sv  Marker spacing capture on the rx side
// ============================================================================

module quad_config (
  input  logic       rx_clk,
  input  logic       rx_reset_n,
  input  logic       cfg_req,
  input  logic [7:0] cfg_spacing,
  output logic [7:0] spacing,
  output logic       ack
);

  // Reset spacing of 16,384 blocks, held as spacing / 256
  localparam logic [7:0] RESET_SPACING = 8'd64;

  logic request;

  sync_cell u_request_sync (
    .clk      (rx_clk),
    .async_in (cfg_req),
    .sync_out (request)
  );

  // cfg_spacing is captured without a synchronizer. The top holds it stable
  // from its request toggle until it sees the acknowledge.
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      spacing <= RESET_SPACING;
      ack     <= 1'b0;
    end else if (request != ack) begin
      spacing <= cfg_spacing;
      ack     <= request;
    end
  end

endmodule
