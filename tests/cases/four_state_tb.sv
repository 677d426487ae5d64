`timescale 1ns/1ps

module four_state_tb;

  import eland_pkg::*;

  localparam int Q = SIDE_SEGMENTS;
  localparam int SIDE_PORTS = TILES * SIDE_STREAMS;

  // shortest power-on reset
  localparam int CORE_RESET_CYCLES = 85;
  localparam int APB_RESET_CYCLES = 8;

  // From the last clk edge with rst_n low, the chain nodes are out of reset
  // after edge 16: two synchroniser stages, five retiming registers and the
  // nine-cycle alignment of the chain. The APB logic is out of reset after
  // pclk edge 4: two synchroniser stages and two retiming registers.
  localparam int CORE_RELEASE_EDGES = 16;
  localparam int APB_RELEASE_EDGES = 4;

  // power manager answer, clk cycles
  localparam int ACK_DELAY = 30;

  localparam int REPORT_LIMIT = 12;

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
  logic [SLICE_CHAINS:0] scan_in;
  logic [SLICE_CHAINS:0] scan_out;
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

  // clocks, clk at 0.943 ns and pclk at 10 ns with an unrelated phase
  integer clk_edges = 0;
  integer pclk_edges = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      clk_edges = clk_edges + 1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #5 pclk = 1'b1;
      pclk_edges = pclk_edges + 1;
      #5 pclk = 1'b0;
    end
  end

  // port checks
  integer core_start = 1 << 30;
  integer apb_start = 1 << 30;
  integer failures = 0;
  integer samples = 0;

  task automatic report(input [8*16-1:0] name, input logic [SIDE_PORTS*DATA_WIDTH-1:0] value, input integer width,
                        input integer edges, input [8*4-1:0] clock);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          failures = failures + 1;
          if (failures <= REPORT_LIMIT)
            $display("FOUR-STATE FAIL: %0s[%0d] is %b after %0s edge %0d (%0.3f ns, sample %0d)", name, bit_index,
                     value[bit_index], clock, edges, $realtime, clk_edges);
          bit_index = width;
        end
      end
`ifndef EXPLAIN
      if (failures >= REPORT_LIMIT) begin
        $display("FOUR-STATE FAIL: stopped after %0d unknown samples", failures);
        $finish;
      end
`endif
    end
  endtask

  always @(negedge clk) begin
    if (clk_edges >= core_start) begin
      samples = samples + 1;
      if (^{pwr_req, w_out_valid, w_out_data, w_seg_out, e_out_valid, e_out_data, e_seg_out, n_out_valid,
            n_out_data, n_seg_out, s_out_valid, s_out_data, s_seg_out} === 1'bx) begin
        report("pwr_req", pwr_req, 1, clk_edges, "clk");
        report("w_out_valid", w_out_valid, SIDE_PORTS, clk_edges, "clk");
        report("w_out_data", w_out_data, SIDE_PORTS * DATA_WIDTH, clk_edges, "clk");
        report("w_seg_out", w_seg_out, TILES * Q, clk_edges, "clk");
        report("e_out_valid", e_out_valid, SIDE_PORTS, clk_edges, "clk");
        report("e_out_data", e_out_data, SIDE_PORTS * DATA_WIDTH, clk_edges, "clk");
        report("e_seg_out", e_seg_out, TILES * Q, clk_edges, "clk");
        report("n_out_valid", n_out_valid, 1, clk_edges, "clk");
        report("n_out_data", n_out_data, DATA_WIDTH, clk_edges, "clk");
        report("n_seg_out", n_seg_out, Q, clk_edges, "clk");
        report("s_out_valid", s_out_valid, 1, clk_edges, "clk");
        report("s_out_data", s_out_data, DATA_WIDTH, clk_edges, "clk");
        report("s_seg_out", s_seg_out, Q, clk_edges, "clk");
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= apb_start) begin
      samples = samples + 1;
      if (^{pready, pslverr, prdata} === 1'bx) begin
        report("pready", pready, 1, pclk_edges, "pclk");
        report("pslverr", pslverr, 1, pclk_edges, "pclk");
        report("prdata", prdata, 32, pclk_edges, "pclk");
      end
    end
  end

`ifdef RTL_PROBES
  // the release cycles assumed above, confirmed on the RTL
  integer probe_errors = 0;

  always @(negedge clk) begin
    if (clk_edges == core_start - 1 && (dut.u_tile0.local_reset !== 1'b1 || dut.u_tile7.local_reset !== 1'b1
        || dut.south_reset !== 1'b1))
      probe_errors = probe_errors + 1;
    if (clk_edges == core_start && (dut.u_tile0.local_reset !== 1'b0 || dut.u_tile7.local_reset !== 1'b0
        || dut.south_reset !== 1'b0))
      probe_errors = probe_errors + 1;
  end

  always @(negedge pclk) begin
    if (pclk_edges == apb_start - 1 && dut.apb_reset !== 1'b1)
      probe_errors = probe_errors + 1;
    if (pclk_edges == apb_start && dut.apb_reset !== 1'b0)
      probe_errors = probe_errors + 1;
  end
`endif

`ifdef EXPLAIN
  // unknown flops in the cycles before a failure, for the trace back
  integer explain_from;
  integer explain_to;

  initial begin
    if (!$value$plusargs("explain_from=%d", explain_from) || !$value$plusargs("explain_to=%d", explain_to)) begin
      $display("FOUR-STATE FAIL: explain run without its window");
      $finish;
    end
  end

  // sampled late in the low phase, once the clock gates' latches have settled
  always @(negedge clk) begin
    #0.3;
    if (clk_edges >= explain_from && clk_edges <= explain_to)
      unknown_probe.dump(clk_edges);
    if (clk_edges >= explain_to) begin
      $display("explain window done");
      $finish;
    end
  end
`endif

  // traffic on every stream and segment input
  always @(negedge clk) begin
    integer word;
    for (word = 0; word < SIDE_PORTS * DATA_WIDTH / 32; word = word + 1) begin
      w_in_data[32*word +: 32] = $random;
      e_in_data[32*word +: 32] = $random;
    end
    for (word = 0; word < TILES * Q / 32; word = word + 1) begin
      w_seg_in[32*word +: 32] = $random;
      e_seg_in[32*word +: 32] = $random;
    end
    w_in_valid = $random;
    e_in_valid = $random;
    n_in_valid = $random;
    s_in_valid = $random;
    n_in_data = {$random, $random};
    s_in_data = {$random, $random};
    n_seg_in = {$random, $random};
    s_seg_in = {$random, $random};
    slot_sync = clk_edges % 16 == 5;
  end

  // power manager, answering pwr_req after a delay once the power-on reset is over
  logic [ACK_DELAY-1:0] request_history = '0;

  always @(negedge clk) begin
    request_history = {request_history[ACK_DELAY-2:0], por_n === 1'b1 && pwr_req === 1'b1};
    pwr_ack = request_history[ACK_DELAY-1];
  end

  // APB master
  task automatic apb_access(input logic write, input [3:0] node, input [5:0] word, input [31:0] data,
                            output [31:0] read_data, output logic error);
    integer waited;
    begin
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = {node, word, 2'b00};
      pwdata = data;
      @(negedge pclk);
      penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && waited < 200) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      if (waited >= 200) begin
        $display("FOUR-STATE FAIL: no pready for the access to node %0d word %0d", node, word);
        failures = failures + 1;
      end
      read_data = prdata;
      error = pslverr;
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
    end
  endtask

  logic [31:0] read_data;
  logic error;
  logic [31:0] slot_word;
  integer polls;
  integer core_reset_cycles;
  integer apb_reset_cycles;

  initial begin
    rst_n = 1'b0;
    por_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pwr_ack = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    slot_sync = 1'b0;

    // longer pulses only by request, to tell an ordering hazard from a lost reset
    core_reset_cycles = CORE_RESET_CYCLES;
    apb_reset_cycles = APB_RESET_CYCLES;
    if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      $display("reset pulses of %0d clk cycles", core_reset_cycles);
    if ($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles))
      $display("reset pulses of %0d pclk cycles", apb_reset_cycles);
    fork
      begin
        wait (clk_edges == core_reset_cycles);
        @(negedge clk);
        rst_n = 1'b1;
        por_n = 1'b1;
        core_start = core_reset_cycles + CORE_RELEASE_EDGES;
      end
      begin
        wait (pclk_edges == apb_reset_cycles);
        @(negedge pclk);
        presetn = 1'b1;
        apb_start = apb_reset_cycles + APB_RELEASE_EDGES;
      end
    join
    wait (clk_edges >= core_start && pclk_edges >= apb_start);
    $display("checking from clk edge %0d and pclk edge %0d (%0.3f ns)", core_start, apb_start, $realtime);

    // an access in the first cycles after reset, then a power-up and a slot table reload
    apb_access(1'b0, 4'd10, 6'd0, 32'd0, read_data, error);
    if (error !== 1'b0 || read_data[2:0] !== PWR_OFF) begin
      $display("FOUR-STATE FAIL: STATUS reads %h, error %b, after the power-on reset", read_data, error);
      failures = failures + 1;
    end
    apb_access(1'b1, 4'd10, 6'd1, 32'd1, read_data, error);
    polls = 0;
    read_data = '0;
    while (read_data[2:0] !== PWR_ON && polls < 20) begin
      apb_access(1'b0, 4'd10, 6'd0, 32'd0, read_data, error);
      polls = polls + 1;
    end
    if (read_data[2:0] !== PWR_ON) begin
      $display("FOUR-STATE FAIL: power-up did not reach ON, STATUS %h", read_data);
      failures = failures + 1;
    end
    slot_word = 32'h9abc_def8;
    apb_access(1'b1, 4'd3, 6'd0, slot_word, read_data, error);
    apb_access(1'b0, 4'd3, 6'd0, 32'd0, read_data, error);
    if (error !== 1'b0 || read_data !== slot_word) begin
      $display("FOUR-STATE FAIL: slot word of tile 3 reads %h, error %b, after %h was written", read_data, error,
               slot_word);
      failures = failures + 1;
    end
    repeat (64) @(negedge clk);

`ifdef RTL_PROBES
    if (probe_errors != 0) begin
      $display("FOUR-STATE FAIL: the chain nodes or the APB logic leave reset in another cycle than the bench assumes");
      failures = failures + 1;
    end
`endif
    $display("scan_out, a data output of the scan path and not checked: %b", scan_out);
    $display("samples %0d, clk edges %0d, pclk edges %0d", samples, clk_edges, pclk_edges);
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown samples or errors", failures);
    $finish;
  end

  initial begin
    #3000;
    $display("FOUR-STATE FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
