// ============================================================================
// lane_rx.sv  Lane receive: gearbox, block lock, markers, deskew write
// ============================================================================

module lane_rx (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic [65:0] rx_word,
  input  logic [7:0]  spacing,
  input  logic        hold,

  // status, each from its own register
  output logic        block_lock,
  output logic        am_lock,
  output logic [3:0]  lane_num,
  output logic        writing,
  output logic [7:0]  wcount_gray,
  output logic [5:0]  error_gray,

  // deskew write
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [65:0] write_block,
  output logic        write_marker
);

  // ==========================================================================
  // Gearbox
  // ==========================================================================

  logic [65:0] word;
  logic [65:0] previous_word;
  logic [6:0]  slip;
  logic [65:0] aligned;

  always_ff @(posedge rx_clk) begin
    word          <= rx_word;
    previous_word <= word;
  end

  lane_shifter u_shifter (
    .window ({word, previous_word}),
    .offset (slip),
    .block  (aligned)
  );

  // ==========================================================================
  // Block lock
  // ==========================================================================

  logic       header_valid;
  logic [6:0] next_slip;
  logic [5:0] header_count;
  logic [3:0] invalid_count;
  logic       header_error;
  logic       search_expired;

  assign header_valid = aligned[0] ^ aligned[1];
  assign next_slip    = (slip == 7'd65) ? 7'd0 : slip + 7'd1;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      block_lock    <= 1'b0;
      slip          <= '0;
      header_count  <= '0;
      invalid_count <= '0;
      header_error  <= 1'b0;
    end else begin
      header_error <= block_lock && !header_valid;

      if (!block_lock) begin
        if (!header_valid) begin
          slip         <= next_slip;
          header_count <= '0;
        end else if (header_count == 6'd63) begin
          block_lock    <= 1'b1;
          header_count  <= '0;
          invalid_count <= '0;
        end else begin
          header_count <= header_count + 6'd1;
        end
      end else if (search_expired || (!header_valid && invalid_count == 4'd15)) begin
        block_lock    <= 1'b0;
        slip          <= next_slip;
        header_count  <= '0;
        invalid_count <= '0;
      end else if (header_count == 6'd63) begin
        header_count  <= '0;
        invalid_count <= '0;
      end else begin
        header_count  <= header_count + 6'd1;
        invalid_count <= invalid_count + 4'(!header_valid);
      end
    end
  end

  // ==========================================================================
  // Marker detection
  // ==========================================================================

  logic [15:0] pattern_match;
  logic        marker_form;
  logic [3:0]  match_lane;
  logic [65:0] block;
  logic        marker_hit;
  logic [3:0]  marker_lane;

  lane_marker_code u_code (
    .block (aligned),
    .match (pattern_match)
  );

  // A marker is a control block (header 2'b01)
  assign marker_form = aligned[1:0] == 2'b01
                    && aligned[41:34] == ~aligned[9:2]
                    && aligned[49:42] == ~aligned[17:10]
                    && aligned[57:50] == ~aligned[25:18]
                    && aligned[65:58] == ~aligned[33:26];

  // At most one pattern matches, so the lane number is an OR of indices
  always_comb begin
    match_lane = '0;
    for (int j = 0; j < 16; j++) begin
      if (pattern_match[j]) begin
        match_lane = match_lane | 4'(j);
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    block       <= aligned;
    marker_lane <= match_lane;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      marker_hit <= 1'b0;
    end else begin
      marker_hit <= marker_form && |pattern_match;
    end
  end

  // ==========================================================================
  // Marker lock and BIP
  // ==========================================================================

  logic marker_found;
  logic marker_position;
  logic bip_error;

  lane_marker u_marker (
    .rx_clk          (rx_clk),
    .rx_reset_n      (rx_reset_n),
    .block_lock      (block_lock),
    .marker_hit      (marker_hit),
    .marker_lane     (marker_lane),
    .block           (block),
    .spacing         (spacing),
    .am_lock         (am_lock),
    .lane_num        (lane_num),
    .marker_found    (marker_found),
    .marker_position (marker_position),
    .search_expired  (search_expired),
    .bip_error       (bip_error)
  );

  // ==========================================================================
  // Error count
  // ==========================================================================

  // Markers are at least 256 blocks apart and a run of invalid headers in
  // lock ends within two header groups, so one pending event is enough to
  // keep the Gray count moving by a single step per cycle.
  logic       error_pending;
  logic       error_step;
  logic [5:0] error_count;
  logic [5:0] error_next;

  assign error_step = header_error || bip_error || error_pending;
  assign error_next = error_count + 6'(error_step);

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      error_pending <= 1'b0;
      error_count   <= '0;
      error_gray    <= '0;
    end else begin
      error_pending <= (header_error && bip_error) || (error_pending && (header_error || bip_error));
      error_count   <= error_next;
      error_gray    <= error_next ^ (error_next >> 1);
    end
  end

  // ==========================================================================
  // Deskew write
  // ==========================================================================

  lane_write u_write (
    .rx_clk        (rx_clk),
    .rx_reset_n    (rx_reset_n),
    .hold          (hold),
    .marker_found  (marker_found),
    .write_enable  (write_enable),
    .write_address (write_address),
    .writing       (writing),
    .wcount_gray   (wcount_gray)
  );

  assign write_block  = block;
  assign write_marker = marker_position;

endmodule
