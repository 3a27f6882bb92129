// ============================================================================
// system_check.sv  Block-level properties that decide surviving mutants
// ============================================================================

// The whole block stands here, with the rx lanes, the memories, the engine
// datapath and the management logic cut to free signals by the proof
// script. CHECK selects one property:
//   0  a column enters E1 only when every quad's R1 holds a read
//   1  the engine's first cycle out of reset sees no lock and no writing
// BAD selects a copy of the property that must fail.
module system_check #(
  parameter int CHECK = 0,
  parameter bit BAD   = 1'b0
) (
  input logic          core_clk,
  input logic          reset_request_n,
  input logic [3:0]    rx_clk,
  input logic [3:0]    rx_rst_n,
  input logic [1055:0] rx_data,
  input logic          host_col_ready,
  input logic [31:0]   mgmt_in_tdata,
  input logic          mgmt_in_tvalid,
  input logic          mgmt_in_tlast,
  input logic          mgmt_out_tready
);

  // ==========================================================================
  // Core reset at least 16 cycles long
  // ==========================================================================

  // The pin changes on falling edges, is low from the start, and stays low
  // for 16 cycles once it falls.
  logic       core_rst_n;
  logic [4:0] reset_cycles;

  initial begin
    core_rst_n   = 1'b0;
    reset_cycles = 5'd0;
  end

  always_ff @(negedge core_clk) begin
    if (!core_rst_n && reset_cycles < 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end else begin
      core_rst_n   <= reset_request_n;
      reset_cycles <= 5'd0;
    end
  end

  // ==========================================================================
  // Block
  // ==========================================================================

  logic [57:0] scan_out;

  dunlin_ra dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx0_clk         (rx_clk[0]),
    .rx0_rst_n       (rx_rst_n[0]),
    .rx0_data        (rx_data[263:0]),
    .rx1_clk         (rx_clk[1]),
    .rx1_rst_n       (rx_rst_n[1]),
    .rx1_data        (rx_data[527:264]),
    .rx2_clk         (rx_clk[2]),
    .rx2_rst_n       (rx_rst_n[2]),
    .rx2_data        (rx_data[791:528]),
    .rx3_clk         (rx_clk[3]),
    .rx3_rst_n       (rx_rst_n[3]),
    .rx3_data        (rx_data[1055:792]),
    .host_col_data   (),
    .host_col_valid  (),
    .host_col_am     (),
    .host_col_ready  (host_col_ready),
    .mgmt_in_tdata   (mgmt_in_tdata),
    .mgmt_in_tvalid  (mgmt_in_tvalid),
    .mgmt_in_tlast   (mgmt_in_tlast),
    .mgmt_in_tready  (),
    .mgmt_out_tdata  (),
    .mgmt_out_tvalid (),
    .mgmt_out_tlast  (),
    .mgmt_out_tready (mgmt_out_tready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (58'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Checks after the first reset
  // ==========================================================================

  // Registers start from any value, so the checks begin after eight edges
  // of the first reset, by which the reset has passed the synchronizer, the
  // top's pipeline and every partition's pin register.
  logic       started;
  logic [3:0] first_reset_edges;

  initial begin
    started           = 1'b0;
    first_reset_edges = 4'd0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n && first_reset_edges != 4'd8) begin
      first_reset_edges <= first_reset_edges + 4'd1;
    end
    if (first_reset_edges == 4'd8) begin
      started <= 1'b1;
    end
  end

  // 0: E1 loads on col_expected, and R1 holds a read two edges after ren
  if (CHECK == 0) begin : g_read_check
    logic [3:0] read_enable;
    logic [3:0] read_enable_1;
    logic [3:0] read_enable_2;
    logic [3:0] col_valid;

    assign read_enable = {dut.u_quad3.u_read.read_enable, dut.u_quad2.u_read.read_enable,
                          dut.u_quad1.u_read.read_enable, dut.u_quad0.u_read.read_enable};
    assign col_valid   = {dut.u_quad3.col_valid, dut.u_quad2.col_valid, dut.u_quad1.col_valid,
                          dut.u_quad0.col_valid};

    always_ff @(posedge core_clk) begin
      read_enable_1 <= read_enable;
      read_enable_2 <= read_enable_1;
    end

    always_ff @(posedge core_clk) begin
      if (started) begin
        assert (!dut.u_engine.u_decision.col_expected || col_valid == 4'hF);
        assert ((col_valid & ~(BAD ? read_enable_1 : read_enable_2)) == 4'h0);
      end
    end
  end

  // 1: first cycle with the engine out of reset
  if (CHECK == 1) begin : g_release_check
    logic [1:0] engine_out_cycles;

    always_ff @(posedge core_clk) begin
      if (!dut.u_engine.reset_n) begin
        engine_out_cycles <= 2'd0;
      end else if (engine_out_cycles != 2'd3) begin
        engine_out_cycles <= engine_out_cycles + 2'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (started && dut.u_engine.reset_n && engine_out_cycles == (BAD ? 2'd2 : 2'd0)) begin
        assert (!dut.u_engine.u_align.all_locked && !dut.u_engine.u_align.any_writing);
      end
    end
  end

endmodule
