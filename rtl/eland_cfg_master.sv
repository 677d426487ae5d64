module eland_cfg_master (
  input  logic        clk,
  input  logic        reset,

  // requests from the clock crossing
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [3:0]  request_node,
  input  logic [5:0]  request_word,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,

  // control chain, shared with the south column end
  output logic        chain_req_valid,
  output logic        chain_req_write,
  output logic [3:0]  chain_req_node,
  output logic [5:0]  chain_req_word,
  output logic [31:0] chain_req_data,
  input  logic        chain_resp_valid,
  input  logic        chain_resp_error,
  input  logic [31:0] chain_resp_data,

  // south column end
  output logic        south_req_valid,
  input  logic        south_resp_valid,
  input  logic        south_resp_error,
  input  logic [31:0] south_resp_data,

  // power sequencer
  output logic        power_up,
  output logic        power_down,
  input  logic        power_accepted,
  input  logic [8:0]  power_status
);

  localparam logic [3:0] NORTH_NODE = 4'd8;
  localparam logic [3:0] SOUTH_NODE = 4'd9;
  localparam logic [3:0] POWER_NODE = 4'd10;
  localparam logic [5:0] STATUS_WORD = 6'd0;
  localparam logic [5:0] COMMAND_WORD = 6'd1;
  localparam logic [31:0] COMMAND_UP = 32'd1;
  localparam logic [31:0] COMMAND_DOWN = 32'd2;

  logic        busy;
  logic        local_access;
  logic        status_read;
  logic        command_read;
  logic        command_write;
  logic        local_error;
  logic [31:0] local_data;

  // one request in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      chain_req_valid <= 1'b0;
      south_req_valid <= 1'b0;
      local_access <= 1'b0;
    end else begin
      chain_req_valid <= 1'b0;
      south_req_valid <= 1'b0;
      local_access <= 1'b0;
      if (~busy & request_valid) begin
        busy <= 1'b1;
        chain_req_valid <= (request_node <= NORTH_NODE);
        south_req_valid <= (request_node == SOUTH_NODE);
        local_access <= (request_node > SOUTH_NODE);
      end else if (response_valid) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~busy & request_valid) begin
      chain_req_write <= request_write;
      chain_req_node <= request_node;
      chain_req_word <= request_word;
      chain_req_data <= request_data;
    end
  end

  // power sequencer and unused nodes
  assign status_read = chain_req_node == POWER_NODE & chain_req_word == STATUS_WORD & ~chain_req_write;
  assign command_read = chain_req_node == POWER_NODE & chain_req_word == COMMAND_WORD & ~chain_req_write;
  assign command_write = chain_req_node == POWER_NODE & chain_req_word == COMMAND_WORD & chain_req_write;
  assign power_up = local_access & command_write & chain_req_data == COMMAND_UP;
  assign power_down = local_access & command_write & chain_req_data == COMMAND_DOWN;
  assign local_error = ~(status_read | command_read | ((power_up | power_down) & power_accepted));
  assign local_data = status_read ? {23'd0, power_status} : '0;

  // responses
  assign response_valid = busy & (local_access | chain_resp_valid | south_resp_valid);

  always_comb begin
    if (local_access) begin
      response_error = local_error;
      response_data = local_data;
    end else if (chain_resp_valid) begin
      response_error = chain_resp_error;
      response_data = chain_resp_data;
    end else begin
      response_error = south_resp_error;
      response_data = south_resp_data;
    end
  end

endmodule
