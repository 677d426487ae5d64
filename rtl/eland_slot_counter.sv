module eland_slot_counter (
  input  logic       clk,
  input  logic       chain_reset,
  input  logic       slot_sync,
  output logic [3:0] count
);

  // Tile k switches a word of cycle c in slot count(c - 1 - k) + k + 1, so
  // the count leaves reset one cycle before the chain nodes, at 15, to give
  // slot 0 in their first cycle out of reset. A load of 2 two cycles after a
  // slot_sync pulse in cycle c gives slot 0 in cycle c + 16.
  localparam logic [3:0] RESET_COUNT = 4'd15;
  localparam logic [3:0] SYNC_COUNT = 4'd2;

  logic reset;
  logic slot_sync_port;

  always_ff @(posedge clk) begin
    reset <= chain_reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_sync_port <= 1'b0;
    end else begin
      slot_sync_port <= slot_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_reset) begin
      count <= RESET_COUNT;
    end else if (slot_sync_port) begin
      count <= SYNC_COUNT;
    end else begin
      count <= count + 4'd1;
    end
  end

endmodule
