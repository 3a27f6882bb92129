// ============================================================================
// engine_compare.sv  First classification step over one column
// ============================================================================

module engine_compare (
  input  logic [383:0]  sequence_data,
  input  logic [31:0]   col_class,
  output logic [14:0]   lane_equal,
  output logic          all_idle,
  output logic          all_sequence,
  output logic          all_marker,
  output logic          any_marker
);

  logic [15:0] lane_idle;
  logic [15:0] lane_sequence;
  logic [15:0] lane_marker;

  // lane classes
  for (genvar lane = 0; lane < 16; lane++) begin : g_class
    assign lane_idle[lane]     = col_class[2*lane +: 2] == 2'b01;
    assign lane_sequence[lane] = col_class[2*lane +: 2] == 2'b10;
    assign lane_marker[lane]   = col_class[2*lane +: 2] == 2'b11;
  end

  assign all_idle     = &lane_idle;
  assign all_sequence = &lane_sequence;
  assign all_marker   = &lane_marker;
  assign any_marker   = |lane_marker;

  // sequence payloads against lane 0
  for (genvar lane = 1; lane < 16; lane++) begin : g_equal
    assign lane_equal[lane-1] = sequence_data[24*lane +: 24] == sequence_data[23:0];
  end

endmodule
