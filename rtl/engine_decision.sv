// ============================================================================
// engine_decision.sv  Fill servo, read issue and head decision
// ============================================================================

module engine_decision #(
  parameter int LOOKAHEAD = 2
) (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        run,
  input  logic        queue_clear,

  // thresholds and quad fill
  input  logic [7:0]  cfg_low,
  input  logic [7:0]  cfg_high,
  input  logic [31:0] quad_avail,

  // head and output state
  input  logic        head_valid,
  input  logic        head_eligible,
  input  logic        head_marker,
  input  logic        head_partial_marker,
  input  logic        output_take,

  // reads
  output logic        rd_adv,
  output logic        col_expected,

  // head action
  output logic        consume,
  output logic        output_load,
  output logic        output_am,
  output logic        head_fault,

  // events
  output logic        ev_insert,
  output logic        ev_delete
);

  localparam int          PLACES       = 4 + LOOKAHEAD;
  localparam logic [2:0]  PLACES_COUNT = 3'(PLACES);

  logic [7:0]        low;
  logic [7:0]        high;
  logic [2:0]        occupancy;
  logic              occupancy_full;
  logic [2:0]        read_delay;
  logic              unread_nonzero;
  logic              fill_high;
  logic              fill_low;
  logic              marker_pending;

  logic              active;
  logic              strip;
  logic              delete_head;
  logic              insert;
  logic              pass;
  logic              issue_if_consume;
  logic              issue_if_keep;
  logic [2:0]        occupancy_if_consume;
  logic [2:0]        occupancy_if_keep;
  logic [2:0]        held;
  logic signed [9:0] high_threshold;
  logic signed [9:0] low_threshold;
  logic signed [9:0] low_threshold_consume;
  logic [3:0]        high_if_keep;
  logic [3:0]        high_if_consume;
  logic [3:0]        low_if_keep;
  logic [3:0]        low_if_consume;
  logic [3:0]        unread_if_keep;
  logic [3:0]        unread_if_read;

  // thresholds
  always_ff @(posedge core_clk) begin
    low  <= cfg_low;
    high <= cfg_high;
  end

  // head decision
  assign active      = run & head_valid;
  assign strip       = active & head_marker;
  assign head_fault  = active & head_partial_marker;
  assign delete_head = active & head_eligible & fill_high;
  assign output_load = active & ~head_marker & ~head_partial_marker & ~(head_eligible & fill_high) & output_take;
  assign insert      = output_load & head_eligible & fill_low;
  assign pass        = output_load & ~(head_eligible & fill_low);
  assign consume     = strip | delete_head | pass;

  // read issue
  // A consumed head returns its place in the same cycle, so a full queue
  // still reads when the head leaves.
  assign issue_if_consume = run & unread_nonzero;
  assign issue_if_keep    = issue_if_consume & ~occupancy_full;
  assign rd_adv           = issue_if_keep | (consume & issue_if_consume);
  assign col_expected     = read_delay[2];

  // columns issued and not yet consumed, R - K
  assign occupancy_if_keep    = occupancy + {2'd0, issue_if_keep};
  assign occupancy_if_consume = occupancy - 3'd1 + {2'd0, issue_if_consume};

  always_ff @(posedge core_clk) begin
    if (!reset_n || queue_clear) begin
      occupancy      <= 3'd0;
      occupancy_full <= 1'b0;
      read_delay     <= 3'd0;
    end else begin
      occupancy      <= consume ? occupancy_if_consume : occupancy_if_keep;
      occupancy_full <= consume ? (occupancy_if_consume == PLACES_COUNT) : (occupancy_if_keep == PLACES_COUNT);
      read_delay     <= {read_delay[1:0], rd_adv};
    end
  end

  // avail is registered at the input, so in cycle c it reflects the reads of
  // cycles up to c-3. Fill in the next cycle is
  // min(avail) + occupancy - rd_adv(c-1) - rd_adv(c-2) - consume,
  // because this cycle's read adds to R - K and leaves unread alike. Each quad
  // is compared on its own, so the minimum over the quads needs no adder, and
  // only consume and rd_adv select among the prepared results.
  logic [31:0] avail_q;
  logic [1:0]  recent_reads;

  always_ff @(posedge core_clk) begin
    avail_q <= quad_avail;
  end

  assign recent_reads          = {1'b0, read_delay[0]} + {1'b0, read_delay[1]};
  assign held                  = occupancy - {1'd0, recent_reads};
  assign high_threshold        = $signed({2'b00, high}) - $signed({7'd0, held});
  assign low_threshold         = $signed({2'b00, low}) - $signed({7'd0, held});
  assign low_threshold_consume = low_threshold + 10'sd1;

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    logic [7:0]        avail;
    logic signed [9:0] avail_signed;

    assign avail        = avail_q[8*quad +: 8];
    assign avail_signed = $signed({2'b00, avail});

    assign high_if_keep[quad]    = avail_signed >= high_threshold;
    assign high_if_consume[quad] = avail_signed > high_threshold;
    assign low_if_keep[quad]     = avail_signed <= low_threshold;
    assign low_if_consume[quad]  = avail_signed <= low_threshold_consume;

    // unread >= 1 after this cycle's read and the two before it
    assign unread_if_keep[quad]  = avail > {6'd0, recent_reads};
    assign unread_if_read[quad]  = avail > ({6'd0, recent_reads} + 8'd1);
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fill_high      <= 1'b0;
      fill_low       <= 1'b0;
      unread_nonzero <= 1'b0;
    end else begin
      fill_high      <= consume ? (&high_if_consume) : (&high_if_keep);
      fill_low       <= consume ? (|low_if_consume) : (|low_if_keep);
      unread_nonzero <= rd_adv ? (&unread_if_read) : (&unread_if_keep);
    end
  end

  // marker flag for the next column into X1
  always_ff @(posedge core_clk) begin
    if (!reset_n || queue_clear) begin
      marker_pending <= 1'b0;
    end else if (strip) begin
      marker_pending <= 1'b1;
    end else if (output_load) begin
      marker_pending <= 1'b0;
    end
  end

  assign output_am = marker_pending;

  // events
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ev_insert <= 1'b0;
      ev_delete <= 1'b0;
    end else begin
      ev_insert <= insert;
      ev_delete <= delete_head;
    end
  end

endmodule
