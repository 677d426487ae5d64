module eland_apb_cdc (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        clk,
  input  logic        core_reset,

  // pclk side
  input  logic        apb_request_start,
  input  logic        apb_request_write,
  input  logic [3:0]  apb_request_node,
  input  logic [5:0]  apb_request_word,
  input  logic [31:0] apb_request_data,
  output logic        apb_response_valid,
  output logic        apb_response_error,
  output logic [31:0] apb_response_data,

  // clk side
  output logic        core_request_valid,
  output logic        core_request_write,
  output logic [3:0]  core_request_node,
  output logic [5:0]  core_request_word,
  output logic [31:0] core_request_data,
  input  logic        core_response_valid,
  input  logic        core_response_error,
  input  logic [31:0] core_response_data
);

  logic        request_pending;
  logic        request;
  logic        request_write;
  logic [3:0]  request_node;
  logic [5:0]  request_word;
  logic [31:0] request_data;
  logic        acknowledge_synced;

  logic        request_synced;
  logic        core_busy;
  logic        request_withdrawn;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  // request held from start until the acknowledge is seen
  always_ff @(posedge pclk) begin
    if (apb_request_start) begin
      request_write <= apb_request_write;
      request_node <= apb_request_node;
      request_word <= apb_request_word;
      request_data <= apb_request_data;
    end
  end

  // four-phase handshake, pclk side
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request_pending <= 1'b0;
      request <= 1'b0;
    end else if (apb_request_start) begin
      request_pending <= 1'b1;
    end else if (request & acknowledge_synced) begin
      request_pending <= 1'b0;
      request <= 1'b0;
    end else if (request_pending & ~acknowledge_synced) begin
      request <= 1'b1;
    end
  end

  assign apb_response_valid = request & acknowledge_synced;
  assign apb_response_error = response_error;
  assign apb_response_data = response_data;

  eland_sync u_acknowledge_sync (
    .clk(pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  eland_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_synced)
  );

  // four-phase handshake, clk side
  assign core_request_valid = request_synced & ~core_busy & ~acknowledge & ~core_reset;
  assign core_request_write = request_write;
  assign core_request_node = request_node;
  assign core_request_word = request_word;
  assign core_request_data = request_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_busy <= 1'b0;
      request_withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else if (core_request_valid) begin
      core_busy <= 1'b1;
      request_withdrawn <= 1'b0;
    end else if (core_busy & core_response_valid) begin
      core_busy <= 1'b0;
      acknowledge <= request_synced & ~request_withdrawn;
    end else if (core_busy & ~request_synced) begin
      request_withdrawn <= 1'b1;
    end else if (acknowledge & ~request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // response held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (core_busy & core_response_valid) begin
      response_error <= core_response_error;
      response_data <= core_response_data;
    end
  end

endmodule
