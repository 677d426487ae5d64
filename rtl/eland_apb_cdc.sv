module eland_apb_cdc (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_core_reset,
  input  logic        apb_core_reset_async_n,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_reset_active,

  // pclk side
  input  logic        apb_request_start,
  input  logic        apb_request_write,
  input  logic [3:0]  apb_request_node,
  input  logic [5:0]  apb_request_word,
  input  logic [31:0] apb_request_data,
  output logic        apb_response_valid,
  output logic        apb_response_error,
  output logic [31:0] apb_response_data,
  input  logic        apb_response_taken,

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
  logic        core_reset_synced;
  logic        core_held;
  logic        request_raise;
  logic        request_done;

  logic        request_synced;
  logic        request_stale;
  logic        core_busy;
  logic        request_withdrawn;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  // The slave gives no response and raises no request from the first pclk
  // edge after rst_n falls, through the asynchronous output of its rst_n
  // synchroniser, which request's register alone takes for the raise. The
  // core enters reset more than one pclk period after the fall, so no access
  // ends while the core is in reset, and no request raised before the slave
  // sees the reset reaches the core after a short reset has ended. From the
  // time the slave sees the reset until the core has left it, the slave
  // withdraws its request and raises it again afterwards, and the access is
  // performed then.
  eland_sync u_core_reset_sync (
    .clk(pclk),
    .data_in(core_reset_active),
    .data_out(core_reset_synced)
  );

  assign core_held = apb_core_reset | core_reset_synced;

  assign request_raise = request_pending & ~request & ~acknowledge_synced & ~core_held;

  // the response is taken in the cycle in which pready is high
  assign request_done = request & apb_response_taken;

  // fields taken from the bus, which holds them until pready
  always_ff @(posedge pclk) begin
    if (request_raise) begin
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
    end else begin
      if (apb_request_start)
        request_pending <= 1'b1;
      if (request_done) begin
        request <= 1'b0;
        request_pending <= 1'b0;
      end else if (core_held) begin
        request <= 1'b0;
      end else if (request_raise) begin
        request <= apb_core_reset_async_n;
      end
    end
  end

  assign apb_response_valid = request & acknowledge_synced & ~core_held;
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
  assign core_request_valid = request_synced & ~request_stale & ~core_busy & ~acknowledge & ~core_reset;
  assign core_request_write = request_write;
  assign core_request_node = request_node;
  assign core_request_word = request_word;
  assign core_request_data = request_data;

  // A reset cancels the request in progress but keeps a raised acknowledge
  // until the request falls, so no acknowledge pulse is cut short. A request
  // still up at the end of the reset was withdrawn by the slave and is taken
  // only once it has fallen and risen again.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_busy <= 1'b0;
      request_withdrawn <= 1'b0;
      acknowledge <= acknowledge & request_synced;
      request_stale <= request_synced;
    end else begin
      if (~request_synced)
        request_stale <= 1'b0;
      if (core_request_valid) begin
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
  end

  // response held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (core_busy & core_response_valid) begin
      response_error <= core_response_error;
      response_data <= core_response_data;
    end
  end

endmodule
