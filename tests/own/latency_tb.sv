// ============================================================================
// latency_tb.sv  Core cycles from memory read to the host port
// ============================================================================

`timescale 1ns / 1ps

module latency_tb;

  import ra_model_pkg::*;

  localparam int  QUADS          = 4;
  localparam real CORE_PERIOD    = 1.0;
  localparam real RX_PERIOD      = 2.56;
  localparam int  MARKER_SPACING = 256;
  localparam int  RUN_CYCLES     = 8000;
  localparam int  MIN_COLUMNS    = 1000;
  localparam int  START_TIMEOUT  = 20000;

  localparam int LANE_ORDER [LANES] = '{9, 2, 14, 7, 0, 11, 5, 12, 3, 15, 8, 1, 10, 6, 13, 4};

  // ==========================================================================
  // Options
  // ==========================================================================

  int limit;

  initial begin
    limit = 9;
    void'($value$plusargs("limit=%d", limit));
    void'($urandom(11));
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
  logic [31:0]   mgmt_in_tdata;
  logic          mgmt_in_tvalid;
  logic          mgmt_in_tlast;
  logic          mgmt_in_tready;
  logic [31:0]   mgmt_out_tdata;
  logic          mgmt_out_tvalid;
  logic          mgmt_out_tlast;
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
    .host_col_ready  (1'b1),
    .mgmt_in_tdata   (mgmt_in_tdata),
    .mgmt_in_tvalid  (mgmt_in_tvalid),
    .mgmt_in_tlast   (mgmt_in_tlast),
    .mgmt_in_tready  (mgmt_in_tready),
    .mgmt_out_tdata  (mgmt_out_tdata),
    .mgmt_out_tvalid (mgmt_out_tvalid),
    .mgmt_out_tlast  (mgmt_out_tlast),
    .mgmt_out_tready (1'b1),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (58'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Line
  // ==========================================================================

  column_stream stream;
  int           logical_of [LANES];
  int           skew       [LANES];
  int           offset     [LANES];
  bit           line_ready;

  initial begin
    line_ready = 1'b0;
    stream     = new(300, MARKER_SPACING);
    for (int p = 0; p < LANES; p++) begin
      logical_of[p] = LANE_ORDER[p];
      skew[p]       = $urandom_range(24);
      offset[p]     = $urandom_range(65);
      stream.near_order[p] = logical_of[p];
    end
    line_ready = 1'b1;
  end

  // one word per lane at every rx edge, each lane behind by its skew and
  // rotated by its bit offset
  function automatic bit [263:0] quad_word(int q, int edge_count);
    bit [263:0] word;
    bit [131:0] pair;
    int         p;
    int         index;
    for (int i = 0; i < 4; i++) begin
      p     = 4 * q + i;
      index = edge_count + 64 - skew[p];
      stream.ensure(index);
      pair = {stream.block(index, logical_of[p]), stream.block(index - 1, logical_of[p])};
      word[66 * i +: 66] = pair[66 - offset[p] +: 66];
    end
    return word;
  endfunction

  for (genvar q = 0; q < QUADS; q++) begin : g_rx
    initial begin
      rx_clk[q]  = 1'b0;
      rx_data[q] = '0;
      wait (line_ready);
      #(0.37 * q + 0.2);
      for (int edges = 0; ; edges++) begin
        #(RX_PERIOD / 2.0);
        rx_clk[q] = 1'b1;
        #(RX_PERIOD / 2.0);
        rx_clk[q] = 1'b0;
        rx_data[q] = quad_word(q, edges);
      end
    end
  end

  // ==========================================================================
  // Core clock, resets and the marker spacing
  // ==========================================================================

  longint core_edges;

  initial begin
    core_clk   = 1'b0;
    core_edges = 0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      core_edges++;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  task automatic mgmt_word(input bit [31:0] word, input bit last);
    mgmt_in_tdata  = word;
    mgmt_in_tlast  = last;
    mgmt_in_tvalid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (mgmt_in_tready !== 1'b1);
    @(negedge core_clk);
    mgmt_in_tvalid = 1'b0;
    mgmt_in_tlast  = 1'b0;
  endtask

  initial begin
    core_rst_n     = 1'b0;
    rx_rst_n       = 4'h0;
    mgmt_in_tdata  = '0;
    mgmt_in_tvalid = 1'b0;
    mgmt_in_tlast  = 1'b0;
    repeat (20) @(negedge core_clk);
    rx_rst_n = 4'hF;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    mgmt_word({4'h1, 12'h000, 16'h0008}, 1'b0);
    mgmt_word(MARKER_SPACING, 1'b1);
  end

  // ==========================================================================
  // Memory reads
  // ==========================================================================

  // Read edge of each data payload by physical lane. Payloads seen more than
  // once (idles, sequences, markers) are marked and not measured.
  longint read_edge [bit [67:0]];
  bit     read_enable_before [QUADS];

  function automatic void note_read(int q, logic [255:0] ram_data, longint edge_number);
    bit [67:0] key;
    for (int i = 0; i < 4; i++) begin
      key = {4'(4 * q + i), ram_data[64 * i +: 64]};
      if (read_edge.exists(key)) begin
        read_edge[key] = -1;
      end else begin
        read_edge[key] = edge_number;
      end
    end
  endfunction

  // The read enable seen before an edge is the read at that edge, and the
  // memory data after the edge is the column it read.
  always @(negedge core_clk) begin
    if (read_enable_before[0]) note_read(0, dut.u_quad0.ram_data, core_edges);
    if (read_enable_before[1]) note_read(1, dut.u_quad1.ram_data, core_edges);
    if (read_enable_before[2]) note_read(2, dut.u_quad2.ram_data, core_edges);
    if (read_enable_before[3]) note_read(3, dut.u_quad3.ram_data, core_edges);
    read_enable_before[0] = dut.u_quad0.read_enable;
    read_enable_before[1] = dut.u_quad1.read_enable;
    read_enable_before[2] = dut.u_quad2.read_enable;
    read_enable_before[3] = dut.u_quad3.read_enable;
  end

  // ==========================================================================
  // Output columns
  // ==========================================================================

  longint last_insert;
  int     inserts;
  int     deletes;
  int     physical_of [LANES];
  int     histogram   [64];
  int     measured;
  int     waited;
  int     unmatched;
  int     split;
  int     latency_min;
  int     latency_max;
  int     waited_max;
  bit     measuring;

  initial begin
    last_insert = -1;
    inserts     = 0;
    deletes     = 0;
    measured    = 0;
    waited      = 0;
    unmatched   = 0;
    split       = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    waited_max  = -1;
    measuring   = 1'b0;
    for (int p = 0; p < LANES; p++) begin
      physical_of[LANE_ORDER[p]] = p;
    end
    foreach (histogram[k]) begin
      histogram[k] = 0;
    end
  end

  // The output register loaded at an edge shows its column until the next.
  // A column is measured from the read edge of its data payloads to that
  // edge. Columns with an insert between the two have waited and are left
  // out; so are columns whose payloads were all seen more than once.
  always @(negedge core_clk) begin
    bit [67:0] key;
    longint    first_read;
    longint    latest_read;
    if (dut.u_engine.ev_insert === 1'b1) begin
      last_insert = core_edges;
      inserts += measuring;
    end
    if (dut.u_engine.ev_delete === 1'b1) begin
      deletes += measuring;
    end
    if (measuring && host_col_valid === 1'b1) begin
      first_read  = -1;
      latest_read = -1;
      for (int j = 0; j < LANES; j++) begin
        key = {4'(physical_of[j]), host_col_data[66 * j + 2 +: 64]};
        if (read_edge.exists(key) && read_edge[key] >= 0) begin
          if (first_read < 0 || read_edge[key] < first_read) begin
            first_read = read_edge[key];
          end
          if (read_edge[key] > latest_read) begin
            latest_read = read_edge[key];
          end
        end
      end
      if (first_read < 0) begin
        unmatched++;
      end else if (first_read != latest_read) begin
        split++;
        $display("FAIL split: a column at edge %0d was read at edges %0d to %0d", core_edges, first_read,
                 latest_read);
      end else if (last_insert >= first_read) begin
        waited++;
        if (core_edges - first_read > waited_max) begin
          waited_max = int'(core_edges - first_read);
        end
      end else begin
        measured++;
        histogram[int'(core_edges - first_read) % 64]++;
        if (core_edges - first_read < latency_min) begin
          latency_min = int'(core_edges - first_read);
        end
        if (core_edges - first_read > latency_max) begin
          latency_max = int'(core_edges - first_read);
        end
      end
    end
  end

  // ==========================================================================
  // Run and verdict
  // ==========================================================================

  initial begin
    int waited_cycles;
    int failed;
    failed = 0;
    waited_cycles = 0;
    wait (core_rst_n === 1'b1);
    while (dut.u_engine.running !== 1'b1 || host_col_valid !== 1'b1) begin
      @(posedge core_clk);
      waited_cycles++;
      if (waited_cycles > START_TIMEOUT) begin
        $display("LATENCY FAIL: no output within %0d cycles of the core reset", START_TIMEOUT);
        $finish;
      end
    end
    $display("output from core edge %0d", core_edges);
    measuring = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    measuring = 1'b0;

    $display("LOOKAHEAD %0d, %0d columns measured, %0d of repeated blocks only", dut.u_engine.LOOKAHEAD,
             measured, unmatched);
    $display("%0d inserts and %0d deletes while measured", inserts, deletes);
    $display("%0d columns left out after an insert, up to %0d cycles", waited, waited_max);
    for (int k = 0; k < 64; k++) begin
      if (histogram[k] > 0) begin
        $display("  %2d cycles: %0d columns", k, histogram[k]);
      end
    end
    if (measured < MIN_COLUMNS) begin
      $display("FAIL count: %0d columns measured, at least %0d needed", measured, MIN_COLUMNS);
      failed++;
    end
    if (split > 0) begin
      failed++;
    end
    if (latency_max > limit) begin
      $display("FAIL latency: up to %0d cycles from memory read to the port, limit %0d", latency_max, limit);
      failed++;
    end
    if (failed == 0) begin
      $display("LATENCY PASS: %0d to %0d cycles from memory read to the port, limit %0d", latency_min,
               latency_max, limit);
    end else begin
      $display("LATENCY FAIL: %0d of 3 conditions", failed);
    end
    $finish;
  end

endmodule
