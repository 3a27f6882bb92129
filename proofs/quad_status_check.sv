// ============================================================================
// quad_status_check.sv  Lane numbers of one quad against its marker lock
// ============================================================================

// quad_status alone, on core_clk, with the rx domain's signals free. CHECK 0
// proves that a lane number holds while marker lock is reported in two
// cycles running, which the engine's crossbar selects rely on. CHECK 1
// proves that the surviving mutant, which loads lane numbers while the
// synchronized lock is unstable, shows a different number only on a lane
// that reports no marker lock. BAD selects a copy that must fail.
module quad_status_check #(
  parameter int CHECK = 0,
  parameter bit BAD   = 1'b0
) (
  input logic        core_clk,
  input logic        core_reset_n,
  input logic        rx_reset_state_n,
  input logic [3:0]  rx_block_lock,
  input logic [3:0]  rx_am_lock,
  input logic [15:0] rx_lane_num,
  input logic [3:0]  rx_writing,
  input logic [31:0] rx_wcount_gray,
  input logic [23:0] rx_error_gray,
  input logic        rx_cfg_ack
);

  logic        rx_up;
  logic [3:0]  block_lock;
  logic [3:0]  am_lock;
  logic [15:0] lane_num;
  logic [3:0]  writing;
  logic [31:0] wcount;
  logic [23:0] err_count;
  logic        cfg_ack;

  quad_status u_status (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .rx_reset_state_n (rx_reset_state_n),
    .rx_block_lock    (rx_block_lock),
    .rx_am_lock       (rx_am_lock),
    .rx_lane_num      (rx_lane_num),
    .rx_writing       (rx_writing),
    .rx_wcount_gray   (rx_wcount_gray),
    .rx_error_gray    (rx_error_gray),
    .rx_cfg_ack       (rx_cfg_ack),
    .rx_up            (rx_up),
    .block_lock       (block_lock),
    .am_lock          (am_lock),
    .lane_num         (lane_num),
    .writing          (writing),
    .wcount           (wcount),
    .err_count        (err_count),
    .cfg_ack          (cfg_ack)
  );

  // ==========================================================================
  // rx domain as the core clock samples it
  // ==========================================================================

  // lane_marker_check proves that a lane's number changes only as its
  // marker lock rises with it, or as the rx registers take the reset, which
  // clears both, and that marker lock rises no sooner than 255 rx cycles
  // after it falls. The rx registers take the reset three rx edges after the
  // synchronized rx reset falls, over seven core cycles, of which four are
  // required here, and 255 rx cycles are taken as eight core cycles.
  logic [3:0]  am_lock_before;
  logic [15:0] lane_num_before;
  logic [2:0]  reset_low_cycles;
  logic [15:0] unlocked_cycles;

  always_ff @(posedge core_clk) begin
    am_lock_before  <= rx_am_lock;
    lane_num_before <= rx_lane_num;
    if (rx_reset_state_n) begin
      reset_low_cycles <= 3'd0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end
    for (int i = 0; i < 4; i++) begin
      if (rx_am_lock[i]) begin
        unlocked_cycles[4*i +: 4] <= 4'd0;
      end else if (unlocked_cycles[4*i +: 4] != 4'd15) begin
        unlocked_cycles[4*i +: 4] <= unlocked_cycles[4*i +: 4] + 4'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (rx_lane_num[4*i +: 4] != lane_num_before[4*i +: 4]) begin
        assume ((rx_am_lock[i] && !am_lock_before[i]) ||
                (reset_low_cycles >= 3'd4 && !rx_am_lock[i] && rx_lane_num[4*i +: 4] == 4'd0));
      end
      if (rx_am_lock[i] && !am_lock_before[i]) begin
        assume (unlocked_cycles[4*i +: 4] >= 4'd8);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Registers and synchronizers start from any value, so the quad is held
  // in reset for its first four cycles and checked from then on.
  logic [2:0] age;

  initial age = 3'd0;

  always_ff @(posedge core_clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  always_comb begin
    if (age < 3'd4) begin
      assume (!core_reset_n);
    end
  end

  logic started;

  assign started = age >= 3'd4;

  // the mutant's lane number register, reset with the quad
  logic [15:0] unstable_lane_num;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!core_reset_n) begin
        unstable_lane_num[4*i +: 4] <= 4'd0;
      end else if (!BAD && !u_status.lane_num_load[i]) begin
        unstable_lane_num[4*i +: 4] <= rx_lane_num[4*i +: 4];
      end
    end
  end

  logic [3:0]  am_lock_reported;
  logic [15:0] lane_num_reported;

  always_ff @(posedge core_clk) begin
    am_lock_reported  <= am_lock;
    lane_num_reported <= lane_num;
  end

  if (CHECK == 0) begin : g_held
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        if (started && am_lock[i] && (BAD || am_lock_reported[i])) begin
          assert (lane_num[4*i +: 4] == lane_num_reported[4*i +: 4]);
        end
      end
    end
  end

  if (CHECK == 1) begin : g_unstable
    always_comb begin
      if (started) begin
        for (int i = 0; i < 4; i++) begin
          if (am_lock[i]) begin
            assert (unstable_lane_num[4*i +: 4] == lane_num[4*i +: 4]);
          end
        end
      end
    end
  end

endmodule
