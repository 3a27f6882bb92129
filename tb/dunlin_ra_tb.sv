// ============================================================================
// dunlin_ra_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module dunlin_ra_tb;

  import ra_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int QUADS = 4;

  localparam int ADDR_ID             = 'h00;
  localparam int ADDR_CONTROL        = 'h04;
  localparam int ADDR_AM_SPACING     = 'h08;
  localparam int ADDR_THRESHOLDS     = 'h0C;
  localparam int ADDR_LANE_LOCK      = 'h10;
  localparam int ADDR_STATUS         = 'h14;
  localparam int ADDR_LANE_MAP_LO    = 'h18;
  localparam int ADDR_LANE_MAP_HI    = 'h1C;
  localparam int ADDR_OVERFLOW_FLAGS = 'h20;
  localparam int ADDR_INSERT_COUNT   = 'h24;
  localparam int ADDR_DELETE_COUNT   = 'h28;
  localparam int ADDR_REALIGN_COUNT  = 'h2C;
  localparam int ADDR_ERROR_COUNT    = 'h40;

  localparam bit [3:0] OP_WRITE = 4'h1;
  localparam bit [3:0] OP_READ  = 4'h2;

  localparam int STATUS_DONE      = 0;
  localparam int STATUS_NO_REG    = 1;
  localparam int STATUS_REFUSED   = 2;
  localparam int STATUS_MALFORMED = 3;

  localparam bit [31:0] ID_VALUE = 32'hD1A0_0100;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RX_RESET_CYCLES   = 16;
  localparam int MGMT_TIMEOUT      = 400;
  localparam int WATCHDOG_CYCLES   = 120000;

  // The markers run holds spacings of 16,384 and 32,768 blocks on a link
  // whose markers come every 256, for about 50,000 blocks, and loses marker
  // lock on one lane five times for about 16,000 more. The lanes run has
  // four hunts on an idle link, each up to 11,694 cycles.
  localparam int MARKERS_WATCHDOG_CYCLES = 300000;
  localparam int LANES_WATCHDOG_CYCLES   = 200000;

  // Marker lock is seen in LANE_LOCK a few blocks after the confirming
  // marker arrives: lane pipeline, synchronizers, status capture and read.
  localparam int LOCK_MARGIN = 32;

  // Search limit. On an idle link a lane gains marker lock within the bound
  // of specification 3.3 (14 spacings and 330 blocks), which the bench takes
  // as 14 spacings and 600 blocks of the end of its rx reset, and LANE_LOCK
  // shows it LOCK_MARGIN blocks
  // later. The port then runs after one release: each lane writes from its
  // next marker, up to one spacing after align_hold falls, the last lane
  // starts within the skew of 64 blocks, and the synchronizers, read issue
  // and output pipeline take less than 32 blocks. At spacing 256 this gives
  // 14 x 256 + 600 + 32 = 4,216 blocks to LANE_LOCK and 4,216 + 256 + 64 +
  // 32 = 4,568 blocks to the first column, 10,793 and 11,694 core cycles at
  // 2.56 ns. The bench scales both by its slowest rx period.
  localparam int SEARCH_SPACINGS = 14;
  localparam int SEARCH_BLOCKS   = 600;
  localparam int RELEASE_SKEW    = 64;
  localparam int RELEASE_MARGIN  = 32;

  // At a false offset on an idle link only the marker and the block after it
  // can show an invalid header, each an error event while the lane holds
  // block lock there.
  localparam int HUNT_ERRORS = 2 * (SEARCH_SPACINGS + 1);

  // Blocks from the last word of a spacing write to the quads taking the
  // value: decoder, channel request, two synchronizer stages and the capture
  localparam int CHANGE_BLOCKS = 6;

  // Logical lane order behind the cyclic shifts. Sixteen shifts of one
  // order put every logical lane on every physical lane once.
  localparam int LANE_ORDER [16] = '{5, 12, 0, 9, 14, 3, 7, 10, 1, 15, 6, 11, 2, 8, 13, 4};

  // The port-level latency bound adds to the specification's 9 cycles from
  // memory read the parts that the ports also see: up to 6 rx cycles of
  // gearbox, lock pipeline and write (15.4 ns), 3 cycles of Gray count
  // synchronizer, 2 of avail registers, 1 of read issue and 1 of sampling
  // phase, then rounds up by four cycles.
  localparam real LATENCY_LIMIT = 36.0;

  // After the marker spacing falls, output must resume within this many
  // marker periods of 256 blocks at the rx clock (5,243 cycles of 1 ns). The
  // lanes find their next marker within two periods, and a release whose
  // writes start one marker apart is retried at the next one.
  localparam int CHANGE_PERIODS = 8;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name;
  int    seed;
  real   core_period;
  real   rx_nominal;
  int    spacing;

  initial begin
    test_name   = "workload";
    seed        = 1;
    core_period = 1.0;
    rx_nominal  = 2.56;
    spacing     = SPACING;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          core_clk;
  logic          core_rst_n;
  logic [3:0]    rx_clk;
  logic [3:0]    rx_rst_n;
  logic [263:0]  rx_data [QUADS];

  logic [1055:0] host_col_data;
  logic          host_col_valid;
  logic          host_col_am;
  logic          host_col_ready;

  logic [31:0]   mgmt_in_tdata;
  logic          mgmt_in_tvalid;
  logic          mgmt_in_tlast;
  logic          mgmt_in_tready;
  logic [31:0]   mgmt_out_tdata;
  logic          mgmt_out_tvalid;
  logic          mgmt_out_tlast;
  logic          mgmt_out_tready;

  logic [57:0]   scan_out;

  dunlin_ra dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx0_clk         (rx_clk[0]),
    .rx0_rst_n       (rx_rst_n[0]),
    .rx0_data        (rx_data[0]),
    .rx1_clk         (rx_clk[1]),
    .rx1_rst_n       (rx_rst_n[1]),
    .rx1_data        (rx_data[1]),
    .rx2_clk         (rx_clk[2]),
    .rx2_rst_n       (rx_rst_n[2]),
    .rx2_data        (rx_data[2]),
    .rx3_clk         (rx_clk[3]),
    .rx3_rst_n       (rx_rst_n[3]),
    .rx3_data        (rx_data[3]),
    .host_col_data   (host_col_data),
    .host_col_valid  (host_col_valid),
    .host_col_am     (host_col_am),
    .host_col_ready  (host_col_ready),
    .mgmt_in_tdata   (mgmt_in_tdata),
    .mgmt_in_tvalid  (mgmt_in_tvalid),
    .mgmt_in_tlast   (mgmt_in_tlast),
    .mgmt_in_tready  (mgmt_in_tready),
    .mgmt_out_tdata  (mgmt_out_tdata),
    .mgmt_out_tvalid (mgmt_out_tvalid),
    .mgmt_out_tlast  (mgmt_out_tlast),
    .mgmt_out_tready (mgmt_out_tready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (58'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Failure and progress
  // ==========================================================================

  longint core_cycles;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (at %0.3f ns, test %s, seed %0d)", message, $realtime, test_name, seed);
    $fatal(1, "check failed");
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Line configuration
  // ==========================================================================

  int  logical_of [LANES];
  int  skew       [LANES];
  int  offset     [LANES];
  real rx_period  [QUADS];
  real rx_phase   [QUADS];
  bit  rx_running [QUADS];
  bit  rx_paused  [QUADS];
  int  lane_set;
  int  lane_done  [LANES];
  bit  line_ready;
  real rx_release_at [QUADS];
  real rx_reset_end  [QUADS];

  // rx edges given, and the edge after which each clock stops
  longint rx_edges   [QUADS];
  longint rx_stop_at [QUADS];

  column_stream  stream;
  column_checker model;

  real arrival_time [STORE_DEPTH];
  int  arrival_tag  [STORE_DEPTH];

  // Lane set k shifts the logical order by k places. It also gives one lane
  // of each quad a bit offset of 64 or 65, a different lane for each k, so
  // that every lane meets the two offsets past the last full shift stage.
  function automatic void choose_lanes(int k);
    int quad;
    int index;
    lane_set = k;
    for (int p = 0; p < LANES; p++) begin
      quad          = p / 4;
      index         = p % 4;
      logical_of[p] = LANE_ORDER[(p + k) % LANES];
      if (index == (k + quad) % 4) begin
        offset[p] = 64 + (k / 4) % 2;
      end else begin
        offset[p] = $urandom_range(63);
      end
    end
    if (stream != null) begin
      for (int p = 0; p < LANES; p++) begin
        stream.near_order[p] = logical_of[p];
      end
    end
  endfunction

  // skews between low and high, with both ends present
  function automatic void choose_skews(int low, int high);
    int low_lane;
    int high_lane;
    for (int p = 0; p < LANES; p++) begin
      skew[p] = $urandom_range(high, low);
    end
    low_lane  = $urandom_range(LANES - 1);
    high_lane = (low_lane + 1 + $urandom_range(LANES - 2)) % LANES;
    skew[low_lane]  = low;
    skew[high_lane] = high;
  endfunction

  // The lanes of quad 0 lead the others by four blocks or more, within
  // three blocks of each other, so that they stand deepest in the memories.
  // A lane of another quad keeps the full skew.
  function automatic void lead_in_quad_zero();
    for (int p = 0; p < LANES; p++) begin
      if (p < 4) begin
        skew[p] = $urandom_range(3);
      end else if (skew[p] < 4) begin
        skew[p] = $urandom_range(64, 4);
      end
    end
    skew[$urandom_range(3)] = 0;
    skew[4 + $urandom_range(LANES - 5)] = 64;
    report_lanes();
  endfunction

  function automatic void configure_line(int skew_low, int skew_high, real line_ppm, int k);
    choose_lanes(k);
    choose_skews(skew_low, skew_high);
    for (int q = 0; q < QUADS; q++) begin
      rx_period[q]  = rx_nominal * (1.0 + (line_ppm + $urandom_range(10) - 5.0) * 1.0e-6);
      rx_phase[q]   = rx_nominal * $urandom_range(999) / 1000.0;
      rx_running[q] = 1'b1;
      rx_paused[q]  = 1'b0;
    end
    for (int s = 0; s < STORE_DEPTH; s++) begin
      arrival_tag[s] = -1;
    end
    stream  = new(400 + $urandom_range(60), spacing);
    model = new(stream);
    choose_lanes(k);
    note($sformatf("line: ppm %0.1f, first marker %0d, spacing %0d", line_ppm, stream.marker_offset,
                   spacing));
    report_lanes();
    line_ready = 1'b1;
  endfunction

  function automatic void report_lanes();
    for (int p = 0; p < LANES; p++) begin
      note($sformatf("physical lane %0d: logical %0d, skew %0d blocks, bit offset %0d",
                     p, logical_of[p], skew[p], offset[p]));
    end
  endfunction

  function automatic int slowest_done();
    int value;
    value = lane_done[0];
    for (int p = 1; p < LANES; p++) begin
      if (lane_done[p] < value) begin
        value = lane_done[p];
      end
    end
    return value;
  endfunction

  function automatic int quad_done(int q);
    int value;
    value = lane_done[4 * q];
    for (int i = 1; i < 4; i++) begin
      if (lane_done[4 * q + i] < value) begin
        value = lane_done[4 * q + i];
      end
    end
    return value;
  endfunction

  function automatic int earliest_lane();
    int lane;
    lane = 0;
    for (int p = 1; p < LANES; p++) begin
      if (skew[p] < skew[lane]) begin
        lane = p;
      end
    end
    return lane;
  endfunction

  function automatic int latest_lane();
    int lane;
    lane = 0;
    for (int p = 1; p < LANES; p++) begin
      if (skew[p] > skew[lane]) begin
        lane = p;
      end
    end
    return lane;
  endfunction

  function automatic real slowest_rx_period();
    real longest;
    longest = 0.0;
    for (int q = 0; q < QUADS; q++) begin
      if (rx_period[q] > longest) begin
        longest = rx_period[q];
      end
    end
    return longest;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk    = 1'b0;
    core_cycles = 0;
    #1;
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      core_cycles++;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // one word per lane at every rx edge
  function automatic bit [263:0] quad_word(int q, longint edge_count, real sample_time);
    bit [263:0] word;
    bit [131:0] pair;
    block_t     current;
    block_t     previous;
    int         p;
    int         index;
    int         done;
    int         slot;
    for (int i = 0; i < 4; i++) begin
      p     = 4 * q + i;
      index = int'(edge_count) + 64 - skew[p];
      stream.ensure(index);
      current  = stream.block(index, logical_of[p]);
      previous = (index > 0) ? stream.block(index - 1, logical_of[p]) : idle_block();
      pair     = {current, previous};
      word[66 * i +: 66] = pair[66 - offset[p] +: 66];

      // arrival of the block that this word completes
      done = (offset[p] == 0) ? index : index - 1;
      lane_done[p] = done;
      if (done >= 0) begin
        slot = done % STORE_DEPTH;
        if (arrival_tag[slot] != done) begin
          arrival_tag[slot]  = done;
          arrival_time[slot] = sample_time;
        end else if (sample_time > arrival_time[slot]) begin
          arrival_time[slot] = sample_time;
        end
      end
    end
    return word;
  endfunction

  for (genvar q = 0; q < QUADS; q++) begin : rx_quad
    always @(posedge rx_rst_n[q]) begin
      rx_reset_end[q] = $realtime;
    end

    initial begin
      real    next_edge;
      longint edge_count;
      rx_clk[q]        = 1'b0;
      rx_data[q]       = '0;
      rx_release_at[q] = 0.0;
      wait (line_ready);
      next_edge = $realtime + 1.0 + rx_phase[q];
      edge_count      = 0;
      rx_edges[q]     = 0;
      rx_stop_at[q]   = -1;
      forever begin
        // A paused clock resumes where the line left off. A stop point
        // pauses it once it has given that many edges.
        if (rx_paused[q] || (rx_stop_at[q] >= 0 && edge_count >= rx_stop_at[q])) begin
          wait (!rx_paused[q] && (rx_stop_at[q] < 0 || edge_count < rx_stop_at[q]));
          next_edge = $realtime + rx_period[q] / 2.0;
        end
        #(next_edge - $realtime);
        if (rx_running[q]) begin
          rx_clk[q] = 1'b1;
        end
        next_edge = next_edge + rx_period[q] / 2.0;
        #(next_edge - $realtime);
        rx_clk[q] = 1'b0;
        if (rx_running[q]) begin
          rx_data[q] = quad_word(q, edge_count, next_edge + rx_period[q] / 2.0);
        end
        edge_count++;
        rx_edges[q] = edge_count;
        next_edge = next_edge + rx_period[q] / 2.0;
        if (rx_release_at[q] > 0.0 && $realtime >= rx_release_at[q]) begin
          rx_rst_n[q]      = 1'b1;
          rx_release_at[q] = 0.0;
        end
      end
    end
  end

  // ==========================================================================
  // Host model and output checks
  // ==========================================================================

  typedef enum int {
    HOST_LOW,
    HOST_HIGH,
    HOST_CADENCE,
    HOST_RANDOM,
    HOST_BURSTS
  } host_mode_t;

  host_mode_t host_mode;
  real        host_rate;
  real        host_credit;
  int         host_percent;
  int         burst_high;
  int         burst_low;
  int         burst_hold;

  longint transfers;
  longint ready_idle;
  bit     host_seen;
  bit     ready_next;
  bit     held_valid;
  logic [1055:0] held_data;
  logic   held_am;
  int     release_edges;
  bit     measure_latency;
  real    latency_max;
  int     latency_count;
  int     latency_from;
  int     latency_to;
  bit     window_armed;
  int     window_length;
  int     window_cycles;
  int     window_transfers;
  bit     repeat_armed;
  bit     repeat_after_change;
  bit     repeat_previous;
  int     repeat_changes;
  int     repeat_count;
  logic [1055:0] repeat_last;
  logic [1055:0] last_transfer;
  int     watch_index;
  bit     watch_seen;
  string  watch_what;

  function automatic void set_host(host_mode_t mode, real parameter_value = 0.0);
    host_mode = mode;
    case (mode)
      HOST_CADENCE: begin
        host_rate   = core_period / rx_nominal * (1.0 + parameter_value * 1.0e-6);
        host_credit = 0.0;
      end
      HOST_RANDOM: begin
        host_percent = int'(parameter_value);
      end
      HOST_BURSTS: begin
        burst_high = 0;
        burst_low  = 0;
        burst_hold = 1;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic bit next_ready(bit transferred);
    case (host_mode)
      HOST_LOW: begin
        return 1'b0;
      end
      HOST_HIGH: begin
        return 1'b1;
      end
      HOST_CADENCE: begin
        if (transferred) begin
          host_credit -= 1.0;
        end
        host_credit += host_rate;
        if (host_credit > 2.0) begin
          host_credit = 2.0;
        end
        return host_credit >= 1.0;
      end
      HOST_RANDOM: begin
        return $urandom_range(99) < host_percent;
      end
      default: begin
        // runs of ready broken by one to four low cycles
        if (burst_high > 0) begin
          burst_high--;
          return 1'b1;
        end
        if (burst_low > 0) begin
          burst_low--;
          return 1'b0;
        end
        burst_high = $urandom_range(12, 3);
        burst_low  = burst_hold - 1;
        burst_hold = (burst_hold % 4) + 1;
        return 1'b0;
      end
    endcase
  endfunction

  initial begin
    host_col_ready  = 1'b0;
    ready_next      = 1'b0;
    host_mode       = HOST_LOW;
    transfers       = 0;
    ready_idle      = 0;
    host_seen       = 1'b0;
    held_valid      = 1'b0;
    release_edges   = 0;
    measure_latency = 1'b0;
    latency_max     = 0.0;
    latency_count   = 0;
    window_armed    = 1'b0;
    repeat_armed    = 1'b0;
    watch_index     = -1;
    watch_seen      = 1'b0;
  end

  always @(posedge core_clk) begin
    real latency;
    bit  transferred;
    transferred = 1'b0;
    if (core_rst_n !== 1'b1) begin
      if (host_col_valid !== 1'b0 || mgmt_in_tready !== 1'b0 || mgmt_out_tvalid !== 1'b0) begin
        fail($sformatf("in core reset: host_col_valid %b, mgmt_in_tready %b, mgmt_out_tvalid %b",
                       host_col_valid, mgmt_in_tready, mgmt_out_tvalid));
      end
      held_valid    = 1'b0;
      release_edges = 0;
    end else begin
      // the logic leaves reset four edges after the pin
      if (release_edges < 4) begin
        release_edges++;
        if (release_edges <= 3 && (mgmt_in_tready !== 1'b0 || host_col_valid !== 1'b0)) begin
          fail($sformatf("edge %0d after core_rst_n release: mgmt_in_tready %b, host_col_valid %b",
                         release_edges, mgmt_in_tready, host_col_valid));
        end
      end
      if (host_col_valid !== 1'b0 && host_col_valid !== 1'b1) begin
        fail("host_col_valid is unknown out of reset");
      end
      if (host_col_valid) begin
        host_seen = 1'b1;
      end

      // a waiting column stays unchanged
      if (held_valid && (host_col_valid !== 1'b1 || host_col_data !== held_data || host_col_am !== held_am)) begin
        fail("a valid column changed on the host port before it was taken");
      end

      if (host_col_valid && host_col_ready) begin
        transferred = 1'b1;
        transfers++;
        if (!model.accept(host_col_data, host_col_am)) begin
          fail($sformatf("host transfer %0d (host_col_am %b): %s%s", transfers, host_col_am, model.reason,
                         (watch_index >= 0 && !watch_seen) ? {", while ", watch_what, " was awaited"} : ""));
        end
        if (!model.last_inserted && model.last_index == watch_index) begin
          watch_seen = 1'b1;
        end
        if (measure_latency && !model.last_inserted && model.last_index >= latency_from &&
            model.last_index <= latency_to) begin
          latency = ($realtime - arrival_time[model.last_index % STORE_DEPTH]) / core_period;
          latency_count++;
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end

        // transfers up to the first column that repeats the one before it
        if (repeat_armed) begin
          repeat_count++;
          if (repeat_previous && host_col_data == repeat_last) begin
            if (!repeat_after_change || repeat_changes > 0) begin
              repeat_armed = 1'b0;
            end
          end else if (repeat_previous) begin
            repeat_changes++;
          end
          repeat_previous = 1'b1;
          repeat_last     = host_col_data;
        end
        last_transfer = host_col_data;
      end else if (host_col_ready && !host_col_valid) begin
        ready_idle++;
      end
      // transfers per cycle over a window of ready cycles
      if (window_armed && host_col_ready) begin
        window_cycles++;
        window_transfers += transferred;
        if (window_cycles == window_length) begin
          window_armed = 1'b0;
        end
      end
      held_valid = host_col_valid && !host_col_ready;
      held_data  = host_col_data;
      held_am    = host_col_am;
    end
    ready_next = next_ready(transferred);
  end

  // Inputs change on the falling edge. Verilator lets the design see a
  // nonblocking write made by a bench process on the same rising edge.
  always @(negedge core_clk) begin
    host_col_ready  = ready_next;
    mgmt_out_tready = out_ready_next;
  end

  // ==========================================================================
  // Management stream
  // ==========================================================================

  bit [31:0] response_words   [$];
  int        response_lengths [$];
  int        response_partial;
  int        outstanding;
  int        out_ready_percent;
  bit        out_ready_next;
  longint    last_word_cycle;

  initial begin
    mgmt_in_tdata     = '0;
    mgmt_in_tvalid    = 1'b0;
    mgmt_in_tlast     = 1'b0;
    mgmt_out_tready   = 1'b0;
    response_partial  = 0;
    outstanding       = 0;
    out_ready_percent = 100;
    out_ready_next    = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && mgmt_out_tvalid === 1'b1 && mgmt_out_tready) begin
      if (outstanding == 0) begin
        fail($sformatf("response word %h with no request outstanding", mgmt_out_tdata));
      end
      response_words.push_back(mgmt_out_tdata);
      response_partial++;
      if (mgmt_out_tlast) begin
        response_lengths.push_back(response_partial);
        response_partial = 0;
        outstanding--;
      end
    end
    out_ready_next = ($urandom_range(99) < out_ready_percent);
  end

  // a core reset drops whatever is in flight
  function automatic void flush_management();
    response_words.delete();
    response_lengths.delete();
    response_partial = 0;
    outstanding      = 0;
  endfunction

  task automatic mgmt_send(input bit [31:0] words [$]);
    int waited;
    for (int i = 0; i < words.size(); i++) begin
      if (i > 0 || core_clk) begin
        @(negedge core_clk);
      end
      mgmt_in_tdata  = words[i];
      mgmt_in_tlast  = (i == words.size() - 1);
      mgmt_in_tvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        if (waited > MGMT_TIMEOUT) begin
          fail($sformatf("mgmt_in_tready stayed low for %0d cycles on word %0d of a request (header %h)",
                         MGMT_TIMEOUT, i, words[0]));
        end
      end while (mgmt_in_tready !== 1'b1 || core_rst_n !== 1'b1);
    end
    last_word_cycle = core_cycles;
    outstanding++;
    @(negedge core_clk);
    mgmt_in_tvalid = 1'b0;
    mgmt_in_tlast  = 1'b0;
  endtask

  task automatic mgmt_receive(input bit [31:0] request, output bit [31:0] words [$]);
    int waited;
    int length;
    waited = 0;
    while (response_lengths.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > MGMT_TIMEOUT) begin
        fail($sformatf("no response within %0d cycles to request %h", MGMT_TIMEOUT, request));
      end
    end
    length = response_lengths.pop_front();
    words.delete();
    repeat (length) begin
      words.push_back(response_words.pop_front());
    end
  endtask

  function automatic bit [31:0] header(bit [3:0] opcode, int address);
    return {opcode, 4'h0, 8'h00, address[15:0]};
  endfunction

  // well-formed response: echo, status, length
  function automatic int check_response(bit [31:0] request, bit [31:0] words [$]);
    bit [3:0] status;
    int expected_length;
    status = words[0][27:24];
    if (words[0][31:28] != request[31:28] || words[0][15:0] != request[15:0]) begin
      fail($sformatf("response header %h does not echo request %h", words[0], request));
    end
    if (words[0][23:16] != 8'h00) begin
      fail($sformatf("response header %h has reserved bits set", words[0]));
    end
    expected_length = (request[31:28] == OP_READ && status == 0) ? 2 : 1;
    if (words.size() != expected_length) begin
      fail($sformatf("response to %h has %0d words with status %0d, expected %0d",
                     request, words.size(), status, expected_length));
    end
    return status;
  endfunction

  task automatic reg_read(input int address, output bit [31:0] value, output int status);
    bit [31:0] request;
    bit [31:0] words [$];
    request = header(OP_READ, address);
    mgmt_send('{request});
    mgmt_receive(request, words);
    status = check_response(request, words);
    value  = (status == 0) ? words[1] : 32'h0;
  endtask

  task automatic reg_write(input int address, input bit [31:0] value, output int status);
    bit [31:0] request;
    bit [31:0] words [$];
    request = header(OP_WRITE, address);
    mgmt_send('{request, value});
    mgmt_receive(request, words);
    status = check_response(request, words);
  endtask

  task automatic read_done(input int address, output bit [31:0] value);
    int status;
    reg_read(address, value, status);
    if (status != STATUS_DONE) begin
      fail($sformatf("read of %h returned status %0d", address, status));
    end
  endtask

  task automatic expect_read(input int address, input bit [31:0] expected,
                             input bit [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    bit [31:0] value;
    read_done(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h%s reads %h, expected %h (mask %h)", address, what, value, expected, mask));
    end
  endtask

  task automatic expect_write(input int address, input bit [31:0] value, input int expected_status);
    int status;
    reg_write(address, value, status);
    if (status != expected_status) begin
      fail($sformatf("write of %h to %h returned status %0d, expected %0d",
                     value, address, status, expected_status));
    end
  endtask

  // packet of any shape, expected to be refused as malformed
  task automatic expect_malformed(input bit [31:0] words [$]);
    bit [31:0] response [$];
    mgmt_send(words);
    mgmt_receive(words[0], response);
    if (response.size() != 1 || response[0][27:24] != STATUS_MALFORMED || response[0][23:16] != 0) begin
      fail($sformatf("malformed request %h (%0d words) answered %h in %0d words",
                     words[0], words.size(), response[0], response.size()));
    end
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // host ready from the next cycle on, transfers counted over a window
  task automatic ready_window(input int length, output int count);
    window_length    = length;
    window_cycles    = 0;
    window_transfers = 0;
    window_armed     = 1'b1;
    set_host(HOST_HIGH);
    while (window_armed) begin
      @(posedge core_clk);
    end
    count = window_transfers;
  endtask

  task automatic wait_delivered(int index, int timeout = 20000);
    int waited;
    waited = 0;
    while (slowest_done() < index) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("stream column %0d not delivered within %0d cycles", index, timeout));
      end
    end
  endtask

  function automatic bit headers_pending();
    for (int j = 0; j < LANES; j++) begin
      if (stream.header_pending[j] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // realignments caused since REALIGN_COUNT was last cleared or reset
  int realigns;

  function automatic void expect_realign();
    model.expect_realign(slowest_done() - 8);
    realigns++;
  endfunction

  // output restarted after a marker and ran on
  task automatic wait_aligned(input string what, input int timeout = 16000);
    int     waited;
    longint start;
    waited = 0;
    while (model.armed) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: output did not restart within %0d cycles after the realignment", what, timeout));
      end
    end
    start = transfers;
    while (transfers < start + 16) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout + 2000) begin
        fail($sformatf("%s: output stopped after the realignment", what));
      end
    end
    note($sformatf("%s: aligned at marker %0d after %0d cycles", what, model.origin, waited));
  endtask

  // With held set, the engine must stay in HOLD and the host port idle
  // while a channel is still pending or busy, as after a core reset.
  task automatic wait_channels_idle(input bit [3:0] quads, input int timeout = 400, input bit held = 1'b0);
    bit [31:0] value;
    int waited;
    waited = 0;
    forever begin
      read_done(ADDR_STATUS, value);
      if ((value[11:8] & quads) == 0 && (value[15:12] & quads) == 0) begin
        return;
      end
      if (held && (value[0] || host_seen)) begin
        fail($sformatf("STATUS %h: the engine left HOLD or output a column before every channel settled after a core reset",
                       value));
      end
      wait_cycles(8);
      waited += 16;
      if (waited > timeout) begin
        fail($sformatf("configuration channels still pending or busy (STATUS %h)", value));
      end
    end
  endtask

  // the slowest lane this many blocks past a marker
  task automatic wait_phase(int blocks);
    while ((slowest_done() - stream.marker_offset) % stream.spacing != blocks) begin
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    realigns   = 0;
    host_seen  = 1'b0;
    if (model != null) begin
      model.restart(slowest_done() - 8);
    end
    flush_management();
    mgmt_in_tvalid = 1'b0;
    #(core_period * 0.05);
    if (host_col_valid !== 1'b0 || mgmt_in_tready !== 1'b0 || mgmt_out_tvalid !== 1'b0) begin
      fail("host_col_valid, mgmt_in_tready or mgmt_out_tvalid not forced low as core_rst_n asserted");
    end
  endtask

  // the host is ready in the first cycle after the release
  function automatic void release_with_host_ready();
    set_host(HOST_HIGH);
    ready_next     = 1'b1;
    host_col_ready = 1'b1;
    core_rst_n     = 1'b1;
  endfunction

  // minimum length, released on a falling edge so that the next cycle is
  // the first one out of reset
  task automatic core_reset_pulse(int cycles = CORE_RESET_CYCLES);
    #(core_period * 0.3);
    core_reset_assert();
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    release_with_host_ready();
  endtask

  task automatic rx_reset_pulse(int q, int cycles = RX_RESET_CYCLES);
    rx_rst_n[q] = 1'b0;
    #(rx_period[q] * cycles + 0.01);
    rx_rst_n[q] = 1'b1;
  endtask

  // all resets together, each at its own minimum length, released in a
  // random order; returns in the first cycle after core_rst_n rises
  task automatic resets_together();
    int core_length;
    #(core_period * 0.3);
    core_reset_assert();
    for (int q = 0; q < QUADS; q++) begin
      #($urandom_range(300) / 100.0);
      rx_rst_n[q] = 1'b0;
    end
    for (int q = 0; q < QUADS; q++) begin
      rx_release_at[q] = $realtime + rx_period[q] * RX_RESET_CYCLES + $urandom_range(1500) / 100.0;
    end
    core_length = CORE_RESET_CYCLES + $urandom_range(10);
    repeat (core_length) @(posedge core_clk);
    @(negedge core_clk);
    release_with_host_ready();
  endtask

  // first access after the core reset ends: a spacing write, ready high
  task automatic first_access_spacing();
    set_host(HOST_HIGH);
    expect_write(ADDR_AM_SPACING, spacing, STATUS_DONE);
  endtask

  // On an idle link a lane may hold block lock at a false offset for up to
  // four positions, so the lock is held to the search limit instead.
  task automatic bring_up(input real host_ppm = 200.0, input bit idle = 1'b0);
    rx_rst_n   = 4'h0;
    core_rst_n = 1'b0;
    wait (line_ready);
    @(posedge core_clk);
    resets_together();
    first_access_spacing();
    expect_read(ADDR_AM_SPACING, spacing);
    set_host(HOST_CADENCE, host_ppm);
    if (idle) begin
      watch_hunt("bring-up on an idle link", 4'hF);
    end else begin
      watch_lock("bring-up");
    end
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic read_error_counts(output int counts [LANES]);
    bit [31:0] value;
    for (int p = 0; p < LANES; p++) begin
      read_done(ADDR_ERROR_COUNT + 4 * p, value);
      if (value[31:16] != 0) begin
        fail($sformatf("ERROR_COUNT %0d has unused bits set (%h)", p, value));
      end
      counts[p] = value[15:0];
    end
  endtask

  task automatic expect_error_counts(input int expected [LANES], input string what);
    int counts [LANES];
    read_error_counts(counts);
    for (int p = 0; p < LANES; p++) begin
      if (counts[p] != expected[p]) begin
        fail($sformatf("%s: ERROR_COUNT of physical lane %0d is %0d, expected %0d",
                       what, p, counts[p], expected[p]));
      end
    end
  endtask

  // Lanes in checked are compared, those in cleared against 0 and the rest
  // against the lane number that they carry.
  task automatic expect_lane_map(input bit [15:0] cleared = '0, input bit [15:0] checked = '1,
                                 input string what = "");
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] map;
    int        expected;
    read_done(ADDR_LANE_MAP_LO, low);
    read_done(ADDR_LANE_MAP_HI, high);
    map = {high, low};
    for (int p = 0; p < LANES; p++) begin
      expected = cleared[p] ? 0 : logical_of[p];
      if (checked[p] && map[4 * p +: 4] != expected) begin
        fail($sformatf("LANE_MAP gives logical lane %0d for physical lane %0d, which carries lane %0d, expected %0d%s",
                       map[4 * p +: 4], p, logical_of[p], expected, what));
      end
    end
  endtask

  // locked, running, nothing pending, no overflow
  task automatic expect_steady(input string what);
    bit [31:0] value;
    expect_read(ADDR_LANE_LOCK, 32'hFFFF_FFFF, 32'hFFFF_FFFF, {" (", what, ")"});
    read_done(ADDR_STATUS, value);
    if (value[0] != 1'b1 || value[7:4] != 4'hF || value[11:8] != 0 || value[15:12] != 0 ||
        value[31:16] != 16'hFFFF || value[3:1] != 0) begin
      fail($sformatf("%s: STATUS reads %h, expected running, all quads up, channels idle, all lanes writing",
                     what, value));
    end
    expect_read(ADDR_OVERFLOW_FLAGS, 32'h0, 32'hFFFF_FFFF, {" (", what, ")"});
    expect_lane_map();
  endtask

  // One of the first accesses after a core reset alone. The engine leaves
  // reset in HOLD, so no lane writes, and every channel sends the spacing
  // again, so it is still pending or busy.
  task automatic expect_status_after_core_reset(input string what);
    bit [31:0] value;
    read_done(ADDR_STATUS, value);
    if (value[0] != 1'b0 || value[3:1] != 0 || value[7:4] != 4'hF || (value[11:8] | value[15:12]) != 4'hF ||
        value[31:16] != 16'h0) begin
      fail($sformatf("%s: STATUS reads %h, expected not running, all quads up, every channel pending or busy, no lane writing",
                     what, value));
    end
  endtask

  // First access after a core reset alone, with every lane locked long
  // since. The read sides of the four quads leave reset on the same edge and
  // see the same lane state, so each field of LANE_LOCK reads alike on all
  // sixteen lanes, whether or not the lock is reported yet.
  task automatic expect_lock_alike_after_core_reset(input string what);
    bit [31:0] value;
    read_done(ADDR_LANE_LOCK, value);
    if ((value[15:0] != 16'h0 && value[15:0] != 16'hFFFF) || (value[31:16] != 16'h0 && value[31:16] != 16'hFFFF)) begin
      fail($sformatf("%s: LANE_LOCK reads %h in the first access, so the quads left reset apart", what, value));
    end
  endtask

  // State of every partition after a core reset alone, read from the ports.
  // The lanes keep their lock and lane numbers, since no rx domain was
  // reset, and the register file and the counters read their reset values.
  task automatic expect_state_after_core_reset(input string what, input bit spacing_written,
                                               input int expected [LANES]);
    expect_read(ADDR_LANE_LOCK, 32'hFFFF_FFFF, 32'hFFFF_FFFF, {" after ", what});
    expect_lane_map();
    if (!spacing_written) begin
      expect_read(ADDR_AM_SPACING, 32'h0000_4000, 32'hFFFF_FFFF, {" after ", what});
    end
    expect_read(ADDR_THRESHOLDS, 32'h0000_1808, 32'hFFFF_FFFF, {" after ", what});
    expect_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, {" after ", what});
    expect_read(ADDR_OVERFLOW_FLAGS, 32'h0, 32'hFFFF_FFFF, {" after ", what});
    expect_read(ADDR_INSERT_COUNT, 32'h0, 32'hFFFF_FFFF, {" after ", what});
    expect_read(ADDR_DELETE_COUNT, 32'h0, 32'hFFFF_FFFF, {" after ", what});
    expect_read(ADDR_REALIGN_COUNT, 32'h0, 32'hFFFF_FFFF, {" after ", what});
    expect_error_counts(expected, {"after ", what});
  endtask

  // First access after an rx reset of one quad alone: its lanes have lost
  // lock, so the engine has left RUN and no lane writes. Every caller resets
  // a quad that is locked, or that hunts since an earlier rx reset, so the
  // quad's lane map reads 0. A core side that sampled lane_num while the rx
  // reset clears it would read the same here, since the simulation has no
  // delays.
  task automatic expect_state_after_rx_reset(input int quad, input string what);
    bit [31:0] value;
    read_done(ADDR_STATUS, value);
    if (value[0] != 1'b0 || value[31:16] != 16'h0) begin
      fail($sformatf("%s: STATUS reads %h, expected not running and no lane writing", what, value));
    end
    read_done(ADDR_LANE_LOCK, value);
    if (value[4 * quad +: 4] != 0 || value[16 + 4 * quad +: 4] != 0) begin
      fail($sformatf("%s: LANE_LOCK reads %h, expected no lock on the lanes of quad %0d", what, value, quad));
    end
    expect_lane_map(16'hF << (4 * quad), 16'hF << (4 * quad), {" after ", what});
  endtask

  task automatic read_count(input int address, output int value);
    bit [31:0] word;
    read_done(address, word);
    if (word[31:16] != 0) begin
      fail($sformatf("register %h has unused bits set (%h)", address, word));
    end
    value = word[15:0];
  endtask

  task automatic expect_realigns(input string what);
    int value;
    read_count(ADDR_REALIGN_COUNT, value);
    if (value != realigns) begin
      fail($sformatf("%s: REALIGN_COUNT is %0d, but the bench caused %0d realignments", what, value, realigns));
    end
  endtask

  // all lanes locked and no realignment the bench did not cause
  task automatic expect_locked(input string what);
    expect_read(ADDR_LANE_LOCK, 32'hFFFF_FFFF, 32'hFFFF_FFFF, {" (", what, ")"});
    expect_realigns(what);
  endtask

  // Polls LANE_LOCK until every lane has block and marker lock. A lane seen
  // in block lock without marker lock must gain marker lock at the second
  // marker after that poll, because the first marker after block lock is the
  // candidate and the next one confirms it.
  task automatic watch_lock(input string what, input int timeout = 30000);
    bit [31:0] value;
    int        issued [LANES];
    int        bound [LANES];
    longint    start;
    start = core_cycles;
    foreach (bound[p]) begin
      bound[p] = -1;
    end
    forever begin
      foreach (issued[p]) begin
        issued[p] = lane_done[p];
      end
      read_done(ADDR_LANE_LOCK, value);
      for (int p = 0; p < LANES; p++) begin
        if (!value[p] || value[16 + p]) begin
          bound[p] = -1;
        end else if (bound[p] < 0) begin
          bound[p] = stream.next_marker(lane_done[p] + 1) + stream.spacing + LOCK_MARGIN;
        end else if (issued[p] > bound[p]) begin
          fail($sformatf("%s: lane %0d has block lock but no marker lock %0d blocks after the second marker since block lock",
                         what, p, issued[p] - bound[p] + LOCK_MARGIN));
        end
      end
      if (value == 32'hFFFF_FFFF) begin
        break;
      end
      if (core_cycles - start > timeout) begin
        fail($sformatf("%s: LANE_LOCK is %h after %0d cycles", what, value, timeout));
      end
      wait_cycles(4);
    end
    note($sformatf("%s: all lanes locked after %0d cycles", what, core_cycles - start));
  endtask

  // ns from the end of an rx reset to LANE_LOCK showing marker lock on every
  // lane, and to the first column at the port
  function automatic real lock_limit();
    return (SEARCH_SPACINGS * stream.spacing + SEARCH_BLOCKS + LOCK_MARGIN) * slowest_rx_period();
  endfunction

  function automatic real run_limit();
    return lock_limit() + (stream.spacing + RELEASE_SKEW + RELEASE_MARGIN) * slowest_rx_period();
  endfunction

  // The quads in the mask hunt from the end of their rx reset. Every lane
  // must show block and marker lock, and the port must run and pass a
  // column, within the search limit and one release.
  task automatic watch_hunt(input string what, input bit [3:0] quads);
    bit [31:0] value;
    real       start;
    longint    first;

    // The release time is read an edge later, once its process has run.
    for (int q = 0; q < QUADS; q++) begin
      if (quads[q]) begin
        wait (rx_rst_n[q] === 1'b1);
      end
    end
    @(posedge core_clk);
    start = 0.0;
    for (int q = 0; q < QUADS; q++) begin
      if (quads[q] && rx_reset_end[q] > start) begin
        start = rx_reset_end[q];
      end
    end

    // lock
    forever begin
      read_done(ADDR_LANE_LOCK, value);
      if (value == 32'hFFFF_FFFF) begin
        break;
      end
      if ($realtime - start > lock_limit()) begin
        fail($sformatf("%s: LANE_LOCK reads %h %0d cycles after the end of the rx reset, where the search limit allows %0d",
                       what, value, int'(($realtime - start) / core_period), int'(lock_limit() / core_period)));
      end
      wait_cycles(8);
    end
    note($sformatf("%s: all lanes locked %0d cycles after the end of the rx reset (limit %0d)", what,
                   int'(($realtime - start) / core_period), int'(lock_limit() / core_period)));

    // running, with a column at the port
    first = transfers;
    forever begin
      read_done(ADDR_STATUS, value);
      if (value[0] && transfers > first) begin
        break;
      end
      if ($realtime - start > run_limit()) begin
        fail($sformatf("%s: STATUS reads %h and %0d columns reached the host %0d cycles after the end of the rx reset, where the search limit and one release allow %0d",
                       what, value, transfers - first, int'(($realtime - start) / core_period),
                       int'(run_limit() / core_period)));
      end
      wait_cycles(4);
    end
    note($sformatf("%s: running %0d cycles after the end of the rx reset (limit %0d)", what,
                   int'(($realtime - start) / core_period), int'(run_limit() / core_period)));
  endtask

  // ==========================================================================
  // Stream helpers
  // ==========================================================================

  // a non-eligible packet whose first columns keep clear of markers
  function automatic int plan_packet(int length, int clear, int lead = 80);
    int start;
    int marker;
    start  = stream.generated + lead;
    marker = stream.next_marker(start);
    if (marker - start < clear + 4) begin
      start = marker + 4;
    end
    stream.force_packet(start, length);
    return start;
  endfunction

  function automatic void idle_traffic();
    stream.weight_packet   = 0;
    stream.weight_idle     = 1;
    stream.weight_sequence = 0;
    stream.weight_mixed    = 0;
    stream.weight_near     = 0;
    stream.idle_max        = 40;
  endfunction

  function automatic void mixed_traffic();
    stream.weight_packet   = 4;
    stream.weight_idle     = 3;
    stream.weight_sequence = 1;
    stream.weight_mixed    = 1;
    stream.weight_near     = 1;
    stream.idle_max        = 12;
  endfunction

  // short idle runs between columns that miss eligibility in one lane
  function automatic void near_traffic();
    stream.weight_packet   = 0;
    stream.weight_idle     = 3;
    stream.weight_sequence = 0;
    stream.weight_mixed    = 0;
    stream.weight_near     = 2;
    stream.idle_max        = 4;
  endfunction

  function automatic void zero_counts(output int counts [LANES]);
    foreach (counts[p]) begin
      counts[p] = 0;
    end
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  // status codes, refused values and access types, while the lanes lock
  task automatic register_map_checks();
    bit [31:0] value;
    bit [31:0] words [$];
    int        status;
    int        unmapped [7];

    // two spacing writes back to back, answered in order
    mgmt_send('{header(OP_WRITE, ADDR_AM_SPACING), 32'd512});
    mgmt_send('{header(OP_WRITE, ADDR_AM_SPACING), SPACING});
    mgmt_receive(header(OP_WRITE, ADDR_AM_SPACING), words);
    if (check_response(header(OP_WRITE, ADDR_AM_SPACING), words) != STATUS_DONE) begin
      fail("first of two back-to-back AM_SPACING writes refused");
    end
    mgmt_receive(header(OP_WRITE, ADDR_AM_SPACING), words);
    if (check_response(header(OP_WRITE, ADDR_AM_SPACING), words) != STATUS_DONE) begin
      fail("second of two back-to-back AM_SPACING writes refused");
    end
    expect_read(ADDR_AM_SPACING, SPACING);

    // reset values
    expect_read(ADDR_THRESHOLDS, 32'h0000_1808);
    expect_read(ADDR_CONTROL, 32'h0);
    expect_read(ADDR_OVERFLOW_FLAGS, 32'h0);
    expect_read(ADDR_INSERT_COUNT, 32'h0);
    expect_read(ADDR_DELETE_COUNT, 32'h0);
    expect_read(ADDR_REALIGN_COUNT, 32'h0);

    // refused spacings keep the register
    expect_write(ADDR_AM_SPACING, 0, STATUS_REFUSED);
    expect_write(ADDR_AM_SPACING, 255, STATUS_REFUSED);
    expect_write(ADDR_AM_SPACING, 1000, STATUS_REFUSED);
    expect_write(ADDR_AM_SPACING, 1025, STATUS_REFUSED);
    expect_write(ADDR_AM_SPACING, 65281, STATUS_REFUSED);
    expect_write(ADDR_AM_SPACING, 65535, STATUS_REFUSED);
    expect_read(ADDR_AM_SPACING, SPACING, 32'hFFFF_FFFF, " after refused spacings");

    // thresholds need 0 <= LOW < HIGH <= 56
    expect_write(ADDR_THRESHOLDS, 32'h0000_3908, STATUS_REFUSED);
    expect_write(ADDR_THRESHOLDS, 32'h0000_1818, STATUS_REFUSED);
    expect_write(ADDR_THRESHOLDS, 32'h0000_0818, STATUS_REFUSED);
    expect_write(ADDR_THRESHOLDS, 32'h0000_0000, STATUS_REFUSED);
    expect_read(ADDR_THRESHOLDS, 32'h0000_1808, 32'hFFFF_FFFF, " after refused thresholds");
    expect_write(ADDR_THRESHOLDS, 32'h0000_3800, STATUS_DONE);
    expect_read(ADDR_THRESHOLDS, 32'h0000_3800);
    expect_write(ADDR_THRESHOLDS, 32'h0000_0100, STATUS_DONE);
    expect_read(ADDR_THRESHOLDS, 32'h0000_0100);
    expect_write(ADDR_THRESHOLDS, 32'h0000_1808, STATUS_DONE);
    expect_read(ADDR_THRESHOLDS, 32'h0000_1808);

    // read-only registers ignore writes
    expect_write(ADDR_ID, 32'h1234_5678, STATUS_DONE);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, " after a write");
    expect_write(ADDR_CONTROL, 32'h0, STATUS_DONE);
    expect_read(ADDR_CONTROL, 32'h0);

    // no register
    unmapped = '{'h30, 'h34, 'h38, 'h3C, 'h80, 'h100, 'hFFFC};
    foreach (unmapped[a]) begin
      reg_read(unmapped[a], value, status);
      if (status != STATUS_NO_REG) begin
        fail($sformatf("read of unmapped address %h returned status %0d", unmapped[a], status));
      end
      expect_write(unmapped[a], 32'hFFFF_FFFF, STATUS_NO_REG);
    end

    // malformed packets take every word and write nothing
    expect_malformed('{32'h0000_0008});
    expect_malformed('{32'h3000_0008, 32'h0000_0100});
    expect_malformed('{32'hF000_0000});
    expect_malformed('{header(OP_READ, ADDR_ID), 32'h0000_0000});
    expect_malformed('{header(OP_WRITE, ADDR_AM_SPACING)});
    expect_malformed('{header(OP_WRITE, ADDR_AM_SPACING), 32'd2048, 32'd2048});
    expect_malformed('{header(OP_WRITE, ADDR_THRESHOLDS), 32'h0000_2010, 32'h0000_2010, 32'h0});
    expect_read(ADDR_AM_SPACING, SPACING, 32'hFFFF_FFFF, " after malformed writes");
    expect_read(ADDR_THRESHOLDS, 32'h0000_1808, 32'hFFFF_FFFF, " after malformed writes");

    // clears at zero
    expect_write(ADDR_OVERFLOW_FLAGS, 32'hFFFF_FFFF, STATUS_DONE);
    expect_write(ADDR_INSERT_COUNT, 32'h0, STATUS_DONE);
    expect_write(ADDR_DELETE_COUNT, 32'h1, STATUS_DONE);
    expect_write(ADDR_REALIGN_COUNT, 32'hFFFF, STATUS_DONE);
    realigns = 0;
    expect_write(ADDR_ERROR_COUNT + 4 * 15, 32'h0, STATUS_DONE);
    expect_read(ADDR_OVERFLOW_FLAGS, 32'h0);
  endtask

  // checks that need a running port
  task automatic register_run_checks();
    bit [31:0] words [$];
    int        insert_count;

    // read-only status ignores writes
    expect_write(ADDR_LANE_MAP_LO, 32'h0, STATUS_DONE);
    expect_write(ADDR_LANE_MAP_HI, 32'hFFFF_FFFF, STATUS_DONE);
    expect_write(ADDR_LANE_LOCK, 32'h0, STATUS_DONE);
    expect_write(ADDR_STATUS, 32'h0, STATUS_DONE);
    expect_steady("after writes to read-only registers");

    // counters clear on any write; the host is held low briefly so that
    // no insertion lands between the clear and the read
    read_count(ADDR_INSERT_COUNT, insert_count);
    if (insert_count == 0) begin
      fail("INSERT_COUNT is 0 after insertions were seen at the port");
    end
    set_host(HOST_LOW);
    wait_cycles(4);
    expect_write(ADDR_INSERT_COUNT, 32'h0000_0000, STATUS_DONE);
    expect_write(ADDR_DELETE_COUNT, 32'hFFFF_FFFF, STATUS_DONE);
    expect_write(ADDR_REALIGN_COUNT, 32'h0000_0001, STATUS_DONE);
    realigns = 0;
    expect_read(ADDR_INSERT_COUNT, 32'h0, 32'hFFFF_FFFF, " after a clear");
    expect_read(ADDR_DELETE_COUNT, 32'h0, 32'hFFFF_FFFF, " after a clear");
    expect_read(ADDR_REALIGN_COUNT, 32'h0, 32'hFFFF_FFFF, " after a clear");
    set_host(HOST_CADENCE, 300.0);

    // reads queued back to back answer in order
    mgmt_send('{header(OP_READ, ADDR_ID)});
    mgmt_send('{header(OP_READ, ADDR_THRESHOLDS)});
    mgmt_send('{header(OP_READ, 'h44)});
    mgmt_receive(header(OP_READ, ADDR_ID), words);
    if (check_response(header(OP_READ, ADDR_ID), words) != 0 || words[1] != ID_VALUE) begin
      fail("first of three queued reads answered wrongly");
    end
    mgmt_receive(header(OP_READ, ADDR_THRESHOLDS), words);
    if (check_response(header(OP_READ, ADDR_THRESHOLDS), words) != 0 || words[1] != 32'h1808) begin
      fail("second of three queued reads answered wrongly");
    end
    mgmt_receive(header(OP_READ, 'h44), words);
    void'(check_response(header(OP_READ, 'h44), words));
  endtask

  // ==========================================================================
  // Clear in the cycle of an increment
  // ==========================================================================

  // With every rx clock at exactly 2.56 ns, 25 rx cycles take 64 core cycles.
  // Trials that start on a 64-cycle grid then meet the same clock phases, and
  // the same error lands its increment in the same cycle of each trial.
  localparam int TRIAL_GRID   = 64;
  localparam int TRIAL_GAP    = 8;
  localparam int ACCESS_FIRST = 2;
  localparam int ACCESS_LAST  = 96;

  // From a start on the grid, two invalid headers on the lane, TRIAL_GAP
  // columns apart, and a read or a clearing write of its ERROR_COUNT whose
  // last word is taken the given number of cycles after the start. Returns
  // the value read (0 for a write) and the count once both errors are in.
  task automatic timed_access(input int lane, input int offset, input bit write,
                              output int read_value, output int after);
    int        logical;
    int        address;
    int        first;
    int        injected;
    longint    start;
    bit [31:0] request;
    bit [31:0] words [$];

    logical = logical_of[lane];
    address = ADDR_ERROR_COUNT + 4 * lane;

    // grid start with no marker among the error columns
    do begin
      @(posedge core_clk);
      while (core_cycles % TRIAL_GRID != 0) begin
        @(posedge core_clk);
      end
      first = stream.generated;
    end while (stream.next_marker(first) <= first + TRIAL_GAP + 1);
    start = core_cycles;

    // errors
    if (stream.header_pending[logical] != 0 || stream.header_wait[logical] != 0) begin
      fail($sformatf("lane %0d: invalid headers still pending at the start of a trial", lane));
    end
    injected = stream.header_injected[logical];
    stream.header_gap[logical]     = TRIAL_GAP;
    stream.header_pending[logical] = 2;

    // access
    while (core_cycles < start + offset - (write ? 2 : 1)) begin
      @(posedge core_clk);
    end
    request = header(write ? OP_WRITE : OP_READ, address);
    if (write) begin
      mgmt_send('{request, 32'hFFFF_FFFF});
    end else begin
      mgmt_send('{request});
    end
    if (last_word_cycle != start + offset) begin
      fail($sformatf("access to %h: last word taken %0d cycles into the trial, planned at %0d", address,
                     last_word_cycle - start, offset));
    end
    mgmt_receive(request, words);
    if (check_response(request, words) != STATUS_DONE) begin
      fail($sformatf("access to %h answered %h", address, words[0]));
    end
    read_value = 0;
    if (!write) begin
      if (words[1][31:16] != 0) begin
        fail($sformatf("ERROR_COUNT %0d has unused bits set (%h)", lane, words[1]));
      end
      read_value = words[1][15:0];
    end

    // both errors counted
    while (core_cycles < start + ACCESS_LAST + 40) begin
      @(posedge core_clk);
    end
    if (stream.header_injected[logical] != injected + 2) begin
      fail($sformatf("lane %0d: %0d invalid headers injected in a trial, expected 2", lane,
                     stream.header_injected[logical] - injected));
    end
    read_count(address, after);
  endtask

  // A read sees the later error when it returns the count before the trial
  // plus two.
  task automatic timed_read(input int lane, input int offset, inout int count, output bit seen);
    int value;
    int after;
    timed_access(lane, offset, 1'b0, value, after);
    if (value < count || value > count + 2 || after != count + 2) begin
      fail($sformatf("lane %0d: a read %0d cycles into a trial returned %0d and the count then read %0d, from %0d before two errors",
                     lane, offset, value, after, count));
    end
    seen  = (value == count + 2);
    count = after;
  endtask

  // The cycle of the later error's increment cannot be seen at the ports, so
  // reads find it first. A read in that cycle returns the count before the
  // increment and a read one cycle later the count after it, and the decoder
  // performs a read and a write at the same distance from their last word.
  // Clearing writes then land from two cycles before that cycle to two after
  // it. The earlier error makes the count nonzero before each clear, so that
  // a lost clear shows.
  task automatic clear_with_increment(ref int expected [LANES]);
    real saved [QUADS];
    int  lane;
    int  count;
    int  low;
    int  high;
    int  middle;
    int  after;
    int  unused;
    bit  seen;

    lane      = earliest_lane();
    saved     = rx_period;
    rx_period = '{default: rx_nominal};
    read_count(ADDR_ERROR_COUNT + 4 * lane, count);
    if (count != expected[lane]) begin
      fail($sformatf("ERROR_COUNT of lane %0d is %0d before the timed clears, expected %0d", lane, count,
                     expected[lane]));
    end

    // increment cycle by bisection
    low  = ACCESS_FIRST;
    high = ACCESS_LAST;
    timed_read(lane, low, count, seen);
    if (seen) begin
      fail($sformatf("lane %0d: the later error is counted before a read %0d cycles into the trial", lane, low));
    end
    timed_read(lane, high, count, seen);
    if (!seen) begin
      fail($sformatf("lane %0d: the later error is not counted by a read %0d cycles into the trial", lane, high));
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      timed_read(lane, middle, count, seen);
      if (seen) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    note($sformatf("lane %0d: the later error increments ERROR_COUNT in the cycle of an access %0d cycles into the trial",
                   lane, low));

    // A clear before or in that cycle leaves the increment, one after it
    // leaves nothing.
    for (int offset = low - 2; offset <= low + 2; offset++) begin
      timed_access(lane, offset, 1'b1, unused, after);
      if (after != ((offset <= low) ? 1 : 0)) begin
        fail($sformatf("ERROR_COUNT of lane %0d is %0d after a clear %0d cycles from the increment, expected %0d",
                       lane, after, offset - low, (offset <= low) ? 1 : 0));
      end
    end
    count = after;

    // increment still in the same cycle
    timed_read(lane, low, count, seen);
    if (seen) begin
      fail($sformatf("lane %0d: the increment moved to an earlier cycle during the clears", lane));
    end
    timed_read(lane, low + 1, count, seen);
    if (!seen) begin
      fail($sformatf("lane %0d: the increment moved to a later cycle during the clears", lane));
    end
    note($sformatf("lane %0d: clears at -2 to +2 cycles from the increment left 1, 1, 1, 0, 0", lane));

    expected[lane] = count;
    rx_period      = saved;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // line rate, host a few hundred ppm off both ways, drain burst
  task automatic test_workload();
    int  insert_start;
    int  delete_start;
    int  insert_slow;
    int  delete_slow;
    int  insert_end;
    int  delete_end;
    int  realigns;
    int  start;
    int  burst;
    int  zero [LANES];
    real rate;

    configure_line(0, 4, real'($urandom_range(160)) - 80.0, 0);
    bring_up(400.0);
    wait_aligned("bring-up");

    // host faster than the line from the start of output
    wait_cycles(1200);
    read_count(ADDR_INSERT_COUNT, insert_start);
    read_count(ADDR_DELETE_COUNT, delete_start);
    note($sformatf("fast host: %0d insertions, %0d deletions", insert_start, delete_start));
    if (insert_start == 0) begin
      fail("host faster than the line, but INSERT_COUNT is 0");
    end
    if (delete_start != 0) begin
      fail("host faster than the line with fill low, but DELETE_COUNT rose");
    end
    expect_steady("fast host");

    // host stopped, then slower than the line
    set_host(HOST_LOW);
    wait_cycles(70);
    set_host(HOST_CADENCE, -400.0);
    wait_cycles(300);
    read_count(ADDR_INSERT_COUNT, insert_slow);
    read_count(ADDR_DELETE_COUNT, delete_slow);
    if (delete_slow <= delete_start) begin
      fail("host held low with eligible columns at fill HIGH, but DELETE_COUNT did not rise");
    end
    wait_cycles(1500);
    read_count(ADDR_INSERT_COUNT, insert_end);
    note($sformatf("slow host: %0d deletions, then %0d insertions", delete_slow - delete_start,
                   insert_end - insert_slow));
    if (insert_end != insert_slow) begin
      fail("host slower than the line with fill near HIGH, but INSERT_COUNT rose");
    end

    // drain burst over a long packet, idles ahead of it deleted
    idle_traffic();
    start = plan_packet(260, 200);
    wait_delivered(start + 4);
    mixed_traffic();
    set_host(HOST_LOW);
    wait_cycles(200);
    ready_window(64, burst);
    rate = real'(burst) / 64.0;
    $display("FIGURE column_rate %0.4f", rate);
    if (rate < 1.0) begin
      fail($sformatf("column_rate %0.4f below 1.0 in the drain burst", rate));
    end
    set_host(HOST_CADENCE, 400.0);
    wait_cycles(600);

    // counters against the model
    read_count(ADDR_INSERT_COUNT, insert_end);
    read_count(ADDR_DELETE_COUNT, delete_end);
    note($sformatf("registers: %0d insertions, %0d deletions; port: %0d, %0d", insert_end, delete_end,
                   model.inserted, model.deleted));
    if ((insert_end - delete_end) - (model.inserted - model.deleted) > 4 ||
        (model.inserted - model.deleted) - (insert_end - delete_end) > 4) begin
      fail("INSERT_COUNT minus DELETE_COUNT differs from the columns added and removed at the port");
    end
    read_count(ADDR_REALIGN_COUNT, realigns);
    if (realigns != 0) begin
      fail($sformatf("REALIGN_COUNT is %0d in undisturbed traffic", realigns));
    end
    zero_counts(zero);
    expect_error_counts(zero, "workload");
    expect_steady("end of workload");
    expect_realigns("end of workload");
  endtask

  // register map while locking, then host ready in runs broken by holds,
  // random ready, and markers next to insertions and deletions
  task automatic test_stalls();
    int marker;

    configure_line(0, 40, real'($urandom_range(200)) - 100.0, 1);
    stream.marker_pad = 6;
    rx_rst_n   = 4'h0;
    core_rst_n = 1'b0;
    wait (line_ready);
    @(posedge core_clk);
    resets_together();
    out_ready_percent = 70;
    expect_read(ADDR_ID, ID_VALUE);
    register_map_checks();
    set_host(HOST_CADENCE, 300.0);
    wait_aligned("bring-up");

    // runs of passes broken by one to four hold cycles, fill rebuilt between
    for (int round = 0; round < 8; round++) begin
      set_host(HOST_LOW);
      wait_cycles(50 + $urandom_range(20));
      set_host(HOST_BURSTS);
      wait_cycles(100);
    end

    // random ready
    set_host(HOST_RANDOM, 30);
    wait_cycles(200);
    set_host(HOST_RANDOM, 55);
    wait_cycles(200);
    set_host(HOST_RANDOM, 90);
    wait_cycles(200);

    // the first column after the realignment's marker is copied at low fill
    if (model.flag_before_copy == 0) begin
      fail("no marker flag was carried by an inserted copy at low fill");
    end

    // idles up to a marker and a packet after its pad: at fill HIGH the
    // idles behind the marker are deleted and the flag waits for the packet
    marker = stream.next_marker(stream.generated + 100);
    wait_delivered(marker - 260);
    idle_traffic();
    stream.force_packet(marker + stream.marker_pad + 1, 60);
    set_host(HOST_CADENCE, 300.0);
    wait_delivered(marker - 40);
    mixed_traffic();
    set_host(HOST_LOW);
    wait_delivered(marker + 40);
    set_host(HOST_BURSTS);
    wait_cycles(300);
    if (model.flag_after_delete == 0) begin
      fail("no marker flag was carried past a deleted column at high fill");
    end

    set_host(HOST_CADENCE, 300.0);
    register_run_checks();
    out_ready_percent = 100;
    expect_steady("end of stalls");
    expect_realigns("end of stalls");
  endtask

  // over-read, read-to-output latency, long frame under a fast host
  task automatic test_drain();
    int     start;
    int     burst;
    int     waited;
    longint idle_before;

    // the only run whose spacing / 256 is above 4
    spacing = 1280;
    configure_line(0, 4, real'($urandom_range(100)) - 50.0, 2);
    bring_up(300.0);
    wait_aligned("bring-up");

    // latency deep inside a long packet, ready always high
    set_host(HOST_HIGH);
    start = plan_packet(300, 0);
    latency_from    = start + 40;
    latency_to      = start + 290;
    measure_latency = 1'b1;
    wait_delivered(start + 295);
    wait_cycles(60);
    measure_latency = 1'b0;
    $display("FIGURE latency_cycles %0.2f", latency_max);
    if (latency_count < 200) begin
      fail($sformatf("latency measured on %0d columns only", latency_count));
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency from the last block's arrival to the host port is %0.2f cycles, limit %0.1f",
                     latency_max, LATENCY_LIMIT));
    end

    // stall, then drain one column per cycle, at the default thresholds and
    // at LOW 0, HIGH 56
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        expect_write(ADDR_THRESHOLDS, 32'h0000_3800, STATUS_DONE);
      end
      set_host(HOST_CADENCE, 300.0);
      start = plan_packet(250, 150);
      wait_delivered(start + 10);
      set_host(HOST_LOW);
      wait_cycles(130);
      ready_window(40, burst);
      if (burst < 40) begin
        fail($sformatf("drain gave %0d transfers in 40 ready cycles with a full FIFO", burst));
      end
      idle_before = ready_idle;
      waited = 0;
      while (ready_idle == idle_before) begin
        @(posedge core_clk);
        waited++;
        if (waited > 400) begin
          fail("host_col_valid never dropped with the host faster than the line");
        end
      end
      wait_cycles(100);
    end
    expect_write(ADDR_THRESHOLDS, 32'h0000_1808, STATUS_DONE);

    // fast host over short frames
    set_host(HOST_CADENCE, 600.0);
    wait_cycles(500);
    expect_steady("end of drain");
    expect_realigns("end of drain");
  endtask

  // ==========================================================================
  // Deepest fill
  // ==========================================================================

  // Once the host has stopped, O1, the output skid and X1 hold the three
  // columns after the last transfer and the queue its 4 + D places, so the
  // read count stands still. Stopping every rx clock after the same number
  // of edges then fixes each lane's distance exactly and keeps the skew.
  // This holds inside a packet, where no column is deleted, inserted or
  // stripped.
  localparam int HELD_COLUMNS = 3;
  localparam int QUEUE_PLACES = 5;
  localparam int DEEPEST      = 123;

  // rx edges from a block's arrival at the pins to its write, measured
  int write_lag;

  function automatic int leading_lane();
    int lane;
    lane = 0;
    for (int p = 1; p < LANES; p++) begin
      if (lane_done[p] > lane_done[lane]) begin
        lane = p;
      end
    end
    return lane;
  endfunction

  function automatic int slowest_lane();
    int lane;
    lane = 0;
    for (int p = 1; p < LANES; p++) begin
      if (lane_done[p] < lane_done[lane]) begin
        lane = p;
      end
    end
    return lane;
  endfunction

  function automatic int lane_depth(int lane, int read_last);
    return lane_done[lane] - write_lag - read_last;
  endfunction

  // host stopped; returns the last column read
  task automatic stop_host(output int read_last);
    set_host(HOST_LOW);
    wait_cycles(40);
    read_last = model.last_index + HELD_COLUMNS + QUEUE_PLACES;
  endtask

  // every rx clock stops after the given edge
  task automatic stop_line(longint stop_edge);
    rx_stop_at = '{default: stop_edge};
    for (int q = 0; q < QUADS; q++) begin
      while (rx_edges[q] < stop_edge) begin
        @(posedge core_clk);
      end
    end
    wait_cycles(30);
  endtask

  // the leading lane stops depth columns past read_last
  task automatic stop_at_depth(int read_last, int depth, output longint stop_edge);
    int lead;
    lead = leading_lane();
    if (lane_depth(lead, read_last) >= depth) begin
      fail($sformatf("lane %0d already stands at %0d entries before the line stops", lead,
                     lane_depth(lead, read_last)));
    end
    stop_edge = rx_edges[lead / 4] + (depth - lane_depth(lead, read_last));
    stop_line(stop_edge);
    note($sformatf("line stopped with lane %0d at %0d entries, lanes 0 to 3 at %0d, %0d, %0d and %0d", lead,
                   lane_depth(lead, read_last), lane_depth(0, read_last), lane_depth(1, read_last),
                   lane_depth(2, read_last), lane_depth(3, read_last)));
  endtask

  task automatic resume_line();
    rx_paused  = '{default: 1'b0};
    rx_stop_at = '{default: -1};
  endtask

  // host ready until no column has come for 40 cycles
  task automatic drain_paused(output int last);
    longint count;
    int     quiet;
    set_host(HOST_HIGH);
    count = transfers;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      quiet = (transfers == count) ? quiet + 1 : 0;
      count = transfers;
    end
    last = model.last_index;
  endtask

  // Inside a long packet the host stops, and the line stops once the
  // leading lane stands depth columns past the read count.
  task automatic deep_round(int depth, output int read_last, output longint stop_edge);
    int start;
    start = plan_packet(400, 360);
    wait_delivered(start + 30);
    while (model.last_index < start + 4) begin
      @(posedge core_clk);
    end
    stop_host(read_last);
    stop_at_depth(read_last, depth, stop_edge);
  endtask

  // Every column that all lanes wrote is delivered and checked by the model.
  task automatic drain_deep(input string what);
    int last;
    drain_paused(last);
    if (last != lane_done[slowest_lane()] - write_lag) begin
      fail($sformatf("%s: the drain ended at stream column %0d, but every lane had written column %0d", what, last,
                     lane_done[slowest_lane()] - write_lag));
    end
    resume_line();
    set_host(HOST_CADENCE, 200.0);
    wait_cycles(300);
  endtask

  // A drain at a safe depth gives the write lag. The leading lanes, those of
  // quad 0, then stand at 123 entries and every column is drained. Last, one
  // more edge puts them at 124, which raises their overflow flags and no
  // others.
  task automatic deepest_fill(ref int counts [LANES]);
    int        read_last;
    int        last;
    longint    stop_edge;
    bit [15:0] flags;
    bit [31:0] value;

    write_lag = 0;
    deep_round(100, read_last, stop_edge);
    drain_paused(last);
    write_lag = lane_done[slowest_lane()] - last;
    note($sformatf("write lag %0d rx edges from a block's last word to its write", write_lag));
    if (write_lag < 1 || write_lag > 6) begin
      fail($sformatf("write lag of %0d rx edges measured, outside 1 to 6", write_lag));
    end
    resume_line();
    set_host(HOST_CADENCE, 200.0);
    wait_cycles(300);

    deep_round(DEEPEST, read_last, stop_edge);
    expect_read(ADDR_OVERFLOW_FLAGS, 32'h0, 32'hFFFF_FFFF, $sformatf(" at %0d entries", DEEPEST));
    expect_realigns($sformatf("%0d entries", DEEPEST));
    drain_deep($sformatf("%0d entries", DEEPEST));

    deep_round(DEEPEST, read_last, stop_edge);
    expect_realign();
    stop_line(stop_edge + 1);
    flags = '0;
    for (int p = 0; p < LANES; p++) begin
      if (lane_depth(p, read_last) > DEEPEST) begin
        flags[p] = 1'b1;
        counts[p]++;
      end
    end
    read_done(ADDR_STATUS, value);
    if (value[0] != 1'b0) begin
      fail($sformatf("STATUS %h: still running with lanes at %0d entries", value, DEEPEST + 1));
    end
    expect_read(ADDR_OVERFLOW_FLAGS, {16'd0, flags}, 32'hFFFF_FFFF, $sformatf(" at %0d entries", DEEPEST + 1));
    expect_error_counts(counts, $sformatf("after an overflow at %0d entries", DEEPEST + 1));
    resume_line();
    set_host(HOST_CADENCE, 300.0);
    wait_aligned($sformatf("overflow at %0d entries", DEEPEST + 1));
    expect_write(ADDR_OVERFLOW_FLAGS, {16'd0, flags}, STATUS_DONE);
    expect_read(ADDR_OVERFLOW_FLAGS, 32'h0, 32'hFFFF_FFFF, " after clearing the deepest overflow");
  endtask

  // skew 64 over wraps, lossless stop, overflow, recovery, and commanded
  // realignments with write counts near the overflow window
  task automatic test_skew();
    int        start;
    int        earliest;
    int        hits;
    int        counts [LANES];
    int        targets [2];
    int        count;
    int        realigns;
    bit [31:0] flags;
    bit [31:0] lowest;

    configure_line(0, 64, real'($urandom_range(200)) - 100.0, 3);
    lead_in_quad_zero();
    bring_up(200.0);
    wait_aligned("bring-up");
    earliest = earliest_lane();

    // wraps of the write counts with the leading lane ahead
    set_host(HOST_RANDOM, 50);
    wait_cycles(600);
    set_host(HOST_CADENCE, -200.0);
    wait_cycles(600);
    expect_read(ADDR_OVERFLOW_FLAGS, 32'h0, 32'hFFFF_FFFF, " at skew 64");

    // stop at fill HIGH over idles; the packet reaches the head and the
    // host stays stopped 80 of the 92 lossless cycles
    idle_traffic();
    start = plan_packet(300, 200, 160);
    wait_delivered(start - 70);
    set_host(HOST_LOW);
    wait_delivered(start + 24);
    mixed_traffic();
    wait_cycles(80);
    set_host(HOST_CADENCE, 300.0);
    wait_cycles(600);
    expect_read(ADDR_OVERFLOW_FLAGS, 32'h0, 32'hFFFF_FFFF, " after a stop within the lossless time");
    read_count(ADDR_REALIGN_COUNT, realigns);
    if (realigns != 0) begin
      fail("realignment after a stop within the lossless time");
    end

    // a stop past the lossless time overflows
    idle_traffic();
    start = plan_packet(400, 300, 160);
    wait_delivered(start - 70);
    set_host(HOST_LOW);
    wait_delivered(start + 24);
    mixed_traffic();
    expect_realign();
    wait_cycles(250);
    set_host(HOST_CADENCE, 300.0);
    wait_aligned("overflow recovery", 16000);

    read_done(ADDR_OVERFLOW_FLAGS, flags);
    read_error_counts(counts);
    note($sformatf("overflow flags %h", flags));
    if (flags[31:16] != 0) begin
      fail($sformatf("OVERFLOW_FLAGS has unused bits set (%h)", flags));
    end
    hits = 0;
    for (int p = 0; p < LANES; p++) begin
      if (flags[p] && skew[p] > skew[earliest] + 6) begin
        fail($sformatf("overflow flagged on lane %0d, %0d blocks behind the earliest lane",
                       p, skew[p] - skew[earliest]));
      end
      if (counts[p] > 1 || (counts[p] == 1 && !flags[p])) begin
        fail($sformatf("lane %0d: error count %0d with overflow flag %0b after one overflow",
                       p, counts[p], flags[p]));
      end
      hits += counts[p];
    end
    if (hits == 0) begin
      fail("the overflow realigned the port, but no lane counted an overflow event");
    end
    read_count(ADDR_REALIGN_COUNT, realigns);
    if (realigns != 1) begin
      fail($sformatf("REALIGN_COUNT is %0d after one overflow", realigns));
    end

    // write one to clear
    expect_write(ADDR_OVERFLOW_FLAGS, 32'h0, STATUS_DONE);
    expect_read(ADDR_OVERFLOW_FLAGS, flags, 32'hFFFF_FFFF, " after writing zero");
    lowest = flags & (~flags + 1);
    expect_write(ADDR_OVERFLOW_FLAGS, lowest, STATUS_DONE);
    expect_read(ADDR_OVERFLOW_FLAGS, flags & ~lowest, 32'hFFFF_FFFF, " after clearing one flag");
    expect_write(ADDR_OVERFLOW_FLAGS, 32'h0000_FFFF, STATUS_DONE);
    expect_read(ADDR_OVERFLOW_FLAGS, 32'h0, 32'hFFFF_FFFF, " after clearing all flags");

    // commanded realignments as the write counts pass the overflow window
    targets = '{126, 170};
    foreach (targets[round]) begin
      wait_cycles(300);
      do begin
        @(posedge core_clk);
        count = (lane_done[earliest] - model.origin + 1) % 256;
      end while (count != targets[round]);
      expect_realign();
      expect_write(ADDR_CONTROL, 32'h1, STATUS_DONE);
      wait_aligned($sformatf("realignment at write count %0d", targets[round]));
      expect_read(ADDR_OVERFLOW_FLAGS, 32'h0, 32'hFFFF_FFFF, " after a commanded realignment");
    end
    read_count(ADDR_REALIGN_COUNT, realigns);
    if (realigns != 3) begin
      fail($sformatf("REALIGN_COUNT is %0d after an overflow and two commanded realignments", realigns));
    end
    expect_error_counts(counts, "after commanded realignments");

    // deepest fill, drained, then one block into the overflow window
    deepest_fill(counts);
    wait_cycles(200);
    expect_error_counts(counts, "end of skew");
    expect_steady("end of skew");
    expect_realigns("end of skew");
  endtask

  // A spacing change that the leading lanes take after a marker and the
  // lagging lanes before it. Each lane counts from its own last expected
  // position, so at twice the link spacing the two groups expect alternate
  // markers. The marker column has some but not all lanes of class marker
  // and the engine faults. No release completes while the lanes are out of
  // step, because their first writes fall a link period apart. Writing the
  // link spacing again puts every lane on every marker, and output resumes.
  task automatic spacing_out_of_step();
    int        lead;
    int        lag;
    int        marker;
    int        from;
    bit [31:0] value;

    lead   = earliest_lane();
    lag    = latest_lane();
    marker = stream.next_marker(lane_done[lead] + 64);
    if (skew[lag] - skew[lead] < 24) begin
      fail($sformatf("skew of %0d blocks between lanes %0d and %0d, too small to place a marker between them",
                     skew[lag] - skew[lead], lead, lag));
    end

    // taken with the marker halfway between the lanes
    while (lane_done[lag] < marker - (skew[lag] - skew[lead]) / 2 - CHANGE_BLOCKS) begin
      @(posedge core_clk);
    end
    expect_realign();
    from = slowest_done();
    expect_write(ADDR_AM_SPACING, 2 * SPACING, STATUS_DONE);
    stream.move_positions(from, 2 * SPACING);
    note($sformatf("spacing %0d written with lane %0d at stream column %0d and lane %0d at %0d, marker at %0d",
                   2 * SPACING, lead, lane_done[lead], lag, lane_done[lag], marker));

    // out of step for two link periods
    wait_delivered(marker + 2 * SPACING + 64);
    expect_read(ADDR_LANE_LOCK, 32'hFFFF_FFFF, 32'hFFFF_FFFF, " with the lanes out of step");
    read_done(ADDR_STATUS, value);
    if (value[0]) begin
      fail($sformatf("STATUS %h: running with the lanes expecting markers a link period apart", value));
    end
    expect_realigns("lanes out of step");

    // in step again
    from = slowest_done();
    expect_write(ADDR_AM_SPACING, SPACING, STATUS_DONE);
    stream.move_positions(from, SPACING);
    wait_aligned("spacing written back");
    expect_locked("spacing written back");
  endtask

  // BIP errors, invalid headers, clear, reference after an rx reset, a quad
  // held in reset and a quad without a clock, and lanes out of step
  task automatic test_errors();
    int        expected [LANES];
    int        counts [LANES];
    int        outside [$];
    int        quad;
    int        marker;
    int        lane_a;
    int        lane_b;
    int        lane_c;
    int        lane;
    bit [31:0] value;

    configure_line(0, 30, real'($urandom_range(200)) - 100.0, 4);
    bring_up(300.0);
    wait_aligned("bring-up");
    zero_counts(expected);
    expect_error_counts(expected, "before injection");

    spacing_out_of_step();
    expect_error_counts(expected, "after the lanes were out of step");

    // invalid headers on one quad and one other lane, BIP errors at the
    // next marker on two more
    quad = ($urandom_range(1) == 1) ? 3 : 0;
    for (int p = 0; p < LANES; p++) begin
      if (p / 4 != quad) begin
        outside.push_back(p);
      end
    end
    outside.shuffle();
    lane_a = outside[0];
    lane_b = outside[1];
    lane_c = outside[2];
    stream.bip_pending[logical_of[lane_a]]    = 1;
    stream.bip_pending[logical_of[lane_b]]    = 1;
    stream.header_pending[logical_of[lane_c]] = 5;
    stream.header_pending[logical_of[4 * quad + 0]] = 37;
    stream.header_pending[logical_of[4 * quad + 1]] = 21;
    stream.header_pending[logical_of[4 * quad + 2]] = 50;
    stream.header_pending[logical_of[4 * quad + 3]] = 6;
    marker = stream.next_marker(stream.generated);
    while (headers_pending()) begin
      wait_delivered(stream.generated + 10);
    end
    wait_cycles(200);
    read_error_counts(counts);
    for (int i = 0; i < 4; i++) begin
      lane = 4 * quad + i;
      if (counts[lane] != stream.header_injected[logical_of[lane]]) begin
        fail($sformatf("ERROR_COUNT of lane %0d is %0d after %0d invalid headers", lane, counts[lane],
                       stream.header_injected[logical_of[lane]]));
      end
    end

    // rx reset of that quad at nonzero running counts adds nothing
    expect_realign();
    rx_reset_pulse(quad);
    @(posedge core_clk);
    expect_state_after_rx_reset(quad, $sformatf("an rx reset of quad %0d alone", quad));
    watch_lock($sformatf("rx reset of quad %0d", quad));
    wait_aligned($sformatf("rx reset of quad %0d", quad), 16000);
    wait_delivered(marker + 10);
    wait_cycles(100);
    for (int p = 0; p < LANES; p++) begin
      expected[p] = stream.bip_injected[logical_of[p]] + stream.header_injected[logical_of[p]];
    end
    expect_error_counts(expected, "after injection and an rx reset");

    // clear one lane by a write
    expect_write(ADDR_ERROR_COUNT + 4 * lane_c, 32'hFFFF_FFFF, STATUS_DONE);
    expected[lane_c] = 0;
    expect_error_counts(expected, "after a clear");

    // counting resumes from the new reference
    lane = 4 * quad + $urandom_range(3);
    stream.header_pending[logical_of[lane]] = 3;
    while (headers_pending()) begin
      wait_delivered(stream.generated + 10);
    end
    wait_cycles(200);
    expected[lane] += 3;
    expect_error_counts(expected, "after errors following the rx reset");

    // clear in the cycle of an increment
    clear_with_increment(expected);
    expect_error_counts(expected, "after clears in the cycle of an increment");

    // quad 2 held in reset, then quad 1's clock stopped
    expect_realign();
    rx_rst_n[2] = 1'b0;
    wait_cycles(100);
    rx_running[1] = 1'b0;
    wait_cycles(50);
    read_done(ADDR_STATUS, value);
    if (value[6] != 1'b0 || value[0] != 1'b0) begin
      fail($sformatf("STATUS %h with quad 2 in reset: rx_up of quad 2 and running must be 0", value));
    end
    read_done(ADDR_LANE_LOCK, value);
    if (value[11:8] != 0) begin
      fail($sformatf("LANE_LOCK %h shows block lock on quad 2 while it is in reset", value));
    end
    expect_write(ADDR_AM_SPACING, SPACING, STATUS_DONE);
    expect_write(ADDR_AM_SPACING, SPACING, STATUS_DONE);
    expect_read(ADDR_AM_SPACING, SPACING);
    read_error_counts(counts);
    read_done(ADDR_INSERT_COUNT, value);
    read_done(ADDR_REALIGN_COUNT, value);
    wait_cycles(200);
    read_done(ADDR_STATUS, value);
    if (value[9] == 1'b0 && value[13] == 1'b0) begin
      fail($sformatf("STATUS %h: the channel to quad 1, which has no clock, is neither pending nor busy", value));
    end
    if (value[8] || value[12] || value[11] || value[15]) begin
      fail($sformatf("STATUS %h: channels to the live quads 0 and 3 did not settle", value));
    end
    expect_read(ADDR_ID, ID_VALUE);

    // recovery: quad 1 reset while its clock is stopped, then both released
    rx_rst_n[1] = 1'b0;
    wait_cycles(20);
    rx_running[1] = 1'b1;
    #(rx_period[1] * RX_RESET_CYCLES + 0.01);
    rx_rst_n[1] = 1'b1;
    rx_rst_n[2] = 1'b1;
    @(posedge core_clk);
    read_done(ADDR_STATUS, value);
    wait_channels_idle(4'hF, 600);
    wait_aligned("quads 1 and 2 back", 16000);
    expect_error_counts(expected, "after quads 1 and 2 return");
    expect_steady("end of errors");
    expect_realigns("end of errors");
  endtask

  // core reset alone, reload of the quads, rx reset after it, and resets at
  // their minimum length across configuration transfers and together
  task automatic test_resets();
    bit [31:0] value;
    int        zero [LANES];
    int        counts [LANES];

    configure_line(0, 50, real'($urandom_range(200)) - 100.0, 5);
    bring_up(300.0);
    wait_aligned("bring-up");
    zero_counts(zero);

    // core reset alone: LANE_LOCK is the first access, the engine holds
    // until the quads have taken the register file's reset values again,
    // and every partition then reads its reset state
    wait_phase(300);
    expect_realign();
    core_reset_pulse();
    set_host(HOST_HIGH);
    expect_lock_alike_after_core_reset("a core reset alone");
    expect_status_after_core_reset("a core reset alone");
    wait_channels_idle(4'hF, 400, 1'b1);
    expect_state_after_core_reset("a core reset alone", 1'b0, zero);
    set_host(HOST_CADENCE, 300.0);

    // spacing written twice, channels settle, output restarts
    expect_write(ADDR_AM_SPACING, SPACING, STATUS_DONE);
    expect_write(ADDR_AM_SPACING, SPACING, STATUS_DONE);
    wait_channels_idle(4'hF);
    wait_aligned("core reset alone", 20000);
    expect_steady("after a core reset");

    // rx reset of one quad: it must relock at the reloaded spacing
    expect_realign();
    rx_reset_pulse(3);
    @(posedge core_clk);
    expect_state_after_rx_reset(3, "an rx reset of quad 3 alone");
    watch_lock("rx reset of quad 3");
    wait_aligned("rx reset of quad 3 after a core reset", 12000);

    // core resets alone at two more write-count phases, spacing written in
    // the first cycle after each
    wait_phase(600);
    expect_realign();
    core_reset_pulse();
    first_access_spacing();
    expect_status_after_core_reset("the second core reset alone");
    expect_state_after_core_reset("the second core reset alone", 1'b1, zero);
    set_host(HOST_CADENCE, 300.0);
    wait_aligned("second core reset alone", 12000);
    expect_locked("after the second core reset");
    wait_phase(900);
    expect_realign();
    core_reset_pulse();
    first_access_spacing();
    expect_status_after_core_reset("the third core reset alone");
    expect_state_after_core_reset("the third core reset alone", 1'b1, zero);
    set_host(HOST_CADENCE, 300.0);
    wait_aligned("third core reset alone", 12000);
    expect_error_counts(zero, "after core resets");

    // rx reset in each cycle of a spacing transfer
    expect_realign();
    for (int k = 0; k < 14; k++) begin
      expect_write(ADDR_AM_SPACING, SPACING, STATUS_DONE);
      wait_cycles(k);
      rx_reset_pulse(k % QUADS);
      @(posedge core_clk);
      expect_state_after_rx_reset(k % QUADS, $sformatf("an rx reset of quad %0d in cycle %0d of a transfer", k % QUADS, k));
      wait_cycles(40);
    end

    // core reset in each cycle of a spacing transfer
    for (int k = 0; k < 14; k++) begin
      set_host(HOST_CADENCE, 300.0);
      wait_cycles(k);
      core_reset_pulse();
      first_access_spacing();
      expect_status_after_core_reset($sformatf("a core reset in cycle %0d of a transfer", k));
    end

    // all resets together from mid-traffic states
    for (int round = 0; round < 3; round++) begin
      wait_cycles($urandom_range(300, 20));
      resets_together();
      first_access_spacing();
    end

    // every quad must hold the register file's spacing
    set_host(HOST_CADENCE, 300.0);
    wait_channels_idle(4'hF, 600);
    wait_aligned("after the reset sweep", 16000);
    wait_cycles(500);
    expect_error_counts(zero, "after the reset sweep");
    expect_steady("end of resets");
    expect_realigns("end of resets");

    // A core reset alone keeps the lanes' running error counts, so after it
    // every ERROR_COUNT reads 0 and stays there while no new error arrives.
    for (int j = 0; j < LANES; j++) begin
      stream.header_pending[j] = 1 + $urandom_range(2);
    end
    while (headers_pending()) begin
      wait_delivered(stream.generated + 10);
    end
    wait_cycles(100);
    for (int p = 0; p < LANES; p++) begin
      counts[p] = stream.header_injected[logical_of[p]];
    end
    expect_error_counts(counts, "before a core reset alone at nonzero running counts");
    core_reset_pulse();
    expect_lock_alike_after_core_reset("a core reset alone at nonzero running counts");
    first_access_spacing();
    expect_status_after_core_reset("a core reset alone at nonzero running counts");
    expect_state_after_core_reset("a core reset alone at nonzero running counts", 1'b1, zero);
    wait_cycles(200);
    expect_error_counts(zero, "200 cycles after a core reset alone at nonzero running counts");

    // Block lock is lost on every lane early in a marker period, and both
    // reads fall before the second marker, which is the first that can lock
    // a lane again. The lane map keeps its numbers through the loss, and a
    // core reset then clears them.
    wait_phase(40);
    for (int j = 0; j < LANES; j++) begin
      stream.header_gap[j]     = 0;
      stream.header_pending[j] = 31;
    end
    expect_realign();
    while (headers_pending()) begin
      wait_delivered(stream.generated + 10);
    end
    wait_delivered(stream.generated + 4);
    expect_read(ADDR_LANE_LOCK, 32'h0, 32'hFFFF_0000, " after block lock was lost on every lane");
    expect_lane_map('0, '1, " after block lock was lost on every lane");
    core_reset_pulse();
    first_access_spacing();
    expect_read(ADDR_LANE_LOCK, 32'h0, 32'hFFFF_0000, " after a core reset with no marker lock");
    expect_lane_map('1, '1, " after a core reset with no marker lock");
  endtask


  // ==========================================================================
  // Lane sets, servo at rest and marker faults
  // ==========================================================================

  // all quads in rx reset together; the lanes move to another lane set
  // while the rx registers are held
  task automatic relock_lanes(int k);
    real longest;
    expect_realign();
    longest = 0.0;
    for (int q = 0; q < QUADS; q++) begin
      rx_rst_n[q] = 1'b0;
      if (rx_period[q] > longest) begin
        longest = rx_period[q];
      end
    end
    #(longest * 8);
    choose_lanes(k);
    note($sformatf("lane set %0d", k));
    report_lanes();
    #(longest * (RX_RESET_CYCLES - 8) + 0.01);
    rx_rst_n = 4'hF;
    watch_lock($sformatf("lane set %0d", k));
    wait_aligned($sformatf("lane set %0d", k));
    expect_lane_map();
  endtask

  // Error events of a hunt on an idle link. Lanes in hunted count at most
  // HUNT_ERRORS more, the others none. The counts read become the expected
  // ones.
  task automatic hunt_errors(input bit [15:0] hunted, ref int expected [LANES], input string what);
    int counts [LANES];
    int most;
    read_error_counts(counts);
    most = 0;
    for (int p = 0; p < LANES; p++) begin
      if (counts[p] < expected[p] || counts[p] > expected[p] + (hunted[p] ? HUNT_ERRORS : 0)) begin
        fail($sformatf("%s: ERROR_COUNT of physical lane %0d went from %0d to %0d, expected at most %0d more",
                       what, p, expected[p], counts[p], hunted[p] ? HUNT_ERRORS : 0));
      end
      if (counts[p] - expected[p] > most) begin
        most = counts[p] - expected[p];
      end
    end
    note($sformatf("%s: at most %0d error events on one lane during the hunt", what, most));
    expected = counts;
  endtask

  // The link carries idles and markers only, and one quad is held in rx
  // reset for its minimum length while its lanes move to new bit offsets:
  // one 64 or 65 bits off, which meets all three false offsets on its way,
  // one 60 to 63 bits off, which meets two, and two from 1 to 59 bits off,
  // which meet one. Mixed traffic then checks the column order again.
  task automatic idle_rx_reset(input int quad, ref int expected [LANES]);
    int    offsets [$];
    string what;

    what = $sformatf("idle link, rx reset of quad %0d", quad);
    idle_traffic();
    wait_delivered(stream.generated + stream.packet_max + 4);

    // reset, with the new offsets set while it is held
    offsets = '{64 + $urandom_range(1), $urandom_range(63, 60), $urandom_range(59, 1), $urandom_range(59, 1)};
    offsets.shuffle();
    expect_realign();
    rx_rst_n[quad] = 1'b0;
    #(rx_period[quad] * 8);
    for (int i = 0; i < 4; i++) begin
      offset[4 * quad + i] = offsets[i];
    end
    note($sformatf("%s: bit offsets %0d, %0d, %0d and %0d", what, offsets[0], offsets[1], offsets[2], offsets[3]));
    #(rx_period[quad] * (RX_RESET_CYCLES - 8) + 0.01);
    rx_rst_n[quad] = 1'b1;
    watch_hunt(what, 4'b0001 << quad);

    mixed_traffic();
    wait_aligned(what);
    expect_lane_map();
    hunt_errors(16'hF << (4 * quad), expected, what);
  endtask

  // Eligibility is decided over all sixteen lanes. Columns that miss it in
  // one lane go through at fill HIGH, where the idles around them are
  // deleted, and at fill LOW, where the idles are copied.
  task automatic near_columns();
    int first;
    near_traffic();
    first = stream.near_next;
    set_host(HOST_RANDOM, 30);
    while (stream.near_next < first + 2 * LANES) begin
      wait_cycles(20);
    end
    wait_cycles(150);
    set_host(HOST_HIGH);
    first = stream.near_next;
    while (stream.near_next < first + 2 * LANES) begin
      wait_cycles(20);
    end
    wait_cycles(150);
    mixed_traffic();
    set_host(HOST_CADENCE, 300.0);
    note($sformatf("near-eligible columns: %0d insertions, %0d deletions at the port", model.inserted,
                   model.deleted));
  endtask

  // With every rx clock paused the written count stands still and fill is
  // exact. Deletions then stop at HIGH - 1, and a drain passes columns until
  // fill is LOW and then repeats the head. The lagging quad pauses first, so
  // that its avail is the smallest.
  task automatic servo_at_rest(int lagging, int low, int high, int lowered_high, int lowered_low);
    int start;
    int target;
    int deletions_start;
    int deletions_end;
    bit waiting;

    expect_write(ADDR_THRESHOLDS, {16'd0, 8'(high), 8'(low)}, STATUS_DONE);
    start = stream.next_marker(stream.generated + 40) + 4;
    stream.force_ordered(start, 200);
    wait_delivered(start + 60);
    set_host(HOST_LOW);
    wait_delivered(start + 140);

    rx_paused[lagging] = 1'b1;
    wait_cycles(4);
    target  = quad_done(lagging) + 3;
    waiting = 1'b1;
    while (waiting) begin
      @(posedge core_clk);
      waiting = 1'b0;
      for (int q = 0; q < QUADS; q++) begin
        if (!rx_paused[q] && quad_done(q) >= target) begin
          rx_paused[q] = 1'b1;
        end
        waiting |= !rx_paused[q];
      end
    end
    wait_cycles(60);

    // lower HIGH: exactly the difference is deleted
    read_count(ADDR_DELETE_COUNT, deletions_start);
    expect_write(ADDR_THRESHOLDS, {16'd0, 8'(lowered_high), 8'(low)}, STATUS_DONE);
    wait_cycles(30);
    read_count(ADDR_DELETE_COUNT, deletions_end);
    if (deletions_end - deletions_start != high - lowered_high) begin
      fail($sformatf("line paused at fill HIGH - 1 = %0d, lagging quad %0d: HIGH lowered to %0d deleted %0d columns, expected %0d",
                     high - 1, lagging, lowered_high, deletions_end - deletions_start, high - lowered_high));
    end

    // drain: the three held columns, passes down to fill LOW, then copies
    repeat_armed        = 1'b1;
    repeat_after_change = 1'b0;
    repeat_previous     = 1'b0;
    repeat_changes      = 0;
    repeat_count        = 0;
    set_host(HOST_HIGH);
    wait_cycles(3 * lowered_high + 40);
    if (repeat_armed || repeat_count != lowered_high - low + 4) begin
      fail($sformatf("line paused at fill %0d, lagging quad %0d: the first repeated column was transfer %0d, expected %0d (3 held, %0d passed down to LOW = %0d, then the copy)",
                     lowered_high - 1, lagging, repeat_armed ? -1 : repeat_count, lowered_high - low + 4,
                     lowered_high - 1 - low, low));
    end

    // lower LOW: exactly the difference passes before the copies resume
    repeat_armed        = 1'b1;
    repeat_after_change = 1'b1;
    repeat_previous     = 1'b1;
    repeat_last         = last_transfer;
    repeat_changes      = 0;
    repeat_count        = 0;
    expect_write(ADDR_THRESHOLDS, {16'd0, 8'(lowered_high), 8'(lowered_low)}, STATUS_DONE);
    wait_cycles(40);
    if (repeat_armed || repeat_changes != low - lowered_low) begin
      fail($sformatf("line paused at fill LOW = %0d, lagging quad %0d: LOW lowered to %0d let %0d new columns pass, expected %0d",
                     low, lagging, lowered_low, repeat_changes, low - lowered_low));
    end
    note($sformatf("servo at rest, lagging quad %0d: LOW %0d, HIGH %0d, lowered to %0d and %0d", lagging, low,
                   high, lowered_low, lowered_high));

    // line back, defaults
    repeat_armed = 1'b0;
    set_host(HOST_CADENCE, 300.0);
    rx_paused = '{default: 1'b0};
    expect_write(ADDR_THRESHOLDS, 32'h0000_1808, STATUS_DONE);
    wait_cycles(200);
  endtask

  // one BIP error and one to three invalid headers on every lane
  task automatic errors_on_every_lane(ref int expected [LANES]);
    int marker;
    int extra [LANES];
    for (int j = 0; j < LANES; j++) begin
      extra[j]                 = stream.bip_injected[j] + stream.header_injected[j];
      stream.bip_pending[j]    = 1;
      stream.header_pending[j] = 1 + $urandom_range(2);
      stream.header_gap[j]     = 5;
    end
    marker = stream.next_marker(stream.generated);
    while (headers_pending()) begin
      wait_delivered(stream.generated + 10);
    end
    wait_delivered(marker + 20);
    wait_cycles(60);
    for (int p = 0; p < LANES; p++) begin
      expected[p] += stream.bip_injected[logical_of[p]] + stream.header_injected[logical_of[p]] -
                     extra[logical_of[p]];
    end
    expect_error_counts(expected, "after a BIP error and invalid headers on every lane");
  endtask

  // markers in lock over many spacings with nothing disturbed
  task automatic undisturbed(int markers, input string what);
    wait_delivered(stream.next_marker(slowest_done()) + markers * stream.spacing + 40, markers * 3000 + 4000);
    expect_steady(what);
    expect_realigns(what);
  endtask

  // ==========================================================================
  // Block format and spacing changes
  // ==========================================================================

  function automatic int change_bound();
    return int'(CHANGE_PERIODS * 256 * rx_nominal / core_period);
  endfunction

  // Columns still to be generated before target, markers aside. The stream
  // counts its waits down on traffic columns only.
  function automatic int traffic_wait(int target);
    int count;
    count = 0;
    for (int i = stream.generated; i < target; i++) begin
      if (!stream.is_marker_index(i)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Two marker periods of idles, each with one packet that ends on logical
  // lane 8. The second packet is one column longer, so every lane has an odd
  // number of control blocks in one of the two periods, where its sync bits
  // move BIP3 bits 3 and 4 apart. Then one BIP error on one lane. The first
  // period starts after any packet already begun has ended.
  task automatic bip_sync_bits(ref int expected [LANES], input int lane);
    int first;
    int marker;

    // idles and one packet in each of two periods
    idle_traffic();
    stream.forced_split = LANES / 2;
    first = stream.next_marker(stream.generated + stream.packet_max + 8);
    stream.odd_floor = first + 1;
    for (int j = 0; j < LANES; j++) begin
      stream.odd_first[j] = -1;
    end
    for (int k = 0; k < 2; k++) begin
      stream.force_packet(first + k * stream.spacing + 40, 20 + k);
      while (stream.generated < first + k * stream.spacing + 70) begin
        wait_cycles(10);
      end
    end
    while (stream.generated <= first + 2 * stream.spacing) begin
      wait_cycles(10);
    end
    mixed_traffic();
    stream.forced_split = -1;

    // no error on any lane
    wait_delivered(first + 2 * stream.spacing + 20);
    wait_cycles(60);
    for (int p = 0; p < LANES; p++) begin
      if (stream.odd_first[logical_of[p]] < 0 || stream.odd_first[logical_of[p]] > first + 2 * stream.spacing) begin
        fail($sformatf("physical lane %0d: no marker period with an odd number of control blocks after stream column %0d",
                       p, first));
      end
    end
    expect_error_counts(expected, "after marker periods with an odd number of control blocks");
    note($sformatf("no BIP error over markers %0d and %0d, each lane odd in one of the two periods", first + stream.spacing,
                   first + 2 * stream.spacing));

    // one BIP error, counted once
    marker = stream.next_marker(stream.generated);
    stream.bip_pending[logical_of[lane]] = 1;
    wait_delivered(marker + 20);
    wait_cycles(60);
    if (stream.bip_injected[logical_of[lane]] != 1) begin
      fail($sformatf("lane %0d: %0d BIP errors injected, expected 1", lane, stream.bip_injected[logical_of[lane]]));
    end
    expected[lane]++;
    expect_error_counts(expected, $sformatf("after one BIP error on lane %0d", lane));
    expect_locked("after the BIP checks");
  endtask

  // A frame ending (type 8'hFF) whose data bytes meet the complement rule
  // halfway between markers on one lane. It is class other, so it must reach
  // the host as data in its own column, with no marker flag and no
  // realignment.
  task automatic frame_ending(input int lane);
    int target;

    target = stream.next_marker(stream.generated + 4) + stream.spacing / 2;
    stream.ending_wait[logical_of[lane]] = traffic_wait(target);
    expect_passed(target, $sformatf("the frame ending at stream column %0d of lane %0d", target, lane));
    if (stream.block(target, logical_of[lane]) != ending_block()) begin
      fail($sformatf("the frame ending was not placed at stream column %0d of lane %0d", target, lane));
    end
    note($sformatf("frame ending at stream column %0d of lane %0d passed as data", target, lane));
    expect_locked($sformatf("after a frame ending on lane %0d", lane));
  endtask

  // The stream column, not yet output, reaches the host in a transfer of its
  // own, and output goes on past it.
  task automatic expect_passed(input int target, input string what);
    int waited;
    watch_index = target;
    watch_seen  = 1'b0;
    watch_what  = what;
    waited      = 0;
    while (model.last_index < target + 16) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: output stopped before stream column %0d", what, target + 16));
      end
    end
    if (!watch_seen) begin
      fail($sformatf("%s: stream column %0d never reached the host", what, target));
    end
    watch_index = -1;
  endtask

  // A marker of the lane's own number between markers, with every
  // complement rule and a wrong BIP3. It is class other, so it passes as
  // data, with no error and no realignment. First on one lane, then on every
  // lane in one column, then on half of the lanes in one column and on the
  // other half three columns later.
  task automatic look_alike_markers(input int lane);
    int target;
    int logical;

    target  = stream.next_marker(stream.generated + 4) + stream.spacing / 2;
    logical = logical_of[lane];
    stream.spurious_rule[logical] = 0;
    stream.spurious_wait[logical] = traffic_wait(target);
    expect_passed(target, $sformatf("the marker-shaped block at stream column %0d of lane %0d", target, lane));
    if (!is_marker_block(stream.block(target, logical))) begin
      fail($sformatf("no marker-shaped block was placed at stream column %0d of lane %0d", target, lane));
    end
    expect_locked($sformatf("after a marker-shaped block on lane %0d", lane));

    target = stream.next_marker(stream.generated + 4) + stream.spacing / 2;
    for (int j = 0; j < LANES; j++) begin
      stream.spurious_rule[j] = 0;
      stream.spurious_wait[j] = traffic_wait(target);
    end
    expect_passed(target, $sformatf("the column of marker-shaped blocks at stream column %0d", target));
    for (int j = 0; j < LANES; j++) begin
      if (!is_marker_block(stream.block(target, j))) begin
        fail($sformatf("no marker-shaped block was placed at stream column %0d of logical lane %0d", target, j));
      end
    end
    expect_locked("after a column of marker-shaped blocks");

    target = stream.next_marker(stream.generated + 4) + stream.spacing / 2;
    for (int j = 0; j < LANES; j++) begin
      stream.spurious_rule[j] = 0;
      stream.spurious_wait[j] = traffic_wait(target + ((j < LANES / 2) ? 0 : 3));
    end
    // The model lets no column of class other go unseen, so output past
    // target + 3 has passed both.
    expect_passed(target + 3, $sformatf("the marker-shaped blocks on eight lanes at stream column %0d", target + 3));
    expect_locked("after marker-shaped blocks on every lane");
  endtask

  // One bit of one lane's marker flipped at each of six markers in a row: in
  // M0, M2, BIP3, the complement of M1, the complement of BIP3, and one more
  // bit anywhere in B[65:2]. The marker is a miss, its column is still
  // stripped with the flag on the next column, and the lane keeps marker
  // lock. The next marker's BIP3 covers the errored block, so the lane counts
  // one error there.
  task automatic errored_markers(ref int expected [LANES], input int lanes [$]);
    int bits [$];
    int first;
    int logical;

    bits  = '{6, 20, 30, 45, 64, 2 + $urandom_range(63)};
    first = stream.next_marker(stream.generated + 4);
    for (int i = 0; i < bits.size(); i++) begin
      logical = logical_of[lanes[i]];
      stream.error_column[logical] = first + i * stream.spacing;
      stream.error_bit[logical]    = bits[i];
    end

    // Each check ends well before the next marker, so it sees the error of
    // the marker before the last only.
    for (int i = 0; i <= bits.size(); i++) begin
      wait_delivered(first + i * stream.spacing + 20);
      wait_cycles(60);
      if (i > 0) begin
        expected[lanes[i - 1]]++;
      end
      if (i < bits.size()) begin
        logical = logical_of[lanes[i]];
        if (stream.error_injected[logical] != 1 || is_marker_block(stream.block(first + i * stream.spacing, logical))) begin
          fail($sformatf("bit %0d of the marker at stream column %0d of lane %0d was not flipped", bits[i],
                         first + i * stream.spacing, lanes[i]));
        end
        note($sformatf("marker at stream column %0d: bit %0d flipped on lane %0d", first + i * stream.spacing, bits[i],
                       lanes[i]));
      end
      expect_error_counts(expected, $sformatf("after the marker at stream column %0d", first + i * stream.spacing));
      expect_locked($sformatf("after the marker at stream column %0d", first + i * stream.spacing));
    end
  endtask

  // Marker lock lost at the true offset and searched for again, on every
  // lane at once. One bit of M0 to M2 is flipped in each lane's markers at a
  // run of positions. That breaks the complement rule, so no lane takes the
  // block as a marker, and the sync header stays valid. The fourth miss
  // drops marker lock, and the search limit counts positions from there.
  // With six misses the first good marker is the third position since the
  // loss and the fourth confirms it, so every lane must gain marker lock
  // there and never drop block lock. With seven the fourth position confirms
  // nothing, so every lane must drop block lock there, slip and hunt again.
  // No miss, candidate or confirmation is BIP-checked and mixed traffic
  // shows no false offset, so no lane counts an error.
  task automatic missed_markers(input int misses, input int first, ref int expected [LANES]);
    int        loss;
    int        position;
    int        issued [LANES];
    int        returned [LANES];
    int        injected [LANES];
    bit        pending;
    bit [31:0] value;
    string     what;

    what     = $sformatf("%0d missed markers on every lane from stream column %0d", misses, first);
    loss     = first + 3 * stream.spacing;
    position = loss + 4 * stream.spacing;
    for (int j = 0; j < LANES; j++) begin
      injected[j]             = stream.error_injected[j];
      stream.error_column[j]  = first;
      stream.error_bit[j]     = 2 + $urandom_range(23);
      stream.error_repeat[j]  = misses - 1;
    end
    expect_realign();
    note($sformatf("%s: marker lock lost at %0d, fourth position since at %0d", what, loss, position));

    // lock watched on every lane through the loss and the search
    do begin
      foreach (issued[p]) begin
        issued[p] = lane_done[p];
      end
      read_done(ADDR_LANE_LOCK, value);
      foreach (returned[p]) begin
        returned[p] = lane_done[p];
      end
      pending = 0;
      for (int p = 0; p < LANES; p++) begin
        if (returned[p] < loss && !value[16 + p]) begin
          fail($sformatf("%s: lane %0d lost marker lock at stream column %0d, before the fourth miss", what, p,
                         returned[p]));
        end
        if (issued[p] > loss + LOCK_MARGIN && returned[p] < position && value[16 + p]) begin
          fail($sformatf("%s: lane %0d has marker lock at stream column %0d, between the fourth miss and the fourth position since",
                         what, p, returned[p]));
        end
        if (!value[p] && (misses < 7 || returned[p] < position)) begin
          fail($sformatf("%s: lane %0d lost block lock at stream column %0d, %0d blocks after the fourth miss", what, p,
                         returned[p], returned[p] - loss));
        end
        if (misses < 7 && issued[p] > position + LOCK_MARGIN && !value[16 + p]) begin
          fail($sformatf("%s: lane %0d has no marker lock %0d blocks after the fourth position since the loss, which confirms the candidate",
                         what, p, issued[p] - position));
        end
        if (misses >= 7 && issued[p] > position + LOCK_MARGIN && value[p]) begin
          fail($sformatf("%s: lane %0d kept block lock %0d blocks after the fourth position since the loss, which confirms nothing",
                         what, p, issued[p] - position));
        end
        if (issued[p] <= position + LOCK_MARGIN) begin
          pending = 1;
        end
      end
      wait_cycles(4);
    end while (pending);

    // back in lock and running, with no error counted
    if (misses >= 7) begin
      watch_lock(what);
    end
    wait_aligned(what);
    wait_delivered(stream.next_marker(slowest_done()) + 2 * stream.spacing + 20);
    wait_cycles(60);
    for (int j = 0; j < LANES; j++) begin
      if (stream.error_injected[j] - injected[j] != misses || stream.error_repeat[j] != 0 ||
          stream.error_column[j] != first + (misses - 1) * stream.spacing) begin
        fail($sformatf("%s: the errored markers of logical lane %0d were not placed", what, j));
      end
    end
    expect_locked(what);
    expect_error_counts(expected, $sformatf("after %s", what));
  endtask

  // An rx reset of one quad, released 150 blocks before a marker M. Its
  // lanes take block lock before M and before their first position, which
  // lies one spacing after the end of the reset, so M is their candidate and
  // positions are counted from it. The next two markers are errored: on two
  // lanes one bit of each is flipped, on the other two the first is a marker
  // of another lane, which becomes the candidate, and the second has a bit
  // flipped. The marker after them is a new candidate on every lane, and the
  // one after that confirms it at the fourth position since block lock.
  // That position must not end the search, and no lane may lose block lock.
  task automatic errored_markers_in_search(input int quad);
    int        marker;
    int        confirm;
    int        issued [LANES];
    int        injected [4];
    longint    start_edge;
    bit [3:0]  held;
    bit [31:0] value;
    bit        waiting;
    block_t    swapped;
    string     what;

    what    = $sformatf("errored markers in the search of quad %0d", quad);
    marker  = stream.next_marker(stream.generated + 400);
    confirm = marker + 4 * stream.spacing;
    for (int i = 0; i < 4; i++) begin
      injected[i] = stream.error_injected[logical_of[4 * quad + i]];
      stream.error_bit[logical_of[4 * quad + i]] = 2 + $urandom_range(63);
    end
    for (int i = 0; i < 2; i++) begin
      stream.error_column[logical_of[4 * quad + i]] = marker + stream.spacing;
    end

    // Lane p carries stream column e + 64 - skew[p] at rx edge e. Bit
    // offsets up to 20 give block lock within 110 blocks of the release.
    start_edge = marker - 150 - 64 - RX_RESET_CYCLES;
    while (rx_edges[quad] < start_edge) begin
      @(posedge core_clk);
    end
    expect_realign();
    rx_rst_n[quad] = 1'b0;
    #(rx_period[quad] * 8);
    for (int i = 0; i < 4; i++) begin
      offset[4 * quad + i] = $urandom_range(20);
    end
    #(rx_period[quad] * (RX_RESET_CYCLES - 8) + 0.01);
    rx_rst_n[quad] = 1'b1;
    note($sformatf("%s: released at rx edge %0d, candidate at stream column %0d, confirmation at %0d", what,
                   rx_edges[quad], marker, confirm));

    // Errors are placed once the marker before them is generated. Block lock
    // is kept once seen, and marker lock comes no earlier than the
    // confirmation.
    held = '0;
    do begin
      if (stream.generated > marker && stream.generated < marker + stream.spacing) begin
        stream.marker_swap[logical_of[4 * quad + 2]] = 1;
        stream.marker_swap[logical_of[4 * quad + 3]] = 1;
      end
      if (stream.generated > marker + stream.spacing && stream.generated < marker + 2 * stream.spacing) begin
        for (int i = 0; i < 4; i++) begin
          stream.error_column[logical_of[4 * quad + i]] = marker + 2 * stream.spacing;
        end
      end
      foreach (issued[p]) begin
        issued[p] = lane_done[p];
      end
      read_done(ADDR_LANE_LOCK, value);
      waiting = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (value[4 * quad + i]) begin
          held[i] = 1'b1;
        end else if (held[i]) begin
          fail($sformatf("%s: lane %0d lost block lock at stream column %0d", what, 4 * quad + i, issued[4 * quad + i]));
        end
        if (value[16 + 4 * quad + i] && issued[4 * quad + i] < confirm) begin
          fail($sformatf("%s: lane %0d gained marker lock before stream column %0d, which is the first marker that can confirm it",
                         what, 4 * quad + i, confirm));
        end
        if (issued[4 * quad + i] < confirm + LOCK_MARGIN) begin
          waiting = 1'b1;
        end
      end
      wait_cycles(8);
    end while (waiting);
    if (value[16 + 4 * quad +: 4] != 4'hF) begin
      fail($sformatf("%s: LANE_LOCK reads %h %0d blocks after the marker that confirms every lane", what, value,
                     LOCK_MARGIN));
    end

    // the errors were placed
    for (int i = 0; i < 4; i++) begin
      swapped = stream.block(marker + stream.spacing, logical_of[4 * quad + i]);
      if (stream.error_injected[logical_of[4 * quad + i]] - injected[i] != ((i < 2) ? 2 : 1) || (i >= 2) !=
          (is_marker_block(swapped) && swapped[25:2] != marker_bytes(logical_of[4 * quad + i]))) begin
        fail($sformatf("%s: the errored markers were not placed on lane %0d", what, 4 * quad + i));
      end
    end
    wait_aligned(what);
    expect_locked(what);
  endtask

  // Spacing write in lock, 64 blocks past a link marker. Every lane then
  // takes the new spacing between the same two markers, counts from the same
  // last position and stays in step with the others. The model strips the
  // columns at the new positions from there on.
  task automatic write_spacing_in_step(input int value);
    int from;
    wait_phase(64);
    from = slowest_done();
    expect_write(ADDR_AM_SPACING, value, STATUS_DONE);
    stream.move_positions(from, value);
  endtask

  // Spacing raised to 16,384 in lock, held for about 390 blocks after the
  // quads have it, then lowered to 256 again, and a realignment. Every lane
  // has counted past 256 blocks since its last expected marker. The link's
  // markers in between are not at expected positions and pass as data.
  task automatic spacing_lowered_in_lock(input int expected [LANES]);
    // up and down again in lock
    write_spacing_in_step(16384);
    wait_channels_idle(4'hF);
    wait_cycles(1000);
    expect_locked("at spacing 16,384");
    write_spacing_in_step(256);
    wait_channels_idle(4'hF);
    expect_locked("after the spacing fell from 16,384 to 256");

    // realignment within the bound
    expect_realign();
    expect_write(ADDR_CONTROL, 32'h1, STATUS_DONE);
    wait_aligned("realignment after the spacing fell from 16,384 to 256", change_bound());

    // no error at the unchecked marker or the next ones
    wait_delivered(stream.next_marker(slowest_done()) + 2 * stream.spacing + 20);
    wait_cycles(60);
    expect_locked("two markers after the spacing fell from 16,384 to 256");
    expect_error_counts(expected, "after the spacing fell from 16,384 to 256");
  endtask

  // Core reset alone at spacing 256: the register file and every quad go
  // back to 16,384, and 800 cycles after the release the spacing is written
  // to 256 again. The core reset clears every ERROR_COUNT.
  task automatic spacing_lowered_after_core_reset(output int expected [LANES]);
    longint released;

    // Reset, and the quads at 16,384. The engine holds until the spacing is
    // lowered, so the columns at the 16,384 positions are never read.
    core_reset_pulse();
    stream.move_positions(slowest_done(), 16384);
    released = core_cycles;
    set_host(HOST_CADENCE, 300.0);
    wait_channels_idle(4'hF, 400, 1'b1);
    expect_read(ADDR_AM_SPACING, 32'h0000_4000, 32'hFFFF_FFFF, " after a core reset");

    // lowered, output within the bound
    while (core_cycles < released + 800) begin
      @(posedge core_clk);
    end
    stream.move_positions(slowest_done(), 256);
    expect_write(ADDR_AM_SPACING, 256, STATUS_DONE);
    wait_aligned("core reset, then the spacing lowered from 16,384 to 256", change_bound());

    // no error at the unchecked marker or the next ones
    wait_delivered(stream.next_marker(slowest_done()) + 2 * stream.spacing + 20);
    wait_cycles(60);
    zero_counts(expected);
    expect_locked("two markers after a core reset and the spacing lowered");
    expect_error_counts(expected, "after a core reset and the spacing lowered");
  endtask

  // core cycles until the slowest lane reaches a stream column, with margin
  function automatic int cycles_to(int index);
    return int'((index - slowest_done()) * rx_nominal / core_period * 1.01) + 2000;
  endfunction

  // Spacing raised to 32,768 in lock, then lowered to 16,384 once every lane
  // has counted more than 16,384 blocks since its last expected marker. The
  // next check is 32,768 blocks after that marker and is not BIP-checked.
  // The one 16,384 blocks later compares 64 link periods against the BIP3
  // of one, so it counts an error wherever the other 63 periods' parities do
  // not cancel.
  task automatic spacing_lowered_past_count(ref int expected [LANES]);
    int last;
    int first_check;
    int checked;
    int errors;

    // raised between two markers
    wait_phase(40);
    last = slowest_done() - 40;
    expect_write(ADDR_AM_SPACING, 32768, STATUS_DONE);
    stream.move_positions(last + 40, 32768);
    wait_channels_idle(4'hF);
    if (lane_done[leading_lane()] > last + stream.spacing - LOCK_MARGIN) begin
      fail($sformatf("spacing 32,768 taken by stream column %0d, too near the marker at %0d",
                     lane_done[leading_lane()], last + stream.spacing));
    end

    // lowered once every lane has counted past 16,384
    wait_delivered(last + 16384 + LOCK_MARGIN, cycles_to(last + 16384 + LOCK_MARGIN));
    stream.move_positions(slowest_done(), 16384);
    expect_write(ADDR_AM_SPACING, 16384, STATUS_DONE);
    wait_channels_idle(4'hF);
    expect_read(ADDR_AM_SPACING, 16384);
    expect_locked("after the spacing fell from 32,768 to 16,384");
    first_check = last + 2 * 16384;
    checked     = first_check + 16384;

    // Nothing counted up to just before the second check. The reads must
    // end before the leading lane reaches it.
    wait_delivered(checked - stream.spacing, cycles_to(checked - stream.spacing));
    expect_error_counts(expected, "between the first two checks after the spacing fell to 16,384");
    expect_locked("between the first two checks after the spacing fell to 16,384");
    if (lane_done[leading_lane()] >= checked) begin
      fail($sformatf("error counts read as late as stream column %0d, past the check at %0d",
                     lane_done[leading_lane()], checked));
    end

    // second check
    wait_delivered(checked + 20, cycles_to(checked + 20));
    wait_cycles(60);
    errors = 0;
    for (int p = 0; p < LANES; p++) begin
      if (stream.bip_differs(logical_of[p], first_check, checked)) begin
        expected[p]++;
        errors++;
      end
    end
    expect_error_counts(expected, $sformatf("at the check 16,384 blocks after stream column %0d", first_check));
    expect_locked("at the second check at spacing 16,384");
    note($sformatf("spacing 16,384 from past 16,384 blocks: checks at stream columns %0d and %0d, %0d BIP errors",
                   first_check, checked, errors));

    // back to 256, first marker unchecked
    write_spacing_in_step(256);
    wait_channels_idle(4'hF);
    wait_delivered(stream.next_marker(slowest_done()) + 2 * stream.spacing + 20);
    wait_cycles(60);
    expect_locked("two markers after the spacing fell from 16,384 to 256");
    expect_error_counts(expected, "two markers after the spacing fell from 16,384 to 256");
  endtask

  // power-up on an idle link, every lane set in turn, rx resets on an idle
  // link, near-eligible columns, the servo at rest, and error events on all
  // lanes
  task automatic test_lanes();
    int expected [LANES];
    int quads [$];

    spacing = 256;
    configure_line(0, 6, real'($urandom_range(200)) - 100.0, 6);
    idle_traffic();
    bring_up(300.0, 1'b1);
    mixed_traffic();
    wait_aligned("bring-up");
    zero_counts(expected);
    hunt_errors(16'hFFFF, expected, "bring-up on an idle link");

    for (int k = 7; k < LANES; k++) begin
      wait_cycles(100);
      relock_lanes(k);
    end
    expect_error_counts(expected, "after the lane sets");

    quads = '{0, 1, 2, 3};
    quads.shuffle();
    for (int round = 0; round < 3; round++) begin
      idle_rx_reset(quads[round], expected);
    end

    near_columns();
    expect_locked("after near-eligible columns");
    servo_at_rest(0, 8, 24, 20, 5);
    servo_at_rest(1, 4, 30, 27, 2);
    servo_at_rest(2, 12, 36, 30, 10);
    servo_at_rest(3, 6, 18, 15, 1);
    errors_on_every_lane(expected);
    undisturbed(6, "end of lanes");
    expect_error_counts(expected, "end of lanes");
  endtask

  // sync bits in BIP3, a frame ending that meets the complement rule, wrong,
  // errored, spurious and broken markers, errored markers in a search,
  // invalid-header bursts, and the spacing lowered below the lanes' count
  task automatic test_markers();
    int        expected [LANES];
    int        counts [LANES];
    int        marker;
    int        lane;
    int        logical;
    int        target;
    int        lanes [$];
    bit [31:0] value;

    spacing = 256;
    configure_line(0, 8, real'($urandom_range(200)) - 100.0, 11);
    mixed_traffic();
    bring_up(300.0);
    wait_aligned("bring-up");
    zero_counts(expected);
    for (int p = 0; p < LANES; p++) begin
      lanes.push_back(p);
    end
    lanes.shuffle();

    // sync bits in BIP3, and a frame ending that meets the complement rule
    bip_sync_bits(expected, lanes[5]);
    frame_ending(lanes[6]);

    // three markers of other lanes in a row keep marker lock on every lane
    marker = stream.next_marker(stream.generated + 4);
    for (int j = 0; j < LANES; j++) begin
      stream.marker_swap[j] = 3;
    end
    for (int m = 0; m < 4; m++) begin
      wait_delivered(marker + m * stream.spacing + 40);
      expect_locked($sformatf("%0d markers of other lanes", m < 3 ? m + 1 : 3));
    end
    expect_error_counts(expected, "after three wrong markers");

    // markers with one bit in error, in lock
    errored_markers(expected, lanes[7:$]);

    // four in a row on one lane drop its marker lock
    lane    = lanes[0];
    logical = logical_of[lane];
    marker  = stream.next_marker(stream.generated + 4);
    stream.marker_swap[logical] = 4;
    expect_realign();
    wait_delivered(marker + 3 * stream.spacing + 40);
    read_done(ADDR_LANE_LOCK, value);
    if (value != (32'hFFFF_FFFF & ~(32'h1_0000 << lane))) begin
      fail($sformatf("LANE_LOCK %h after four wrong markers on lane %0d: only its marker lock must drop", value, lane));
    end
    watch_lock("four wrong markers");
    wait_aligned("four wrong markers");
    expect_locked("after four wrong markers");

    // and on every lane at once, all lanes hunt again
    marker = stream.next_marker(stream.generated + 4);
    for (int j = 0; j < LANES; j++) begin
      stream.marker_swap[j] = 4;
    end
    expect_realign();
    wait_delivered(marker + 3 * stream.spacing + 40);
    expect_read(ADDR_LANE_LOCK, 32'h0000_FFFF, 32'hFFFF_FFFF, " after four wrong markers on every lane");
    watch_lock("four wrong markers on every lane");
    wait_aligned("four wrong markers on every lane");
    expect_locked("after four wrong markers on every lane");
    expect_error_counts(expected, "after four wrong markers");

    // Marker lock lost and found again on every lane in four rounds. Each
    // round starts 4k + 1 markers after the one before, so that a position
    // count carried through marker lock would meet the rounds at all four
    // of its phases.
    marker = stream.next_marker(stream.generated + 4);
    for (int round = 0; round < 4; round++) begin
      missed_markers(6, marker, expected);
      target = stream.next_marker(stream.generated + 4);
      while (((target - marker) / stream.spacing) % 4 != 1) begin
        target += stream.spacing;
      end
      marker = target;
    end

    // and lost for good at the fourth position since the loss
    missed_markers(7, marker, expected);

    // fifteen invalid headers within 64 blocks keep block lock
    lane    = lanes[1];
    logical = logical_of[lane];
    stream.header_gap[logical]     = 3;
    stream.header_pending[logical] = 15;
    while (headers_pending()) begin
      wait_delivered(stream.generated + 10);
    end
    wait_cycles(100);
    expected[lane] += 15;
    expect_locked("after 15 invalid headers within 64 blocks");
    expect_error_counts(expected, "after 15 invalid headers within 64 blocks");

    // 31 in a row put 16 in one group of 64 and drop block lock, here on
    // every lane at once
    for (int j = 0; j < LANES; j++) begin
      stream.header_gap[j]     = 0;
      stream.header_pending[j] = 31;
    end
    expect_realign();
    while (headers_pending()) begin
      wait_delivered(stream.generated + 10);
    end
    target = stream.generated;
    wait_delivered(target + 4);
    read_done(ADDR_LANE_LOCK, value);
    if (value != 0) begin
      fail($sformatf("LANE_LOCK %h after 31 invalid headers in a row on every lane", value));
    end
    watch_lock("block lock lost");
    wait_aligned("block lock lost");
    read_error_counts(counts);
    for (int p = 0; p < LANES; p++) begin
      if (counts[p] < expected[p] + 16 || counts[p] > expected[p] + 31) begin
        fail($sformatf("lane %0d counted %0d errors for 31 invalid headers that dropped block lock, expected 16 to 31",
                       p, counts[p] - expected[p]));
      end
    end
    expected = counts;
    expect_locked("after block lock was lost");

    // two errored markers in the search of one quad
    errored_markers_in_search($urandom_range(QUADS - 1));
    expect_error_counts(expected, "after errored markers in the search");

    // own markers away from the expected position pass as data
    look_alike_markers(lanes[3]);
    expect_error_counts(expected, "after marker-shaped blocks");

    // one complement rule broken: class other, passed as data, on every lane
    for (int rule = 1; rule <= 4; rule++) begin
      for (int i = 0; i < LANES; i++) begin
        logical = logical_of[lanes[i]];
        stream.spurious_rule[logical] = rule;
        stream.spurious_wait[logical] = 20 + 3 * i;
      end
      wait_delivered(stream.generated + 80);
    end
    wait_cycles(100);
    expect_locked("after blocks that break one complement rule");

    // spacing lowered while the lanes have counted past it
    spacing_lowered_in_lock(expected);
    spacing_lowered_after_core_reset(expected);
    spacing_lowered_past_count(expected);

    undisturbed(6, "end of markers");
    expect_error_counts(expected, "end of markers");
  endtask

  // ==========================================================================
  // Sequence and watchdog
  // ==========================================================================

  initial begin
    rx_rst_n   = 4'h0;
    core_rst_n = 1'b0;
    line_ready = 1'b0;
    #0.1;
    case (test_name)
      "workload": test_workload();
      "stalls":   test_stalls();
      "drain":    test_drain();
      "skew":     test_skew();
      "errors":   test_errors();
      "resets":   test_resets();
      "lanes":    test_lanes();
      "markers":  test_markers();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", core_cycles);
    $display("transfers %0d, insertions %0d, deletions %0d seen at the port", transfers,
             model.inserted, model.deleted);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    int limit;
    #0.1;
    limit = (test_name == "markers") ? MARKERS_WATCHDOG_CYCLES :
            (test_name == "lanes")   ? LANES_WATCHDOG_CYCLES : WATCHDOG_CYCLES;
    #(limit * 1.0 - 0.1);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit));
  end

endmodule
