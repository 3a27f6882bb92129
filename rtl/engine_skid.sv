// ============================================================================
// engine_skid.sv  Three-column skid between E1 and the window
// ============================================================================

module engine_skid #(
  parameter int SUMMARY_WIDTH = 19
) (
  input  logic                     core_clk,
  input  logic                     reset_n,
  input  logic                     test_mode,
  input  logic                     queue_clear,

  // from E1
  input  logic                     input_valid,
  input  logic [1055:0]            input_data,
  input  logic [SUMMARY_WIDTH-1:0] input_summary,
  output logic                     input_leave,

  // to W1
  input  logic                     window_take,
  output logic                     source_valid,
  output logic [1055:0]            source_data,
  output logic [SUMMARY_WIDTH-1:0] source_summary
);

  logic [1:0]               count;
  logic [2:0]               read_select;
  logic [2:0]               write_select;
  logic                     empty;
  logic                     full;
  logic                     push;
  logic                     pop;
  logic [2:0]               entry_select;
  logic [2:0][1055:0]       entry_data;
  logic [SUMMARY_WIDTH-1:0] entry_summary [3];

  assign empty = count == 2'd0;
  assign full  = count == 2'd3;

  // The skid is passed by while it is empty, so a column goes from E1 to W1
  // in one edge when nothing waits.
  assign pop          = ~empty & window_take;
  assign input_leave  = input_valid & (window_take | ~full);
  assign push         = input_leave & ~(empty & window_take);
  assign source_valid = ~empty | input_valid;

  // occupancy and one-hot pointers
  always_ff @(posedge core_clk) begin
    if (!reset_n || queue_clear) begin
      count        <= 2'd0;
      read_select  <= 3'b001;
      write_select <= 3'b001;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        read_select <= {read_select[1:0], read_select[2]};
      end
      if (push) begin
        write_select <= {write_select[1:0], write_select[2]};
      end
    end
  end

  // entries
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    engine_lane_register #(
      .LANES      (16),
      .LANE_WIDTH (66)
    ) u_data (
      .core_clk  (core_clk),
      .test_mode (test_mode),
      .enable    (push & write_select[entry]),
      .data_in   (input_data),
      .data_out  (entry_data[entry])
    );

    always_ff @(posedge core_clk) begin
      if (push && write_select[entry]) begin
        entry_summary[entry] <= input_summary;
      end
    end
  end

  // W1 source, E1 or the oldest entry
  assign entry_select = {3{~empty}} & read_select;

  always_comb begin
    source_data    = {1056{empty}} & input_data;
    source_summary = {SUMMARY_WIDTH{empty}} & input_summary;
    for (int entry = 0; entry < 3; entry++) begin
      source_data    = source_data | ({1056{entry_select[entry]}} & entry_data[entry]);
      source_summary = source_summary | ({SUMMARY_WIDTH{entry_select[entry]}} & entry_summary[entry]);
    end
  end

endmodule
