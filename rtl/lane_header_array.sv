// ============================================================================
// lane_header_array.sv  Header and marker flag store, 128 x 3 flops
// ============================================================================

module lane_header_array (
  // write side, rx_clk
  input  logic       write_clk,
  input  logic       write_enable,
  input  logic [6:0] write_address,
  input  logic [2:0] write_data,
  input  logic       test_mode,

  // read side, core_clk
  input  logic [6:0] read_address,
  output logic [2:0] read_data
);

  logic [383:0] entries;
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
    logic [2:0] entry;

    always_ff @(posedge gated_clk) begin
      if (write_address == 7'(e)) begin
        entry <= write_data;
      end
    end

    assign entries[3*e +: 3] = entry;
  end

  // Read mux
  // The read address comes from core_clk while entries change on rx_clk. The
  // read side addresses only entries whose write count has passed through the
  // write-count synchronizers, so the selected entry is stable for several
  // core cycles before it is sampled.
  assign read_data = entries[3*read_address +: 3];

endmodule
