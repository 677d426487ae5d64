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
  input  logic [31:0] response_data
);

  logic busy;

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
    end else if (response_valid) begin
      busy <= 1'b0;
    end
  end

  // one-cycle completion, read data and error only while pready is high
  always_ff @(posedge pclk) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= busy & response_valid;
      pslverr <= busy & response_valid & response_error;
      prdata <= (busy & response_valid & ~response_error) ? response_data : '0;
    end
  end

endmodule
