module eland_apb_cdc (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_core_reset,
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
  logic        core_held_seen;
  logic        request_raise;
  logic        repeat_raise;
  logic        request_done;
  logic        repeat_pending;
  logic        request_repeat;
  logic [3:0]  write_ended;

  logic        request_synced;
  logic        request_stale;
  logic        core_busy;
  logic        request_withdrawn;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  // The core can enter reset while an acknowledge is on its way to pclk, so
  // the slave holds accesses from the time it sees rst_n until the core has
  // left reset, and withdraws the request meanwhile.
  eland_sync u_core_reset_sync (
    .clk(pclk),
    .data_in(core_reset_active),
    .data_out(core_reset_synced)
  );

  assign core_held = apb_core_reset | core_reset_synced;

  // A write that ended at most three cycles before the slave saw the reset
  // may have ended after the core entered it, so it is performed again. Its
  // fields stay in place because the next request waits out those cycles.
  assign repeat_raise = repeat_pending & ~request & ~acknowledge_synced & ~core_held;
  assign request_raise = request_pending & ~repeat_pending & ~request & ~acknowledge_synced & ~core_held
                         & ~|write_ended[2:0];
  assign request_done = request & acknowledge_synced & ~core_held;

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
      repeat_pending <= 1'b0;
      request_repeat <= 1'b0;
      write_ended <= '0;
      core_held_seen <= 1'b0;
    end else begin
      core_held_seen <= core_held;
      write_ended <= {write_ended[2:0], request_done & ~request_repeat & request_write};
      if (apb_request_start)
        request_pending <= 1'b1;
      if (core_held & ~core_held_seen & |write_ended)
        repeat_pending <= 1'b1;
      if (core_held) begin
        request <= 1'b0;
      end else if (request_done) begin
        request <= 1'b0;
        if (request_repeat)
          repeat_pending <= 1'b0;
        else
          request_pending <= 1'b0;
      end else if (repeat_raise | request_raise) begin
        request <= 1'b1;
        request_repeat <= repeat_raise;
      end
    end
  end

  assign apb_response_valid = request_done & ~request_repeat;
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
