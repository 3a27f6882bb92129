// ============================================================================
// quad_read.sv  Read pipeline, fill distance and overflow
// ============================================================================

module quad_read (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // engine
  input  logic         rd_adv,
  input  logic         align_hold,
  output logic         hold,
  output logic [263:0] col_data,
  output logic [7:0]   col_class,
  output logic         col_valid,
  output logic [6:0]   avail,
  output logic [3:0]   overflow,

  // lanes, synchronized and decoded
  input  logic [31:0]  wcount,
  input  logic [3:0]   writing,

  // memories and header arrays
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [255:0] ram_data,
  input  logic [7:0]   header_data,
  input  logic [3:0]   marker_data
);

  // A block written at its lane's expected marker position is a marker,
  // whatever its content, so an errored marker is stripped and a look-alike
  // elsewhere passes as data. The others are classed by content, and a
  // control block has header 2'b01.
  function automatic logic [1:0] block_class(input logic [65:0] block, input logic marker);
    logic control;
    control = block[1:0] == 2'b01;
    if (marker) begin
      return 2'b11;
    end
    if (control && block[9:2] == 8'h1E && block[65:10] == '0) begin
      return 2'b01;
    end
    if (control && block[9:2] == 8'h4B && block[37:34] == 4'h0 && block[65:38] == '0) begin
      return 2'b10;
    end
    return 2'b00;
  endfunction

  // ==========================================================================
  // Stage A
  // ==========================================================================

  // rd_adv arrives late in the cycle, so it only loads read_enable. The read
  // count takes the registered read one edge later, and the address and the
  // fill distance use the count that already includes it.
  logic [7:0] rd_count;
  logic [7:0] rd_count_next;

  assign rd_count_next = rd_count + {7'd0, read_enable};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hold        <= 1'b1;
      read_enable <= 1'b0;
      rd_count    <= '0;
    end else begin
      hold        <= align_hold;
      read_enable <= rd_adv;
      if (hold) begin
        rd_count <= '0;
      end else begin
        rd_count <= rd_count_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_address <= rd_count_next[6:0];
  end

  // ==========================================================================
  // Stage R0
  // ==========================================================================

  logic [7:0] header;
  logic [3:0] marker_flag;
  logic       read_valid;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  // Header bits and marker flags hold with the memory read data between reads
  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      header <= header_data;
      marker_flag <= marker_data;
    end
  end

  // ==========================================================================
  // Stage R1
  // ==========================================================================

  logic [65:0] read_block [4];

  for (genvar i = 0; i < 4; i++) begin : g_block
    assign read_block[i] = {ram_data[64*i +: 64], header[2*i +: 2]};
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      col_data[66*i +: 66] <= read_block[i];
      col_class[2*i +: 2]  <= block_class(read_block[i], marker_flag[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= read_valid;
    end
  end

  // ==========================================================================
  // Fill distance
  // ==========================================================================

  // A lane at 128 or more past the read count is behind it and counts as
  // empty, as does a lane that is not writing.
  logic [7:0] distance [4];
  logic [6:0] ahead [4];
  logic [6:0] lower_pair;
  logic [6:0] upper_pair;
  logic [6:0] smallest;

  for (genvar i = 0; i < 4; i++) begin : g_distance
    assign distance[i] = wcount[8*i +: 8] - rd_count_next;
    assign ahead[i]    = (writing[i] && !distance[i][7]) ? distance[i][6:0] : 7'd0;
  end

  assign lower_pair = (ahead[1] < ahead[0]) ? ahead[1] : ahead[0];
  assign upper_pair = (ahead[3] < ahead[2]) ? ahead[3] : ahead[2];
  assign smallest   = (upper_pair < lower_pair) ? upper_pair : lower_pair;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      avail    <= '0;
      overflow <= '0;
    end else begin
      avail <= smallest;
      for (int i = 0; i < 4; i++) begin
        overflow[i] <= writing[i] && distance[i][7:2] == 6'b011111;
      end
    end
  end

endmodule
