// ============================================================================
// engine_output.sv  Crossbar register X1, output register and skid
// ============================================================================

module engine_output (
  input  logic          core_clk,
  input  logic          reset_n,
  input  logic          test_mode,

  // from the decision and the crossbar
  input  logic          output_load,
  input  logic          output_am,
  input  logic [1055:0] crossbar_data,
  output logic          output_take,

  // host column
  output logic [1055:0] host_col_data,
  output logic          host_col_valid,
  output logic          host_col_am,
  input  logic          host_col_ready
);

  logic [1055:0] x1_data;
  logic          x1_am;
  logic          x1_valid;
  logic [1055:0] skid_data;
  logic          skid_am;
  logic          skid_full;
  logic          x1_leave;
  logic          o1_load;

  // X1 holds while the output skid is full
  assign x1_leave    = x1_valid & ~skid_full;
  assign output_take = ~x1_valid | ~skid_full;

  engine_lane_register #(
    .LANES      (16),
    .LANE_WIDTH (66)
  ) u_x1 (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .enable    (output_load),
    .data_in   (crossbar_data),
    .data_out  (x1_data)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      x1_valid <= 1'b0;
      x1_am    <= 1'b0;
    end else begin
      x1_valid <= output_load | (x1_valid & skid_full);
      if (output_load) begin
        x1_am <= output_am;
      end
    end
  end

  // The skid copies X1 in every cycle in which it is empty and keeps the copy
  // once full, so its clock gate is enabled by the registered skid_full and
  // host_col_ready reaches only O1 and skid_full.
  engine_lane_register #(
    .LANES      (16),
    .LANE_WIDTH (66)
  ) u_skid (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .enable    (~skid_full),
    .data_in   (x1_data),
    .data_out  (skid_data)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      skid_am <= 1'b0;
    end else if (!skid_full) begin
      skid_am <= x1_am;
    end
  end

  // O1 loads straight from host_col_ready and is not clock gated, because
  // ready arrives too late in the cycle for a gate enable.
  assign o1_load = ~host_col_valid | host_col_ready;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      host_col_valid <= 1'b0;
      host_col_am    <= 1'b0;
      skid_full      <= 1'b0;
    end else begin
      if (o1_load) begin
        host_col_valid <= skid_full | x1_valid;
        host_col_am    <= skid_full ? skid_am : x1_am;
      end
      if (skid_full) begin
        skid_full <= ~host_col_ready;
      end else begin
        skid_full <= x1_leave & host_col_valid & ~host_col_ready;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (o1_load) begin
      host_col_data <= skid_full ? skid_data : x1_data;
    end
  end

endmodule
