// ============================================================================
// engine_window.sv  Lookahead window W1 to WD and head class
// ============================================================================

module engine_window #(
  parameter int LOOKAHEAD     = 2,
  parameter int SUMMARY_WIDTH = 19
) (
  input  logic                     core_clk,
  input  logic                     reset_n,
  input  logic                     test_mode,
  input  logic                     queue_clear,

  // from the skid
  input  logic                     source_valid,
  input  logic [1055:0]            source_data,
  input  logic [SUMMARY_WIDTH-1:0] source_summary,
  output logic                     window_take,

  // head
  input  logic                     consume,
  output logic                     head_valid,
  output logic [1055:0]            head_data,
  output logic                     head_eligible,
  output logic                     head_marker,
  output logic                     head_partial_marker
);

  logic [LOOKAHEAD-1:0]          stage_valid;
  logic [LOOKAHEAD-1:0]          stage_take;
  logic [LOOKAHEAD-1:0]          stage_load;
  logic [LOOKAHEAD-1:0]          stage_source_valid;
  logic [LOOKAHEAD-1:0][1055:0]  stage_data;
  logic [SUMMARY_WIDTH-1:0]      first_summary;
  logic [2:0]                    head_class;

  // A stage takes a column when it is empty or its own column moves on, so
  // columns close up behind a bubble and the head never waits for W1.
  assign stage_take[LOOKAHEAD-1] = ~stage_valid[LOOKAHEAD-1] | consume;

  for (genvar stage = 0; stage < LOOKAHEAD - 1; stage++) begin : g_take
    assign stage_take[stage] = ~stage_valid[stage] | stage_take[stage+1];
  end

  if (LOOKAHEAD == 1) begin : g_source_single
    assign stage_source_valid = source_valid;
  end else begin : g_source_chain
    assign stage_source_valid = {stage_valid[LOOKAHEAD-2:0], source_valid};
  end

  assign stage_load  = stage_take & stage_source_valid;
  assign window_take = stage_take[0];

  always_ff @(posedge core_clk) begin
    if (!reset_n || queue_clear) begin
      stage_valid <= '0;
    end else begin
      for (int stage = 0; stage < LOOKAHEAD; stage++) begin
        if (stage_take[stage]) begin
          stage_valid[stage] <= stage_source_valid[stage];
        end
      end
    end
  end

  // column data
  for (genvar stage = 0; stage < LOOKAHEAD; stage++) begin : g_stage
    logic [1055:0] stage_in;

    if (stage == 0) begin : g_first
      assign stage_in = source_data;
    end else begin : g_next
      assign stage_in = stage_data[stage-1];
    end

    engine_lane_register #(
      .LANES      (16),
      .LANE_WIDTH (66)
    ) u_data (
      .core_clk  (core_clk),
      .test_mode (test_mode),
      .enable    (stage_load[stage]),
      .data_in   (stage_in),
      .data_out  (stage_data[stage])
    );
  end

  always_ff @(posedge core_clk) begin
    if (stage_load[0]) begin
      first_summary <= source_summary;
    end
  end

  // class, complete at the head
  if (LOOKAHEAD == 1) begin : g_single
    assign head_class = first_summary;
  end else begin : g_split
    logic       eligible;
    logic       marker;
    logic       partial_marker;
    logic [2:0] stage_class [LOOKAHEAD-1];

    engine_classify u_classify (
      .lane_equal     (first_summary[14:0]),
      .all_idle       (first_summary[15]),
      .all_sequence   (first_summary[16]),
      .all_marker     (first_summary[17]),
      .any_marker     (first_summary[18]),
      .eligible       (eligible),
      .marker         (marker),
      .partial_marker (partial_marker)
    );

    always_ff @(posedge core_clk) begin
      if (stage_load[1]) begin
        stage_class[0] <= {partial_marker, marker, eligible};
      end
      for (int stage = 2; stage < LOOKAHEAD; stage++) begin
        if (stage_load[stage]) begin
          stage_class[stage-1] <= stage_class[stage-2];
        end
      end
    end

    assign head_class = stage_class[LOOKAHEAD-2];
  end

  assign head_valid          = stage_valid[LOOKAHEAD-1];
  assign head_data           = stage_data[LOOKAHEAD-1];
  assign head_eligible       = head_class[0];
  assign head_marker         = head_class[1];
  assign head_partial_marker = head_class[2];

endmodule
