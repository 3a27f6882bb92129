// ============================================================================
// engine_input.sv  Column input register E1 and first classification
// ============================================================================

module engine_input #(
  parameter int LOOKAHEAD     = 2,
  parameter int SUMMARY_WIDTH = 19
) (
  input  logic                     core_clk,
  input  logic                     reset_n,
  input  logic                     test_mode,
  input  logic                     queue_clear,

  // from the quads
  input  logic [1055:0]            col_data,
  input  logic [31:0]              col_class,
  input  logic [3:0]               col_valid,
  input  logic                     col_expected,

  // to the skid
  input  logic                     input_leave,
  output logic                     input_valid,
  output logic [1055:0]            input_data,
  output logic [SUMMARY_WIDTH-1:0] input_summary
);

  logic [1087:0] lanes_in;
  logic [1087:0] lanes_out;
  logic [31:0]   input_class;
  logic [383:0]  sequence_data;
  logic          arrival;

  logic [14:0]   lane_equal;
  logic          all_idle;
  logic          all_sequence;
  logic          all_marker;
  logic          any_marker;

  // E1 register, 66 data and 2 class bits per lane
  for (genvar lane = 0; lane < 16; lane++) begin : g_pack
    assign lanes_in[68*lane +: 68]    = {col_class[2*lane +: 2], col_data[66*lane +: 66]};
    assign input_data[66*lane +: 66]  = lanes_out[68*lane +: 66];
    assign input_class[2*lane +: 2]   = lanes_out[68*lane+66 +: 2];
  end

  engine_lane_register #(
    .LANES      (16),
    .LANE_WIDTH (68)
  ) u_register (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .enable    (col_expected),
    .data_in   (lanes_in),
    .data_out  (lanes_out)
  );

  // Only a column that this run has read is taken, so a column still in
  // flight from before a realignment never enters the queue.
  assign arrival = col_expected & (&col_valid);

  always_ff @(posedge core_clk) begin
    if (!reset_n || queue_clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= arrival | (input_valid & ~input_leave);
    end
  end

  // The sequence class already fixes the header, the type, the O code and
  // B[65:38], so two sequence blocks are equal exactly when B[33:10] is.
  for (genvar lane = 0; lane < 16; lane++) begin : g_sequence
    assign sequence_data[24*lane +: 24] = input_data[66*lane+10 +: 24];
  end

  // classification, first step
  engine_compare u_compare (
    .sequence_data (sequence_data),
    .col_class     (input_class),
    .lane_equal    (lane_equal),
    .all_idle      (all_idle),
    .all_sequence  (all_sequence),
    .all_marker    (all_marker),
    .any_marker    (any_marker)
  );

  if (LOOKAHEAD == 1) begin : g_complete
    logic eligible;
    logic marker;
    logic partial_marker;

    engine_classify u_classify (
      .lane_equal     (lane_equal),
      .all_idle       (all_idle),
      .all_sequence   (all_sequence),
      .all_marker     (all_marker),
      .any_marker     (any_marker),
      .eligible       (eligible),
      .marker         (marker),
      .partial_marker (partial_marker)
    );

    assign input_summary = {partial_marker, marker, eligible};
  end else begin : g_partial
    assign input_summary = {any_marker, all_marker, all_sequence, all_idle, lane_equal};
  end

endmodule
