// ============================================================================
// lane_marker.sv  Alignment marker lock and BIP3 check
// ============================================================================

module lane_marker (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        block_lock,
  input  logic        marker_hit,
  input  logic [3:0]  marker_lane,
  input  logic [65:0] block,
  input  logic [7:0]  spacing,
  output logic        am_lock,
  output logic [3:0]  lane_num,
  output logic        marker_found,
  output logic        marker_position,
  output logic        search_expired,
  output logic        bip_error
);

  logic        candidate;
  logic [3:0]  candidate_lane;
  logic [7:0]  offset;
  logic [8:0]  units;
  logic [7:0]  spacing_last;
  logic        spacing_changed;
  logic        unit_end;
  logic        beyond;
  logic [1:0]  miss_count;
  logic        bip_armed;
  logic [7:0]  bip;
  logic [7:0]  block_parity;
  logic        hunting;
  logic        at_marker;
  logic        restart;
  logic        confirming;
  logic [1:0]  search_count;

  // Block parity as IEEE 802.3 Table 82-3: bit 3 also covers sync bit 0, and
  // bit 4 sync bit 1
  for (genvar k = 0; k < 8; k++) begin : g_parity
    logic [7:0] column;

    for (genvar m = 0; m < 8; m++) begin : g_byte
      assign column[m] = block[8*m + k + 2];
    end

    if (k == 3) begin : g_sync0
      assign block_parity[k] = ^column ^ block[0];
    end else if (k == 4) begin : g_sync1
      assign block_parity[k] = ^column ^ block[1];
    end else begin : g_payload
      assign block_parity[k] = ^column;
    end
  end

  // Expected marker position. The position since the last restart is kept as
  // a block offset within a unit of 256 blocks and a count of whole units,
  // which is held modulo the spacing: when the spacing falls below the count,
  // the count is reduced by the spacing once a cycle, within one unit, so the
  // next check is at the next position that is a multiple of the new spacing.
  // A spacing of 0 stands for 256 units, and nothing is beyond it. A hunting
  // lane restarts at each marker and at each position, so its positions mark
  // whole spacings for the search limit below.
  assign unit_end        = offset == 8'hFF;
  assign beyond          = spacing != 8'd0 && units >= {1'b0, spacing};
  assign spacing_changed = spacing != spacing_last;
  assign hunting         = !am_lock && !candidate;
  assign at_marker       = unit_end && units == {1'b0, spacing - 8'd1};
  assign restart         = (hunting && marker_hit) || at_marker;
  assign confirming      = candidate && at_marker && marker_hit && marker_lane == candidate_lane;
  assign marker_found    = am_lock && at_marker && marker_hit && marker_lane == lane_num;
  assign marker_position = am_lock && at_marker;
  assign bip_error       = marker_found && bip_armed && !spacing_changed && bip != block[33:26];

  // Search limit
  // A block-locked lane that has not gained marker lock by its fourth position
  // is locked at a false offset (idle blocks give valid headers one bit early,
  // and two and six bits late), so the lane slips and hunts again.
  assign search_expired = block_lock && !am_lock && at_marker && search_count == 2'd3 && !confirming;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n || !block_lock || am_lock) begin
      search_count <= '0;
    end else if (at_marker) begin
      search_count <= search_count + 2'd1;
    end
  end

  // Position, and parity loaded on every restart before it is used
  always_ff @(posedge rx_clk) begin
    spacing_last <= spacing;
    bip          <= restart ? block_parity : bip ^ block_parity;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n || restart) begin
      offset <= '0;
      units  <= '0;
    end else begin
      offset <= offset + 8'd1;
      if (unit_end) begin
        units <= units + 9'd1;
      end else if (beyond) begin
        units <= units - {1'b0, spacing};
      end
    end
  end

  // Lock states
  // lane_num changes only as am_lock rises or with the rx reset, so the core
  // side samples it while rx_up is 1 and its synchronized am_lock has been
  // high for two cycles.
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      am_lock        <= 1'b0;
      candidate      <= 1'b0;
      candidate_lane <= '0;
      lane_num       <= '0;
      miss_count     <= '0;
      bip_armed      <= 1'b0;
    end else if (!block_lock) begin
      am_lock   <= 1'b0;
      candidate <= 1'b0;
    end else if (hunting) begin
      if (marker_hit) begin
        candidate      <= 1'b1;
        candidate_lane <= marker_lane;
      end
    end else if (candidate) begin
      if (at_marker) begin
        if (marker_hit && marker_lane == candidate_lane) begin
          candidate  <= 1'b0;
          am_lock    <= 1'b1;
          lane_num   <= candidate_lane;
          miss_count <= '0;
          bip_armed  <= 1'b0;
        end else if (marker_hit) begin
          candidate_lane <= marker_lane;
        end else begin
          candidate <= 1'b0;
        end
      end
    end else begin
      if (at_marker) begin
        if (marker_hit && marker_lane == lane_num) begin
          miss_count <= '0;
          bip_armed  <= 1'b1;
        end else if (miss_count == 2'd3) begin
          am_lock <= 1'b0;
        end else begin
          miss_count <= miss_count + 2'd1;
        end
      end
      // The first marker after a spacing change closes a BIP3 accumulation
      // that began under the old spacing, so it is not checked
      if (spacing_changed) begin
        bip_armed <= 1'b0;
      end
    end
  end

endmodule
