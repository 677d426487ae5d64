`timescale 1ns/1ps

module scan_shift_slice_tb;

  import eland_pkg::*;

  localparam int Q = SIDE_SEGMENTS;
  localparam int SIDE_PORTS = TILES * SIDE_STREAMS;

  // chain lengths and inversions traced from the netlist
  `include `CHAIN_PARAMETERS

  logic clk;
  logic pclk;
  logic rst_n;
  logic por_n;
  logic presetn;
  logic slot_sync;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic pwr_req;
  logic pwr_ack;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [SIDE_PORTS-1:0] w_in_valid;
  logic [SIDE_PORTS*DATA_WIDTH-1:0] w_in_data;
  logic [SIDE_PORTS-1:0] w_out_valid;
  logic [SIDE_PORTS*DATA_WIDTH-1:0] w_out_data;
  logic [TILES*Q-1:0] w_seg_in;
  logic [TILES*Q-1:0] w_seg_out;
  logic [SIDE_PORTS-1:0] e_in_valid;
  logic [SIDE_PORTS*DATA_WIDTH-1:0] e_in_data;
  logic [SIDE_PORTS-1:0] e_out_valid;
  logic [SIDE_PORTS*DATA_WIDTH-1:0] e_out_data;
  logic [TILES*Q-1:0] e_seg_in;
  logic [TILES*Q-1:0] e_seg_out;
  logic n_in_valid;
  logic [DATA_WIDTH-1:0] n_in_data;
  logic n_out_valid;
  logic [DATA_WIDTH-1:0] n_out_data;
  logic [Q-1:0] n_seg_in;
  logic [Q-1:0] n_seg_out;
  logic s_in_valid;
  logic [DATA_WIDTH-1:0] s_in_data;
  logic s_out_valid;
  logic [DATA_WIDTH-1:0] s_out_data;
  logic [Q-1:0] s_seg_in;
  logic [Q-1:0] s_seg_out;

  eland_rt dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .slot_sync(slot_sync),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .w_in_valid(w_in_valid),
    .w_in_data(w_in_data),
    .w_out_valid(w_out_valid),
    .w_out_data(w_out_data),
    .w_seg_in(w_seg_in),
    .w_seg_out(w_seg_out),
    .e_in_valid(e_in_valid),
    .e_in_data(e_in_data),
    .e_out_valid(e_out_valid),
    .e_out_data(e_out_data),
    .e_seg_in(e_seg_in),
    .e_seg_out(e_seg_out),
    .n_in_valid(n_in_valid),
    .n_in_data(n_in_data),
    .n_out_valid(n_out_valid),
    .n_out_data(n_out_data),
    .n_seg_in(n_seg_in),
    .n_seg_out(n_seg_out),
    .s_in_valid(s_in_valid),
    .s_in_data(s_in_data),
    .s_out_valid(s_out_valid),
    .s_out_data(s_out_data),
    .s_seg_in(s_seg_in),
    .s_seg_out(s_seg_out)
  );

  // shift clocks, both at 100 MHz and in phase
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(*) pclk = clk;

  `include "scan_shift_pattern.svh"

  // pwr_req must stay high while test_mode is 1
  integer request_errors = 0;
  integer request_checks = 0;
  logic checking = 1'b0;

  always @(negedge clk) begin
    if (checking && test_mode === 1'b1) begin
      request_checks = request_checks + 1;
      if (pwr_req !== 1'b1) begin
        request_errors = request_errors + 1;
        if (request_errors <= 4)
          $display("pwr_req is %b with test_mode 1 at %0.1f ns", pwr_req, $realtime);
      end
    end
  end

  // power manager
  always @(negedge clk) begin
    if (pwr_req === 1'b1)
      pwr_ack <= #200 1'b1;
    else
      pwr_ack <= #200 1'b0;
  end

  initial begin
    rst_n = 1'b1;
    por_n = 1'b1;
    presetn = 1'b1;
    slot_sync = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pwr_ack = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    w_in_valid = '0;
    w_in_data = '0;
    w_seg_in = '0;
    e_in_valid = '0;
    e_in_data = '0;
    e_seg_in = '0;
    n_in_valid = 1'b0;
    n_in_data = '0;
    n_seg_in = '0;
    s_in_valid = 1'b0;
    s_in_data = '0;
    s_seg_in = '0;

    // test_mode first, then shifting once pwr_ack is high
    test_mode = 1'b1;
    #1;
    checking = 1'b1;
    wait (pwr_ack === 1'b1);
    @(negedge clk);
    scan_en = 1'b1;
    shift_all();

    // exit with power-on and core reset for 16 cycles, test_mode still high
    @(negedge clk);
    scan_en = 1'b0;
    por_n = 1'b0;
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    checking = 1'b0;
    test_mode = 1'b0;
    repeat (2) @(negedge clk);
    $display("pwr_req: %0d checks with test_mode 1, %0d wrong; %b after test_mode falls", request_checks,
             request_errors, pwr_req);
    if (request_errors == 0 && request_checks > 0 && pwr_req === 1'b0)
      $display("SCAN PASS: pwr_req");
    else
      $display("SCAN FAIL: pwr_req");
    $finish;
  end

endmodule
