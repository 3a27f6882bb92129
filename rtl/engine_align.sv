// ============================================================================
// engine_align.sv  Alignment control, lane map and realignment faults
// ============================================================================

module engine_align (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        test_mode,

  // lane status from the quads, by physical lane
  input  logic [15:0] block_lock_in,
  input  logic [15:0] am_lock_in,
  input  logic [63:0] lane_num_in,
  input  logic [15:0] writing_in,
  input  logic [15:0] overflow_in,

  // from the top and the decision
  input  logic        cfg_ready_in,
  input  logic        realign_cmd_in,
  input  logic        head_fault,

  // control
  output logic        run,
  output logic        queue_clear,
  output logic [3:0]  align_hold,
  output logic [63:0] lane_map,

  // events
  output logic        ev_realign,
  output logic [15:0] ev_overflow
);

  typedef enum logic [1:0] {
    HOLD    = 2'b00,
    RELEASE = 2'b01,
    RUN     = 2'b10
  } align_state_t;

  align_state_t state;
  align_state_t state_next;

  logic [15:0]  block_lock;
  logic [15:0]  am_lock;
  logic [63:0]  lane_num;
  logic [15:0]  writing;
  logic [15:0]  overflow;
  logic         cfg_ready;
  logic         realign_cmd;

  logic [8:0]   window_count;
  logic         window_expired;
  logic         all_locked;
  logic         all_writing;
  logic         any_writing;
  logic [15:0]  lane_present;
  logic         permutation;
  logic         lane_fault;
  logic         map_load;
  logic         map_clk;

  // input registers
  always_ff @(posedge core_clk) begin
    block_lock  <= block_lock_in;
    am_lock     <= am_lock_in;
    lane_num    <= lane_num_in;
    writing     <= writing_in;
    overflow    <= overflow_in;
    cfg_ready   <= cfg_ready_in;
    realign_cmd <= realign_cmd_in;
  end

  // lane summaries
  assign all_locked  = (&block_lock) & (&am_lock);
  assign all_writing = &writing;
  assign any_writing = |writing;

  // Every logical lane number must be claimed by some physical lane. With
  // sixteen lanes this is the same as the numbers being a permutation.
  always_comb begin
    lane_present = '0;
    for (int lane = 0; lane < 16; lane++) begin
      lane_present[lane_num[4*lane +: 4]] = 1'b1;
    end
  end

  assign permutation = &lane_present;

  // writing window from the first lane to the last
  always_ff @(posedge core_clk) begin
    if (!reset_n || state != RELEASE) begin
      window_count <= 9'd0;
    end else if (any_writing) begin
      window_count <= window_count + 9'd1;
    end
  end

  assign window_expired = window_count[8];

  // state machine
  assign lane_fault = ~all_locked | ~all_writing | (|overflow) | realign_cmd;

  always_comb begin
    state_next = state;
    case (state)
      RELEASE: begin
        if (!all_locked) begin
          state_next = HOLD;
        end else if (all_writing && permutation) begin
          state_next = RUN;
        end else if (all_writing || window_expired) begin
          state_next = HOLD;
        end
      end
      RUN: begin
        if (lane_fault || head_fault) begin
          state_next = HOLD;
        end
      end
      default: begin
        if (cfg_ready && !any_writing && all_locked) begin
          state_next = RELEASE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= HOLD;
    end else begin
      state <= state_next;
    end
  end

  assign run         = state == RUN;
  assign queue_clear = state_next != RUN;

  // One register per quad, so each copy can be placed at its own pin. The
  // quads synchronize the level, so it must come straight from a register.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      align_hold <= 4'b1111;
    end else begin
      align_hold <= {4{state_next == HOLD}};
    end
  end

  // crossbar selects, loaded on entry to RUN
  assign map_load = (state == RELEASE) & (state_next == RUN);

  clock_gate u_map_gate (
    .clk         (core_clk),
    .enable      (map_load),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    lane_map <= lane_num;
  end

  // events
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ev_realign  <= 1'b0;
      ev_overflow <= 16'd0;
    end else begin
      ev_realign  <= run & (state_next == HOLD);
      ev_overflow <= {16{run}} & overflow;
    end
  end

endmodule
