// ============================================================================
// engine_classify.sv  Final classification of a column
// ============================================================================

module engine_classify (
  input  logic [14:0] lane_equal,
  input  logic        all_idle,
  input  logic        all_sequence,
  input  logic        all_marker,
  input  logic        any_marker,
  output logic        eligible,
  output logic        marker,
  output logic        partial_marker
);

  assign eligible       = all_idle | (all_sequence & (&lane_equal));
  assign marker         = all_marker;
  assign partial_marker = any_marker & ~all_marker;

endmodule
