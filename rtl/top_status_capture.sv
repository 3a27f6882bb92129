// ============================================================================
// top_status_capture.sv  Input registers for partition status and events
// ============================================================================

module top_status_capture (
  input  logic         core_clk,

  // from the quads
  input  logic [15:0]  block_lock_in,
  input  logic [15:0]  am_lock_in,
  input  logic [63:0]  lane_num_in,
  input  logic [15:0]  writing_in,
  input  logic [3:0]   rx_up_in,
  input  logic [95:0]  err_count_in,
  input  logic [3:0]   cfg_ack_in,

  // from the engine
  input  logic         running_in,
  input  logic         ev_insert_in,
  input  logic         ev_delete_in,
  input  logic         ev_realign_in,
  input  logic [15:0]  ev_overflow_in,

  // registered
  output logic [15:0]  block_lock,
  output logic [15:0]  am_lock,
  output logic [63:0]  lane_num,
  output logic [15:0]  writing,
  output logic [3:0]   rx_up,
  output logic [3:0]   rx_up_rise,
  output logic [95:0]  err_count,
  output logic [3:0]   cfg_ack,
  output logic         running,
  output logic         ev_insert,
  output logic         ev_delete,
  output logic         ev_realign,
  output logic [15:0]  ev_overflow
);

  logic [3:0] rx_up_previous;

  // Every signal from a partition ends at a register here, so the long wire
  // from the partition pin carries no logic.
  always_ff @(posedge core_clk) begin
    block_lock  <= block_lock_in;
    am_lock     <= am_lock_in;
    lane_num    <= lane_num_in;
    writing     <= writing_in;
    rx_up       <= rx_up_in;
    err_count   <= err_count_in;
    cfg_ack     <= cfg_ack_in;
    running     <= running_in;
    ev_insert   <= ev_insert_in;
    ev_delete   <= ev_delete_in;
    ev_realign  <= ev_realign_in;
    ev_overflow <= ev_overflow_in;
  end

  // rx_up edge
  always_ff @(posedge core_clk) begin
    rx_up_previous <= rx_up;
  end

  assign rx_up_rise = rx_up & ~rx_up_previous;

endmodule
