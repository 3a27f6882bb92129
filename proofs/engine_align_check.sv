// ============================================================================
// engine_align_check.sv  Crossbar selects of the two map_load mutants
// ============================================================================

// engine_align alone, with its inputs free except that a lane's number
// holds while its marker lock is reported in two cycles running, which
// quad_status_check proves for every quad. Each mutant's lane_map register
// stands beside the real one behind a clock gate of its own: map_load
// inverted, and map_load true wherever the next state is RUN. The crossbar
// output is taken into X1 only in RUN, so the selects must agree there. BAD
// gives the first copy a gate that never opens, which must fail.
module engine_align_check #(
  parameter bit BAD = 1'b0
) (
  input logic        core_clk,
  input logic        reset_n,
  input logic [15:0] block_lock_in,
  input logic [15:0] am_lock_in,
  input logic [63:0] lane_num_in,
  input logic [15:0] writing_in,
  input logic [15:0] overflow_in,
  input logic        cfg_ready_in,
  input logic        realign_cmd_in,
  input logic        head_fault
);

  logic        run;
  logic        queue_clear;
  logic [3:0]  align_hold;
  logic [63:0] lane_map;
  logic        ev_realign;
  logic [15:0] ev_overflow;

  engine_align u_align (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .test_mode      (1'b0),
    .block_lock_in  (block_lock_in),
    .am_lock_in     (am_lock_in),
    .lane_num_in    (lane_num_in),
    .writing_in     (writing_in),
    .overflow_in    (overflow_in),
    .cfg_ready_in   (cfg_ready_in),
    .realign_cmd_in (realign_cmd_in),
    .head_fault     (head_fault),
    .run            (run),
    .queue_clear    (queue_clear),
    .align_hold     (align_hold),
    .lane_map       (lane_map),
    .ev_realign     (ev_realign),
    .ev_overflow    (ev_overflow)
  );

  // ==========================================================================
  // Quad outputs as the core clock samples them
  // ==========================================================================

  logic [15:0] am_lock_before;
  logic [63:0] lane_num_before;

  always_ff @(posedge core_clk) begin
    am_lock_before  <= am_lock_in;
    lane_num_before <= lane_num_in;
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (am_lock_in[p] && am_lock_before[p]) begin
        assume (lane_num_in[4*p +: 4] == lane_num_before[4*p +: 4]);
      end
    end
  end

  // ==========================================================================
  // Mutant selects
  // ==========================================================================

  localparam logic [1:0] STATE_RUN = 2'b10;

  logic        inverted_clk;
  logic        running_clk;
  logic [63:0] inverted_map;
  logic [63:0] running_map;

  clock_gate u_inverted_gate (
    .clk         (core_clk),
    .enable      (!BAD && !u_align.map_load),
    .test_enable (1'b0),
    .gated_clk   (inverted_clk)
  );

  clock_gate u_running_gate (
    .clk         (core_clk),
    .enable      (u_align.state_next == STATE_RUN),
    .test_enable (1'b0),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge inverted_clk) begin
    inverted_map <= u_align.lane_num;
  end

  always_ff @(posedge running_clk) begin
    running_map <= u_align.lane_num;
  end

  // checks after a first reset
  logic started;

  initial started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (started && run) begin
      assert (inverted_map == lane_map);
      assert (running_map == lane_map);
    end
  end

endmodule
