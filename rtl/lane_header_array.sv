// ============================================================================
// lane_header_array.sv  Sync headers and marker flag behind a clock gate
// ============================================================================

module lane_header_array (
  // write side, rx_clk
  input  logic       write_clk,
  input  logic       write_enable,
  input  logic [6:0] write_address,
  input  logic [1:0] write_data,
  input  logic       write_marker,
  input  logic       test_mode,

  // read side, core_clk
  input  logic [6:0] read_address,
  output logic [1:0] read_data,
  output logic       read_marker
);

  logic [255:0] entries;
  logic         marker;
  logic         gated_clk;

  // One clock gate for the lane's array, open only in write cycles
  clock_gate u_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Entries
  for (genvar e = 0; e < 128; e++) begin : g_entry
    logic [1:0] header;

    always_ff @(posedge gated_clk) begin
      if (write_address == 7'(e)) begin
        header <= write_data;
      end
    end

    assign entries[2*e +: 2] = header;
  end

  // Marker flag
  // Every expected marker position falls on write count 0 modulo 256, so on
  // address 0, and one flag for that entry is enough. A write of address 0 at
  // count 128 clears it.
  always_ff @(posedge gated_clk) begin
    if (write_address == 7'd0) begin
      marker <= write_marker;
    end
  end

  // Read mux
  // The read address comes from core_clk while entries change on rx_clk. The
  // read side addresses only entries whose write count has passed through the
  // write-count synchronizers, so the selected entry is stable for several
  // core cycles before it is sampled.
  assign read_data   = entries[2*read_address +: 2];
  assign read_marker = marker && read_address == 7'd0;

endmodule
