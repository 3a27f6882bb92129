// ============================================================================
// lane_marker_check.sv  Lane number and marker lock of one lane
// ============================================================================

// lane_marker alone, on rx_clk, with every input free but a nonzero spacing.
// The lane number changes only as marker lock rises with it, or in reset,
// which clears both. Marker lock rises no sooner than 255 cycles after it
// falls or after a reset, since a lock needs a candidate marker and another
// one at the spacing. quad_status_check takes both as its assumptions on
// the rx domain. BAD claims 300 cycles instead of 255, which must fail.
module lane_marker_check #(
  parameter bit BAD = 1'b0
) (
  input logic        rx_clk,
  input logic        rx_reset_n,
  input logic        block_lock,
  input logic        marker_hit,
  input logic [3:0]  marker_lane,
  input logic [65:0] block,
  input logic [7:0]  spacing
);

  logic       am_lock;
  logic [3:0] lane_num;
  logic       marker_found;
  logic       marker_position;
  logic       search_expired;
  logic       bip_error;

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

  always_comb begin
    assume (spacing != 8'd0);
  end

  // history, from a first reset on
  logic       started;
  logic       am_lock_before;
  logic [3:0] lane_num_before;
  logic       reset_before;
  logic [8:0] unlocked_cycles;

  initial started = 1'b0;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      started <= 1'b1;
    end
    am_lock_before  <= am_lock;
    lane_num_before <= lane_num;
    reset_before    <= !rx_reset_n;
    if (!rx_reset_n || am_lock) begin
      unlocked_cycles <= 9'd0;
    end else if (unlocked_cycles != 9'd511) begin
      unlocked_cycles <= unlocked_cycles + 9'd1;
    end
  end

  always_comb begin
    if (started && !reset_before) begin
      if (lane_num != lane_num_before) begin
        assert (am_lock && !am_lock_before);
      end
      if (am_lock && !am_lock_before) begin
        assert (unlocked_cycles >= (BAD ? 9'd300 : 9'd255));
      end
    end
    // Inductive strengthening: a candidate counts its position from a
    // restart that came after marker lock fell
    if (started && !am_lock && u_marker.candidate) begin
      assert (unlocked_cycles >= {1'b0, u_marker.offset});
    end
    if (started && reset_before) begin
      assert (!am_lock && lane_num == 4'd0);
    end
  end

endmodule
