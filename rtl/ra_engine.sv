// ============================================================================
// ra_engine.sv  Engine partition: window, decision, crossbar, output
// ============================================================================

module ra_engine #(
  parameter int LOOKAHEAD = 1
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // quad 0
  input  logic [263:0]  q0_col_data,
  input  logic [7:0]    q0_col_class,
  input  logic          q0_col_valid,
  input  logic [6:0]    q0_avail,
  input  logic [3:0]    q0_overflow,
  input  logic [3:0]    q0_block_lock,
  input  logic [3:0]    q0_am_lock,
  input  logic [15:0]   q0_lane_num,
  input  logic [3:0]    q0_writing,
  output logic          q0_rd_adv,
  output logic          q0_align_hold,

  // quad 1
  input  logic [263:0]  q1_col_data,
  input  logic [7:0]    q1_col_class,
  input  logic          q1_col_valid,
  input  logic [6:0]    q1_avail,
  input  logic [3:0]    q1_overflow,
  input  logic [3:0]    q1_block_lock,
  input  logic [3:0]    q1_am_lock,
  input  logic [15:0]   q1_lane_num,
  input  logic [3:0]    q1_writing,
  output logic          q1_rd_adv,
  output logic          q1_align_hold,

  // quad 2
  input  logic [263:0]  q2_col_data,
  input  logic [7:0]    q2_col_class,
  input  logic          q2_col_valid,
  input  logic [6:0]    q2_avail,
  input  logic [3:0]    q2_overflow,
  input  logic [3:0]    q2_block_lock,
  input  logic [3:0]    q2_am_lock,
  input  logic [15:0]   q2_lane_num,
  input  logic [3:0]    q2_writing,
  output logic          q2_rd_adv,
  output logic          q2_align_hold,

  // quad 3
  input  logic [263:0]  q3_col_data,
  input  logic [7:0]    q3_col_class,
  input  logic          q3_col_valid,
  input  logic [6:0]    q3_avail,
  input  logic [3:0]    q3_overflow,
  input  logic [3:0]    q3_block_lock,
  input  logic [3:0]    q3_am_lock,
  input  logic [15:0]   q3_lane_num,
  input  logic [3:0]    q3_writing,
  output logic          q3_rd_adv,
  output logic          q3_align_hold,

  // configuration and events
  input  logic [7:0]    cfg_low,
  input  logic [7:0]    cfg_high,
  input  logic          cfg_ready,
  input  logic          realign_cmd,
  output logic          running,
  output logic          ev_insert,
  output logic          ev_delete,
  output logic          ev_realign,
  output logic [15:0]   ev_overflow,

  // host column
  output logic [1055:0] host_col_data,
  output logic          host_col_valid,
  output logic          host_col_am,
  input  logic          host_col_ready,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  localparam int SUMMARY_WIDTH = (LOOKAHEAD == 1) ? 3 : 19;

  logic                     reset_n;
  logic                     run;
  logic                     queue_clear;
  logic                     rd_adv;
  logic                     col_expected;
  logic [3:0]               align_hold;
  logic [63:0]              lane_map;

  logic                     input_valid;
  logic                     input_leave;
  logic [1055:0]            input_data;
  logic [SUMMARY_WIDTH-1:0] input_summary;

  logic                     source_valid;
  logic [1055:0]            source_data;
  logic [SUMMARY_WIDTH-1:0] source_summary;
  logic                     window_take;

  logic                     head_valid;
  logic [1055:0]            head_data;
  logic                     head_eligible;
  logic                     head_marker;
  logic                     head_partial_marker;
  logic                     head_fault;
  logic                     consume;

  logic                     output_load;
  logic                     output_am;
  logic                     output_take;
  logic [1055:0]            crossbar_data;

  // reset register at the pin
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // column input, E1
  engine_input #(
    .LOOKAHEAD     (LOOKAHEAD),
    .SUMMARY_WIDTH (SUMMARY_WIDTH)
  ) u_input (
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .queue_clear   (queue_clear),
    .col_data      ({q3_col_data, q2_col_data, q1_col_data, q0_col_data}),
    .col_class     ({q3_col_class, q2_col_class, q1_col_class, q0_col_class}),
    .col_valid     ({q3_col_valid, q2_col_valid, q1_col_valid, q0_col_valid}),
    .col_expected  (col_expected),
    .input_leave   (input_leave),
    .input_valid   (input_valid),
    .input_data    (input_data),
    .input_summary (input_summary)
  );

  // skid
  engine_skid #(
    .SUMMARY_WIDTH (SUMMARY_WIDTH)
  ) u_skid (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .queue_clear    (queue_clear),
    .input_valid    (input_valid),
    .input_data     (input_data),
    .input_summary  (input_summary),
    .input_leave    (input_leave),
    .window_take    (window_take),
    .source_valid   (source_valid),
    .source_data    (source_data),
    .source_summary (source_summary)
  );

  // lookahead window
  engine_window #(
    .LOOKAHEAD     (LOOKAHEAD),
    .SUMMARY_WIDTH (SUMMARY_WIDTH)
  ) u_window (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .queue_clear         (queue_clear),
    .source_valid        (source_valid),
    .source_data         (source_data),
    .source_summary      (source_summary),
    .window_take         (window_take),
    .consume             (consume),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_eligible       (head_eligible),
    .head_marker         (head_marker),
    .head_partial_marker (head_partial_marker)
  );

  // decision and read issue
  engine_decision #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_decision (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .run                 (run),
    .queue_clear         (queue_clear),
    .cfg_low             (cfg_low),
    .cfg_high            (cfg_high),
    .quad_avail          ({1'b0, q3_avail, 1'b0, q2_avail, 1'b0, q1_avail, 1'b0, q0_avail}),
    .head_valid          (head_valid),
    .head_eligible       (head_eligible),
    .head_marker         (head_marker),
    .head_partial_marker (head_partial_marker),
    .output_take         (output_take),
    .rd_adv              (rd_adv),
    .col_expected        (col_expected),
    .consume             (consume),
    .output_load         (output_load),
    .output_am           (output_am),
    .head_fault          (head_fault),
    .ev_insert           (ev_insert),
    .ev_delete           (ev_delete)
  );

  // alignment control
  engine_align u_align (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .block_lock_in  ({q3_block_lock, q2_block_lock, q1_block_lock, q0_block_lock}),
    .am_lock_in     ({q3_am_lock, q2_am_lock, q1_am_lock, q0_am_lock}),
    .lane_num_in    ({q3_lane_num, q2_lane_num, q1_lane_num, q0_lane_num}),
    .writing_in     ({q3_writing, q2_writing, q1_writing, q0_writing}),
    .overflow_in    ({q3_overflow, q2_overflow, q1_overflow, q0_overflow}),
    .cfg_ready_in   (cfg_ready),
    .realign_cmd_in (realign_cmd),
    .head_fault     (head_fault),
    .run            (run),
    .queue_clear    (queue_clear),
    .align_hold     (align_hold),
    .lane_map       (lane_map),
    .ev_realign     (ev_realign),
    .ev_overflow    (ev_overflow)
  );

  // crossbar
  engine_crossbar u_crossbar (
    .lane_map      (lane_map),
    .physical_data (head_data),
    .logical_data  (crossbar_data)
  );

  // X1 and output stage
  engine_output u_output (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .output_load    (output_load),
    .output_am      (output_am),
    .crossbar_data  (crossbar_data),
    .output_take    (output_take),
    .host_col_data  (host_col_data),
    .host_col_valid (host_col_valid),
    .host_col_am    (host_col_am),
    .host_col_ready (host_col_ready)
  );

  // rd_adv leaves on four nets from the same decision, so that each can be
  // buffered toward its own quad.
  assign q0_rd_adv     = rd_adv;
  assign q1_rd_adv     = rd_adv;
  assign q2_rd_adv     = rd_adv;
  assign q3_rd_adv     = rd_adv;
  assign q0_align_hold = align_hold[0];
  assign q1_align_hold = align_hold[1];
  assign q2_align_hold = align_hold[2];
  assign q3_align_hold = align_hold[3];

  assign running = run;

  // Scan chains are stitched by the flow, so the RTL ties them off.
  assign scan_out = '0;

endmodule
