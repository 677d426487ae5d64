module eland_apb (
  input  logic        pclk,
  input  logic        reset,

  input  logic        psel,
  // penable only marks the access phase, which the slave does not need
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  // byte address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request_start,
  output logic        request_write,
  output logic [3:0]  request_node,
  output logic [5:0]  request_word,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data,

  // low from the moment rst_n falls, through its synchroniser's asynchronous
  // assertion
  input  logic        response_allowed
);

  logic        busy;
  logic        respond;
  logic        ready;
  logic        ready_error;
  logic [31:0] ready_data;

  // A transfer starts in its setup phase, or in its access phase when the
  // setup phase fell in the last cycles of the APB reset. The cycle with
  // pready high ends the transfer and starts nothing.
  assign request_start = psel & ~busy & ~pready & ~reset;
  assign request_write = pwrite;
  assign request_node = paddr[11:8];
  assign request_word = paddr[7:2];
  assign request_data = pwdata;

  always_ff @(posedge pclk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (request_start) begin
      busy <= 1'b1;
    end else if (ready) begin
      busy <= 1'b0;
    end
  end

  // One-cycle completion. pready is the only register that takes the
  // asynchronous response_allowed, so no response is given from the first
  // pclk edge after rst_n falls; if rst_n falls within its setup window the
  // register has a whole cycle to settle, and the slave's state follows the
  // settled value. Read data and error are shown only with pready.
  assign respond = busy & response_valid & ~ready;

  always_ff @(posedge pclk) begin
    if (reset) begin
      ready <= 1'b0;
      ready_error <= 1'b0;
      ready_data <= '0;
    end else begin
      ready <= respond & response_allowed;
      ready_error <= respond & response_error;
      ready_data <= (respond & ~response_error) ? response_data : '0;
    end
  end

  assign pready = ready;
  assign pslverr = ready & ready_error;
  assign prdata = ready_data & {32{ready}};

endmodule
