// ============================================================================
// lane_write.sv  Deskew write count and align_hold handshake
// ============================================================================

module lane_write (
  input  logic       rx_clk,
  input  logic       rx_reset_n,
  input  logic       hold,
  input  logic       marker_found,
  output logic       write_enable,
  output logic [6:0] write_address,
  output logic       writing,
  output logic [7:0] wcount_gray
);

  logic [7:0] wcount;
  logic [7:0] wcount_next;
  logic [1:0] zero_cycles;
  logic       start;

  // The count stays at 0 for three cycles before its first step, so the
  // core side has settled on 0 before it sees writing rise.
  assign start         = !writing && !hold && zero_cycles == 2'd3 && marker_found;
  assign write_enable  = rx_reset_n && ((writing && !hold) || start);
  assign write_address = wcount[6:0];
  assign wcount_next   = write_enable ? wcount + 8'd1 : 8'd0;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      writing     <= 1'b0;
      wcount      <= '0;
      wcount_gray <= '0;
      zero_cycles <= '0;
    end else begin
      writing     <= write_enable;
      wcount      <= wcount_next;
      wcount_gray <= wcount_next ^ (wcount_next >> 1);
      if (writing) begin
        zero_cycles <= '0;
      end else if (zero_cycles != 2'd3) begin
        zero_cycles <= zero_cycles + 2'd1;
      end
    end
  end

endmodule
