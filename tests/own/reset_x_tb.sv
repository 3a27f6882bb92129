// ============================================================================
// reset_x_tb.sv  Control outputs defined after minimum-length resets
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD   = 1.0;
  localparam real RX_PERIOD     = 2.56;
  localparam int  RESET_CYCLES  = 16;
  localparam int  AFTER_RELEASE = 400;

  // ==========================================================================
  // Design with idle, defined inputs
  // ==========================================================================

  logic          core_clk;
  logic          core_rst_n;
  logic [3:0]    rx_clk;
  logic [3:0]    rx_rst_n;
  logic [263:0]  rx_data;

  logic [1055:0] host_col_data;
  logic          host_col_valid;
  logic          host_col_am;
  logic          mgmt_in_tready;
  logic [31:0]   mgmt_out_tdata;
  logic          mgmt_out_tvalid;
  logic          mgmt_out_tlast;
  logic [57:0]   scan_out;

  // every lane sends idle control blocks
  assign rx_data = {4{56'd0, 8'h1E, 2'b10}};

  dunlin_ra dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx0_clk         (rx_clk[0]),
    .rx0_rst_n       (rx_rst_n[0]),
    .rx0_data        (rx_data),
    .rx1_clk         (rx_clk[1]),
    .rx1_rst_n       (rx_rst_n[1]),
    .rx1_data        (rx_data),
    .rx2_clk         (rx_clk[2]),
    .rx2_rst_n       (rx_rst_n[2]),
    .rx2_data        (rx_data),
    .rx3_clk         (rx_clk[3]),
    .rx3_rst_n       (rx_rst_n[3]),
    .rx3_data        (rx_data),
    .host_col_data   (host_col_data),
    .host_col_valid  (host_col_valid),
    .host_col_am     (host_col_am),
    .host_col_ready  (1'b1),
    .mgmt_in_tdata   (32'd0),
    .mgmt_in_tvalid  (1'b0),
    .mgmt_in_tlast   (1'b0),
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
  // Clocks and resets
  // ==========================================================================

  bit core_released;

  // Each reset is asserted at time 0 and released on the falling edge after
  // the sixteenth rising edge of its own clock.
  initial begin
    core_clk      = 1'b0;
    core_rst_n    = 1'b0;
    core_released = 1'b0;
    for (int edges = 0; edges < RESET_CYCLES + AFTER_RELEASE; edges++) begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      if (edges == RESET_CYCLES - 1) begin
        core_rst_n    = 1'b1;
        core_released = 1'b1;
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_rx
    initial begin
      rx_clk[q]      = 1'b0;
      rx_rst_n[q] = 1'b0;
      #(0.3 * q + 0.1);
      for (int edges = 0; ; edges++) begin
        #(RX_PERIOD / 2.0);
        rx_clk[q] = 1'b1;
        #(RX_PERIOD / 2.0);
        rx_clk[q] = 1'b0;
        if (edges == RESET_CYCLES - 1) begin
          rx_rst_n[q] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Control signals
  // ==========================================================================

  // The top forces these three low from the assertion of core_rst_n, so they
  // are checked from the start. The rest are checked from the release.
  localparam int SIGNALS = 56;

  string       name    [SIGNALS];
  logic [15:0] value   [SIGNALS];
  bit          forced  [SIGNALS];
  int          unknown [SIGNALS];
  real         first   [SIGNALS];

  function automatic void probe(int index, string signal, logic [15:0] bits, bit from_start = 1'b0);
    name[index]   = signal;
    value[index]  = bits;
    forced[index] = from_start;
  endfunction

  function automatic void sample_quad(int base, int q, logic col_valid, logic [6:0] avail,
                                      logic [3:0] overflow, logic [3:0] block_lock, logic [3:0] am_lock,
                                      logic [3:0] writing, logic rx_up, logic cfg_ack, logic cfg_req,
                                      logic rd_adv, logic align_hold);
    string prefix;
    prefix = $sformatf("u_quad%0d.", q);
    probe(base,      {prefix, "col_valid"},  col_valid);
    probe(base + 1,  {prefix, "avail"},      avail);
    probe(base + 2,  {prefix, "overflow"},   overflow);
    probe(base + 3,  {prefix, "block_lock"}, block_lock);
    probe(base + 4,  {prefix, "am_lock"},    am_lock);
    probe(base + 5,  {prefix, "writing"},    writing);
    probe(base + 6,  {prefix, "rx_up"},      rx_up);
    probe(base + 7,  {prefix, "cfg_ack"},    cfg_ack);
    probe(base + 8,  {prefix, "cfg_req"},    cfg_req);
    probe(base + 9,  {prefix, "rd_adv"},     rd_adv);
    probe(base + 10, {prefix, "align_hold"}, align_hold);
  endfunction

  function automatic void sample();
    probe(0, "host_col_valid",  host_col_valid, 1'b1);
    probe(1, "mgmt_in_tready",  mgmt_in_tready, 1'b1);
    probe(2, "mgmt_out_tvalid", mgmt_out_tvalid, 1'b1);
    probe(3, "host_col_am",     host_col_am);
    probe(4, "mgmt_out_tlast",  mgmt_out_tlast);
    probe(5, "u_engine.running",     dut.u_engine.running);
    probe(6, "u_engine.ev_insert",   dut.u_engine.ev_insert);
    probe(7, "u_engine.ev_delete",   dut.u_engine.ev_delete);
    probe(8, "u_engine.ev_realign",  dut.u_engine.ev_realign);
    probe(9, "u_engine.ev_overflow", dut.u_engine.ev_overflow);
    probe(10, "u_engine.host_col_valid", dut.u_engine.host_col_valid);
    probe(11, "u_engine.cfg_ready",      dut.u_engine.cfg_ready);
    sample_quad(12, 0, dut.u_quad0.col_valid, dut.u_quad0.avail, dut.u_quad0.overflow, dut.u_quad0.block_lock,
                dut.u_quad0.am_lock, dut.u_quad0.writing, dut.u_quad0.rx_up, dut.u_quad0.cfg_ack,
                dut.u_quad0.cfg_req, dut.u_quad0.rd_adv, dut.u_quad0.align_hold);
    sample_quad(23, 1, dut.u_quad1.col_valid, dut.u_quad1.avail, dut.u_quad1.overflow, dut.u_quad1.block_lock,
                dut.u_quad1.am_lock, dut.u_quad1.writing, dut.u_quad1.rx_up, dut.u_quad1.cfg_ack,
                dut.u_quad1.cfg_req, dut.u_quad1.rd_adv, dut.u_quad1.align_hold);
    sample_quad(34, 2, dut.u_quad2.col_valid, dut.u_quad2.avail, dut.u_quad2.overflow, dut.u_quad2.block_lock,
                dut.u_quad2.am_lock, dut.u_quad2.writing, dut.u_quad2.rx_up, dut.u_quad2.cfg_ack,
                dut.u_quad2.cfg_req, dut.u_quad2.rd_adv, dut.u_quad2.align_hold);
    sample_quad(45, 3, dut.u_quad3.col_valid, dut.u_quad3.avail, dut.u_quad3.overflow, dut.u_quad3.block_lock,
                dut.u_quad3.am_lock, dut.u_quad3.writing, dut.u_quad3.rx_up, dut.u_quad3.cfg_ack,
                dut.u_quad3.cfg_req, dut.u_quad3.rd_adv, dut.u_quad3.align_hold);
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int samples;

  initial begin
    samples = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
    end
  end

  // Sampled a quarter period after every rising core edge
  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4.0);
    sample();
    samples++;
    for (int index = 0; index < SIGNALS; index++) begin
      if ((core_released || forced[index]) && $isunknown(value[index])) begin
        if (unknown[index] == 0) begin
          first[index] = $realtime;
        end
        unknown[index]++;
      end
    end
  end

  initial begin
    int failed;
    failed = 0;
    #(CORE_PERIOD * (RESET_CYCLES + AFTER_RELEASE) + 0.1);
    if (samples < RESET_CYCLES + AFTER_RELEASE || name[SIGNALS - 1] == "") begin
      $display("RESET FAIL: %0d samples taken", samples);
      $finish;
    end
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] > 0) begin
        $display("FAIL %s: unknown in %0d samples, first at %0.2f ns", name[index], unknown[index], first[index]);
        failed++;
      end
    end
    $display("checked %0d signals over %0d core cycles, released after %0d", SIGNALS, samples, RESET_CYCLES);
    if (failed == 0) begin
      $display("RESET PASS: no control signal unknown after reset");
    end else begin
      $display("RESET FAIL: %0d of %0d signals unknown after reset", failed, SIGNALS);
    end
    $finish;
  end

endmodule
