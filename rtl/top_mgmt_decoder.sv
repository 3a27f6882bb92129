// ============================================================================
// top_mgmt_decoder.sv  Management stream decoder and response builder
// ============================================================================

module top_mgmt_decoder (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        port_enable,

  // management in
  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  output logic        in_tready,

  // management out
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_data,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data
);

  localparam logic [3:0] OPCODE_WRITE     = 4'h1;
  localparam logic [3:0] OPCODE_READ      = 4'h2;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_DATA,
    STATE_DRAIN
  } state_t;

  // ==========================================================================
  // Input register and skid
  // ==========================================================================

  logic        ready_q;
  logic        in_take;
  logic        head_valid;
  logic [3:0]  head_opcode;
  logic [15:0] head_field;
  logic        head_last;
  logic        skid_valid;
  logic [3:0]  skid_opcode;
  logic [15:0] skid_field;
  logic        skid_last;
  logic        head_pop;
  logic        head_load;

  // Both tready and tvalid of the ports are gated by the reset synchronizer,
  // so the decoder counts a transfer exactly as the far side does.
  assign in_tready = ready_q && port_enable;
  assign in_take   = in_tvalid && in_tready;
  assign head_load = head_pop || !head_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else if (head_load) begin
      head_valid <= skid_valid || in_take;
      skid_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      skid_valid <= skid_valid || in_take;
      ready_q    <= !(skid_valid || in_take);
    end
  end

  // Only the opcode and the low half of each word are kept, because no
  // header or register field uses bits 27 to 16.
  always_ff @(posedge core_clk) begin
    if (head_load && skid_valid) begin
      head_opcode <= skid_opcode;
      head_field  <= skid_field;
      head_last   <= skid_last;
    end else if (head_load && in_take) begin
      head_opcode <= in_tdata[31:28];
      head_field  <= in_tdata[15:0];
      head_last   <= in_tlast;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!head_load && in_take) begin
      skid_opcode <= in_tdata[31:28];
      skid_field  <= in_tdata[15:0];
      skid_last   <= in_tlast;
    end
  end

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  state_t      state;
  logic [3:0]  request_opcode;
  logic [15:0] request_address;
  logic        response_busy;
  logic        response_load;
  logic [3:0]  response_opcode;
  logic [15:0] response_address;
  logic        malformed;
  logic [1:0]  response_status;
  logic        response_has_data;

  // A last word needs the response slot, every other word is taken at once.
  assign head_pop      = head_valid && (!head_last || !response_busy);
  assign response_load = head_pop && head_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
    end else if (head_pop) begin
      case (state)
        STATE_HEADER: begin
          if (head_last) begin
            state <= STATE_HEADER;
          end else if (head_opcode == OPCODE_WRITE) begin
            state <= STATE_DATA;
          end else begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DATA: begin
          state <= state_t'(head_last ? STATE_HEADER : STATE_DRAIN);
        end
        default: begin
          state <= state_t'(head_last ? STATE_HEADER : STATE_DRAIN);
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_pop && (state == STATE_HEADER)) begin
      request_opcode  <= head_opcode;
      request_address <= head_field;
    end
  end

  // register access
  assign access_write   = (state == STATE_DATA);
  assign access_valid   = response_load &&
                          ((state == STATE_DATA) ||
                           ((state == STATE_HEADER) && (head_opcode == OPCODE_READ)));
  assign access_address = (state == STATE_HEADER) ? head_field : request_address;
  assign access_data    = head_field;

  // response fields
  assign response_opcode   = (state == STATE_HEADER) ? head_opcode : request_opcode;
  assign response_address  = access_address;
  assign malformed         = !access_valid;
  assign response_status   = malformed ? STATUS_MALFORMED : access_status;
  assign response_has_data = access_valid && !access_write && (access_status == 2'd0);

  // ==========================================================================
  // Response output
  // ==========================================================================

  logic        out_valid_q;
  logic        out_take;
  logic        second_pending;
  logic [31:0] read_word;

  assign out_tvalid    = out_valid_q && port_enable;
  assign out_take      = out_tvalid && out_tready;
  assign response_busy = out_valid_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid_q    <= 1'b0;
      second_pending <= 1'b0;
    end else if (response_load) begin
      out_valid_q    <= 1'b1;
      second_pending <= response_has_data;
    end else if (out_take) begin
      out_valid_q    <= second_pending;
      second_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (response_load) begin
      out_tdata <= {response_opcode, 2'd0, response_status, 8'd0, response_address};
    end else if (out_take && second_pending) begin
      out_tdata <= read_word;
    end
  end

  // tlast is framing, so it leaves reset defined like tvalid
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_tlast <= 1'b0;
    end else if (response_load) begin
      out_tlast <= !response_has_data;
    end else if (out_take && second_pending) begin
      out_tlast <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (response_load) begin
      read_word <= access_read_data;
    end
  end

endmodule
