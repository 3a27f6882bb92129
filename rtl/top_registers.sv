// ============================================================================
// top_registers.sv  Register file and engine configuration
// ============================================================================

module top_registers (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // access from the decoder
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [15:0]  access_data,
  output logic [1:0]   access_status,
  output logic [31:0]  access_read_data,

  // captured status and events
  input  logic [15:0]  block_lock,
  input  logic [15:0]  am_lock,
  input  logic [63:0]  lane_num,
  input  logic [15:0]  writing,
  input  logic [3:0]   rx_up,
  input  logic [3:0]   rx_up_rise,
  input  logic         running,
  input  logic         ev_insert,
  input  logic         ev_delete,
  input  logic         ev_realign,
  input  logic [15:0]  ev_overflow,

  // configuration channels
  input  logic [3:0]   cfg_pending,
  input  logic [3:0]   cfg_busy,
  output logic [7:0]   spacing,
  output logic         spacing_write,

  // error counters
  input  logic [255:0] error_count,
  output logic [15:0]  error_clear,

  // engine
  output logic [7:0]   cfg_low,
  output logic [7:0]   cfg_high,
  output logic         cfg_ready,
  output logic         realign_cmd
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL        = 16'h0004;
  localparam logic [15:0] ADDRESS_AM_SPACING     = 16'h0008;
  localparam logic [15:0] ADDRESS_THRESHOLDS     = 16'h000C;
  localparam logic [15:0] ADDRESS_LANE_LOCK      = 16'h0010;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0014;
  localparam logic [15:0] ADDRESS_LANE_MAP_LO    = 16'h0018;
  localparam logic [15:0] ADDRESS_LANE_MAP_HI    = 16'h001C;
  localparam logic [15:0] ADDRESS_OVERFLOW_FLAGS = 16'h0020;
  localparam logic [15:0] ADDRESS_INSERT_COUNT   = 16'h0024;
  localparam logic [15:0] ADDRESS_DELETE_COUNT   = 16'h0028;
  localparam logic [15:0] ADDRESS_REALIGN_COUNT  = 16'h002C;

  localparam logic [31:0] BLOCK_ID               = 32'hD1A0_0100;
  localparam logic [7:0]  RESET_SPACING          = 8'h40;
  localparam logic [7:0]  RESET_LOW              = 8'd8;
  localparam logic [7:0]  RESET_HIGH             = 8'd24;
  localparam logic [7:0]  MAX_HIGH               = 8'd56;

  logic        hit_error_count;
  logic [3:0]  error_index;
  logic        hit_register;
  logic        write_enable;
  logic        spacing_legal;
  logic        thresholds_legal;
  logic        refused;

  logic [15:0] overflow_flags;
  logic [15:0] insert_count;
  logic [15:0] delete_count;
  logic [15:0] realign_count;

  assign hit_error_count = (access_address[15:6] == 10'd1) && (access_address[1:0] == 2'd0);
  assign error_index     = access_address[5:2];

  always_comb begin
    case (access_address)
      ADDRESS_ID,
      ADDRESS_CONTROL,
      ADDRESS_AM_SPACING,
      ADDRESS_THRESHOLDS,
      ADDRESS_LANE_LOCK,
      ADDRESS_STATUS,
      ADDRESS_LANE_MAP_LO,
      ADDRESS_LANE_MAP_HI,
      ADDRESS_OVERFLOW_FLAGS,
      ADDRESS_INSERT_COUNT,
      ADDRESS_DELETE_COUNT,
      ADDRESS_REALIGN_COUNT: hit_register = 1'b1;
      default:               hit_register = hit_error_count;
    endcase
  end

  // ==========================================================================
  // Value checks and status
  // ==========================================================================

  // Bits outside a register's fields are ignored, as for every other write.
  assign spacing_legal    = (access_data[7:0] == 8'd0) && (access_data[15:8] != 8'd0);
  assign thresholds_legal = (access_data[7:0] < access_data[15:8]) && (access_data[15:8] <= MAX_HIGH);

  assign refused = access_write &&
                   (((access_address == ADDRESS_AM_SPACING) && !spacing_legal) ||
                    ((access_address == ADDRESS_THRESHOLDS) && !thresholds_legal));

  always_comb begin
    if (!hit_register) begin
      access_status = 2'd1;
    end else if (refused) begin
      access_status = 2'd2;
    end else begin
      access_status = 2'd0;
    end
  end

  assign write_enable = access_valid && access_write && hit_register && !refused;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  assign spacing_write = write_enable && (access_address == ADDRESS_AM_SPACING);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spacing <= RESET_SPACING;
    end else if (spacing_write) begin
      spacing <= access_data[15:8];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_low  <= RESET_LOW;
      cfg_high <= RESET_HIGH;
    end else if (write_enable && (access_address == ADDRESS_THRESHOLDS)) begin
      cfg_low  <= access_data[7:0];
      cfg_high <= access_data[15:8];
    end
  end

  // realignment request
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      realign_cmd <= 1'b0;
    end else begin
      realign_cmd <= write_enable && (access_address == ADDRESS_CONTROL) && access_data[0];
    end
  end

  // A quad whose rx_up has just risen counts as pending for the cycle before
  // its channel marks it so.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= !(|(rx_up & (cfg_pending | cfg_busy | rx_up_rise)));
    end
  end

  // ==========================================================================
  // Overflow flags and event counters
  // ==========================================================================

  // A new overflow in the clearing cycle stays set.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      overflow_flags <= 16'd0;
    end else if (write_enable && (access_address == ADDRESS_OVERFLOW_FLAGS)) begin
      overflow_flags <= (overflow_flags & ~access_data[15:0]) | ev_overflow;
    end else begin
      overflow_flags <= overflow_flags | ev_overflow;
    end
  end

  top_saturating_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_insert_counter (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (write_enable && (access_address == ADDRESS_INSERT_COUNT)),
    .step      (ev_insert),
    .count     (insert_count)
  );

  top_saturating_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_delete_counter (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (write_enable && (access_address == ADDRESS_DELETE_COUNT)),
    .step      (ev_delete),
    .count     (delete_count)
  );

  top_saturating_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_realign_counter (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (write_enable && (access_address == ADDRESS_REALIGN_COUNT)),
    .step      (ev_realign),
    .count     (realign_count)
  );

  // error counter clears
  for (genvar lane = 0; lane < 16; lane++) begin : g_error_clear
    assign error_clear[lane] = write_enable && hit_error_count && (error_index == 4'(lane));
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (access_address)
      ADDRESS_ID:             access_read_data = BLOCK_ID;
      ADDRESS_AM_SPACING:     access_read_data = {16'd0, spacing, 8'd0};
      ADDRESS_THRESHOLDS:     access_read_data = {16'd0, cfg_high, cfg_low};
      ADDRESS_LANE_LOCK:      access_read_data = {am_lock, block_lock};
      ADDRESS_STATUS:         access_read_data = {writing, cfg_busy, cfg_pending, rx_up, 3'd0, running};
      ADDRESS_LANE_MAP_LO:    access_read_data = lane_num[31:0];
      ADDRESS_LANE_MAP_HI:    access_read_data = lane_num[63:32];
      ADDRESS_OVERFLOW_FLAGS: access_read_data = {16'd0, overflow_flags};
      ADDRESS_INSERT_COUNT:   access_read_data = {16'd0, insert_count};
      ADDRESS_DELETE_COUNT:   access_read_data = {16'd0, delete_count};
      ADDRESS_REALIGN_COUNT:  access_read_data = {16'd0, realign_count};
      default:                access_read_data = hit_error_count ? {16'd0, error_count[16*error_index +: 16]} : 32'd0;
    endcase
  end

endmodule
