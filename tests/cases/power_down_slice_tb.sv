`timescale 1ns/1ps

module power_down_slice_tb;

  import eland_pkg::*;

  localparam int Q = SIDE_SEGMENTS;
  localparam int SIDE_PORTS = TILES * SIDE_STREAMS;
  localparam int HISTORY = 8;
  localparam int HOP_WIDTH = 4;
  localparam int CONFIGURED_LIMIT = 64;

  // power-on reset longer than 8 pclk cycles, then the release of both domains
  localparam int RESET_CYCLES = 86;
  localparam int RELEASE_CYCLES = 48;

  // power manager: request to rail switched, and rail switched to acknowledge
  localparam int RAIL_CYCLES = 10;

  localparam int FIRST_TRAFFIC_CYCLES = 48;
  localparam int LAST_TRAFFIC_CYCLES = 192;
  localparam int SETTLE_CYCLES = 12;
  localparam int POLL_LIMIT = 16;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int REPORT_LIMIT = 12;

  localparam logic [3:0] NORTH_NODE = 4'd8;
  localparam logic [3:0] SOUTH_NODE = 4'd9;
  localparam logic [3:0] POWER_NODE = 4'd10;
  localparam logic [5:0] STATUS_WORD = 6'd0;
  localparam logic [5:0] COMMAND_WORD = 6'd1;
  localparam logic [5:0] CONTROL_WORD = 6'd0;
  localparam logic [31:0] POWER_UP = 32'd1;
  localparam logic [31:0] POWER_DOWN = 32'd2;
  localparam logic [31:0] CONTROL_TURN_BACK = 32'h0000_0111;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0110;

  // STATUS in OFF (XB reset only) and in ON (clock, clamps, acknowledge, request)
  localparam logic [31:0] STATUS_OFF = 32'h0000_0080;
  localparam logic [31:0] STATUS_ON = 32'h0000_0175;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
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

  // clk at 0.943 ns, pclk at 10 ns with an unrelated phase
  initial begin
    clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
    end
  end

  integer cycle = 0;
  integer failures = 0;
  logic powered = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // forces on every VDD_XB cell output of the eight tiles, and the always-on flop inputs, from the netlists
  `include `POWER_DOWN_CELLS

  // what is checked, switched by the sequence below
  logic port_checking = 1'b0;
  logic state_checking = 1'b0;
  logic stream_checked = 1'b0;
  logic link_checked = 1'b0;
  logic segment_checked = 1'b0;
  logic after_power_up = 1'b0;
  logic quiet = 1'b0;

  integer port_samples = 0;
  integer state_samples = 0;
  integer dark_cycles = 0;
  integer stream_compared = 0;
  integer segment_compared = 0;
  integer words_after_power_up = 0;
  integer words_crossing = 0;
  integer longest_crossing = 0;
  integer apb_accesses = 0;

  // Slice model, one entry per cycle and tile in a ring of HISTORY cycles.
  // Tile inputs and outputs are numbered as the crossbar numbers them, and
  // each word carries the number of tiles that it has crossed.
  logic [STREAMS-1:0] tile_in_valid [0:HISTORY*TILES-1];
  logic [STREAMS*DATA_WIDTH-1:0] tile_in_data [0:HISTORY*TILES-1];
  logic [STREAMS*HOP_WIDTH-1:0] tile_in_hops [0:HISTORY*TILES-1];
  logic [STREAMS-1:0] tile_out_valid [0:HISTORY*TILES-1];
  logic [STREAMS*DATA_WIDTH-1:0] tile_out_data [0:HISTORY*TILES-1];
  logic [STREAMS*HOP_WIDTH-1:0] tile_out_hops [0:HISTORY*TILES-1];
  logic [SEGMENTS-1:0] tile_segments [0:HISTORY*TILES-1];
  logic [TILES*Q-1:0] w_seg_history [0:HISTORY-1];
  logic [TILES*Q-1:0] e_seg_history [0:HISTORY-1];
  logic n_in_valid_last;
  logic [DATA_WIDTH-1:0] n_in_data_last;
  logic s_in_valid_last;
  logic [DATA_WIDTH-1:0] s_in_data_last;
  logic [ENTRY_WIDTH-1:0] table_entry [0:TILES*STREAMS*SLOTS-1];
  logic [SELECT_WIDTH-1:0] select_value [0:TILES*SEGMENTS-1];
  integer configured = 0;
  integer configured_tile [0:CONFIGURED_LIMIT-1];
  integer configured_segment [0:CONFIGURED_LIMIT-1];

  initial begin
    for (int k = 0; k < HISTORY * TILES; k++) begin
      tile_in_valid[k] = '0;
      tile_in_data[k] = '0;
      tile_in_hops[k] = '0;
      tile_out_valid[k] = '0;
      tile_out_data[k] = '0;
      tile_out_hops[k] = '0;
      tile_segments[k] = '0;
    end
    for (int k = 0; k < HISTORY; k++) begin
      w_seg_history[k] = '0;
      e_seg_history[k] = '0;
    end
    for (int k = 0; k < TILES * STREAMS * SLOTS; k++)
      table_entry[k] = '0;
    for (int k = 0; k < TILES * SEGMENTS; k++)
      select_value[k] = '0;
    n_in_valid_last = 1'b0;
    n_in_data_last = '0;
    s_in_valid_last = 1'b0;
    s_in_data_last = '0;
  end

  task automatic clear_tables();
    for (int k = 0; k < TILES * STREAMS * SLOTS; k++)
      table_entry[k] = '0;
  endtask

  task automatic stream_mismatch(input [8*8-1:0] port, input integer index, input logic valid,
                                 input logic [DATA_WIDTH-1:0] data, input logic expected_valid,
                                 input logic [DATA_WIDTH-1:0] expected_data);
    failures = failures + 1;
    if (failures <= REPORT_LIMIT)
      $display("POWER-DOWN FAIL: %0s stream %0d carries %b %h in cycle %0d (%0s), expected %b %h", port, index,
               valid, data, cycle + 1, powered ? "powered" : "dark", expected_valid, expected_data);
  endtask

  task automatic count_word(input logic valid, input logic [HOP_WIDTH-1:0] hops);
    if (after_power_up && valid) begin
      words_after_power_up = words_after_power_up + 1;
      if (hops >= 2)
        words_crossing = words_crossing + 1;
      if (hops > longest_crossing)
        longest_crossing = hops;
    end
  endtask

  // Model step, compare and new inputs, all for cycle now. A word presented
  // at a tile input in cycle c leaves the tile in cycle c + 3 under slot
  // entry P(c), and slot_sync pulses in every cycle that is a multiple of 16
  // give P(c) = c mod 16. End tile words leave the slice two cycles later.
  always @(negedge clk) begin
    integer now;
    integer here;
    integer earlier;
    integer last;
    integer two_ago;
    integer slot;
    integer position;
    integer candidate;
    integer tile;
    integer segment;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [SELECT_WIDTH-1:0] select;
    logic valid;
    logic [DATA_WIDTH-1:0] data;
    logic [HOP_WIDTH-1:0] hops;
    logic expected_valid;
    logic [DATA_WIDTH-1:0] expected_data;
    logic [Q-1:0] expected_segments;
    logic north_valid;
    logic [DATA_WIDTH-1:0] north_data;
    logic [HOP_WIDTH-1:0] north_hops;
    logic south_valid;
    logic [DATA_WIDTH-1:0] south_data;
    logic [HOP_WIDTH-1:0] south_hops;

    now = cycle + 1;
    here = (now % HISTORY) * TILES;
    earlier = ((now + HISTORY - 3) % HISTORY) * TILES;
    last = ((now + HISTORY - 1) % HISTORY) * TILES;
    two_ago = ((now + HISTORY - 2) % HISTORY) * TILES;
    slot = (now + SLOTS - 3) % SLOTS;

    // tile outputs
    for (int k = 0; k < TILES; k++) begin
      for (int o = 0; o < STREAMS; o++) begin
        entry = table_entry[(k * STREAMS + o) * SLOTS + slot];
        if (entry[3]) begin
          valid = tile_in_valid[earlier + k][entry[2:0]];
          data = tile_in_data[earlier + k][DATA_WIDTH * entry[2:0] +: DATA_WIDTH];
          hops = tile_in_hops[earlier + k][HOP_WIDTH * entry[2:0] +: HOP_WIDTH];
          hops = hops == {HOP_WIDTH{1'b1}} ? hops : hops + 1'b1;
        end else begin
          valid = 1'b0;
          data = '0;
          hops = '0;
        end
        tile_out_valid[here + k][o] = valid;
        tile_out_data[here + k][DATA_WIDTH * o +: DATA_WIDTH] = data;
        tile_out_hops[here + k][HOP_WIDTH * o +: HOP_WIDTH] = hops;
      end
      // a select of 0 takes the west input at the same position on every side
      tile_segments[here + k] = {4{w_seg_history[(now + HISTORY - 1) % HISTORY][Q * k +: Q]}};
    end
    for (int i = 0; i < configured; i++) begin
      tile = configured_tile[i];
      segment = configured_segment[i];
      select = select_value[tile * SEGMENTS + segment];
      position = segment % Q;
      candidate = (position + select[1:0] * (Q / 4)) % Q;
      tile_segments[here + tile][segment] = select[2]
          ? e_seg_history[(now + HISTORY - 1) % HISTORY][Q * tile + candidate]
          : w_seg_history[(now + HISTORY - 1) % HISTORY][Q * tile + candidate];
    end

    // block-column stream outputs
    if (stream_checked) begin
      for (int k = 0; k < TILES; k++) begin
        for (int j = 0; j < SIDE_STREAMS; j++) begin
          expected_valid = tile_out_valid[here + k][j];
          expected_data = tile_out_data[here + k][DATA_WIDTH * j +: DATA_WIDTH];
          if (w_out_valid[SIDE_STREAMS * k + j] !== expected_valid
              || w_out_data[DATA_WIDTH * (SIDE_STREAMS * k + j) +: DATA_WIDTH] !== expected_data)
            stream_mismatch("w_out", SIDE_STREAMS * k + j, w_out_valid[SIDE_STREAMS * k + j],
                            w_out_data[DATA_WIDTH * (SIDE_STREAMS * k + j) +: DATA_WIDTH], expected_valid,
                            expected_data);
          count_word(expected_valid, tile_out_hops[here + k][HOP_WIDTH * j +: HOP_WIDTH]);
          expected_valid = tile_out_valid[here + k][SIDE_STREAMS + j];
          expected_data = tile_out_data[here + k][DATA_WIDTH * (SIDE_STREAMS + j) +: DATA_WIDTH];
          if (e_out_valid[SIDE_STREAMS * k + j] !== expected_valid
              || e_out_data[DATA_WIDTH * (SIDE_STREAMS * k + j) +: DATA_WIDTH] !== expected_data)
            stream_mismatch("e_out", SIDE_STREAMS * k + j, e_out_valid[SIDE_STREAMS * k + j],
                            e_out_data[DATA_WIDTH * (SIDE_STREAMS * k + j) +: DATA_WIDTH], expected_valid,
                            expected_data);
          count_word(expected_valid, tile_out_hops[here + k][HOP_WIDTH * (SIDE_STREAMS + j) +: HOP_WIDTH]);
          stream_compared = stream_compared + 2;
        end
      end
    end

    // column-end links, through requester 0 of each end unit
    if (link_checked) begin
      expected_valid = tile_out_valid[two_ago + TILES - 1][6];
      expected_data = expected_valid ? tile_out_data[two_ago + TILES - 1][DATA_WIDTH * 6 +: DATA_WIDTH] : '0;
      if (n_out_valid !== expected_valid || n_out_data !== expected_data)
        stream_mismatch("n_out", 0, n_out_valid, n_out_data, expected_valid, expected_data);
      count_word(expected_valid, tile_out_hops[two_ago + TILES - 1][HOP_WIDTH * 6 +: HOP_WIDTH]);
      expected_valid = tile_out_valid[two_ago][7];
      expected_data = expected_valid ? tile_out_data[two_ago][DATA_WIDTH * 7 +: DATA_WIDTH] : '0;
      if (s_out_valid !== expected_valid || s_out_data !== expected_data)
        stream_mismatch("s_out", 0, s_out_valid, s_out_data, expected_valid, expected_data);
      count_word(expected_valid, tile_out_hops[two_ago][HOP_WIDTH * 7 +: HOP_WIDTH]);
      stream_compared = stream_compared + 2;
    end

    // fallback segments, with selects that pick west or east inputs only
    if (segment_checked) begin
      for (int k = 0; k < TILES; k++) begin
        expected_segments = tile_segments[here + k][0 +: Q];
        if (w_seg_out[Q * k +: Q] !== expected_segments) begin
          failures = failures + 1;
          if (failures <= REPORT_LIMIT)
            $display("POWER-DOWN FAIL: w_seg_out of tile %0d is %h in cycle %0d, expected %h", k,
                     w_seg_out[Q * k +: Q], now, expected_segments);
        end
        expected_segments = tile_segments[here + k][Q +: Q];
        if (e_seg_out[Q * k +: Q] !== expected_segments) begin
          failures = failures + 1;
          if (failures <= REPORT_LIMIT)
            $display("POWER-DOWN FAIL: e_seg_out of tile %0d is %h in cycle %0d, expected %h", k,
                     e_seg_out[Q * k +: Q], now, expected_segments);
        end
      end
      if (n_seg_out !== tile_segments[last + TILES - 1][2 * Q +: Q]
          || s_seg_out !== tile_segments[last][3 * Q +: Q]) begin
        failures = failures + 1;
        if (failures <= REPORT_LIMIT)
          $display("POWER-DOWN FAIL: column-end segments %h %h in cycle %0d, expected %h %h", n_seg_out, s_seg_out,
                   now, tile_segments[last + TILES - 1][2 * Q +: Q], tile_segments[last][3 * Q +: Q]);
      end
      segment_compared = segment_compared + 2 * TILES * Q + 2 * Q;
    end

    // New inputs. Data changes with valid words only, streams are idle
    // while quiet, and one 32-bit word of each side's segments changes in
    // each cycle, to keep the gate-level simulation of eight tiles
    // affordable.
    w_in_valid = quiet ? '0 : $random;
    e_in_valid = quiet ? '0 : $random;
    n_in_valid = quiet ? 1'b0 : $random;
    s_in_valid = quiet ? 1'b0 : $random;
    for (int i = 0; i < SIDE_PORTS; i++) begin
      if (w_in_valid[i])
        w_in_data[DATA_WIDTH * i +: DATA_WIDTH] = {$random, $random};
      if (e_in_valid[i])
        e_in_data[DATA_WIDTH * i +: DATA_WIDTH] = {$random, $random};
    end
    if (n_in_valid)
      n_in_data = {$random, $random};
    if (s_in_valid)
      s_in_data = {$random, $random};
    w_seg_in[32 * (now % (TILES * Q / 32)) +: 32] = $random;
    e_seg_in[32 * (now % (TILES * Q / 32)) +: 32] = $random;
    n_seg_in[32 * (now % (Q / 32)) +: 32] = $random;
    s_seg_in[32 * (now % (Q / 32)) +: 32] = $random;
    slot_sync = now % SLOTS == 0;
    w_seg_history[now % HISTORY] = w_seg_in;
    e_seg_history[now % HISTORY] = e_seg_in;

    // tile inputs, the vertical ones from the neighbours' outputs of this cycle
    for (int k = 0; k < TILES; k++) begin
      if (k < TILES - 1) begin
        north_valid = tile_out_valid[here + k + 1][7];
        north_data = tile_out_data[here + k + 1][DATA_WIDTH * 7 +: DATA_WIDTH];
        north_hops = tile_out_hops[here + k + 1][HOP_WIDTH * 7 +: HOP_WIDTH];
      end else begin
        north_valid = n_in_valid_last;
        north_data = n_in_data_last;
        north_hops = '0;
      end
      if (k > 0) begin
        south_valid = tile_out_valid[here + k - 1][6];
        south_data = tile_out_data[here + k - 1][DATA_WIDTH * 6 +: DATA_WIDTH];
        south_hops = tile_out_hops[here + k - 1][HOP_WIDTH * 6 +: HOP_WIDTH];
      end else begin
        south_valid = s_in_valid_last;
        south_data = s_in_data_last;
        south_hops = '0;
      end
      tile_in_valid[here + k] = {south_valid, north_valid, e_in_valid[SIDE_STREAMS * k +: SIDE_STREAMS],
                                 w_in_valid[SIDE_STREAMS * k +: SIDE_STREAMS]};
      tile_in_data[here + k] = {south_data, north_data,
                                e_in_data[DATA_WIDTH * SIDE_STREAMS * k +: DATA_WIDTH * SIDE_STREAMS],
                                w_in_data[DATA_WIDTH * SIDE_STREAMS * k +: DATA_WIDTH * SIDE_STREAMS]};
      tile_in_hops[here + k] = {south_hops, north_hops, {2 * SIDE_STREAMS * HOP_WIDTH{1'b0}}};
    end
    n_in_valid_last = n_in_valid;
    n_in_data_last = n_in_data;
    s_in_valid_last = s_in_valid;
    s_in_data_last = s_in_data;
    if (port_checking && !powered)
      dark_cycles = dark_cycles + 1;
  end

  // no unknown at a port or at an always-on flop, sampled late in the low
  // phase so that the clock gates' latches have settled
  always @(negedge clk) begin
    #0.3;
    if (port_checking) begin
      port_samples = port_samples + 1;
      if (^{prdata, pready, pslverr, pwr_req, w_out_valid, w_out_data, w_seg_out, e_out_valid, e_out_data,
            e_seg_out, n_out_valid, n_out_data, n_seg_out, s_out_valid, s_out_data, s_seg_out} === 1'bx) begin
        failures = failures + 1;
        if (failures <= REPORT_LIMIT)
          report_ports();
      end
    end
    if (state_checking) begin
      state_samples = state_samples + 1;
      if (^scan_out === 1'bx) begin
        failures = failures + 1;
        if (failures <= REPORT_LIMIT)
          $display("POWER-DOWN FAIL: unknown at scan_out %b in cycle %0d (%0s)", scan_out, cycle,
                   powered ? "powered" : "dark");
      end
      if (!always_on_inputs_known()) begin
        failures = failures + 1;
        if (failures <= REPORT_LIMIT)
          report_always_on_inputs();
      end
    end
  end

  localparam int PORT_BITS = $bits({prdata, pready, pslverr, pwr_req, w_out_valid, w_out_data, w_seg_out,
                                    e_out_valid, e_out_data, e_seg_out, n_out_valid, n_out_data, n_seg_out,
                                    s_out_valid, s_out_data, s_seg_out, scan_out});

  function automatic logic unknown(input logic [SIDE_PORTS*DATA_WIDTH-1:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic report_ports();
    $write("POWER-DOWN FAIL: unknown in cycle %0d (%0s) at", cycle, powered ? "powered" : "dark");
    if (unknown({prdata, pready, pslverr})) $write(" apb");
    if (unknown(pwr_req)) $write(" pwr_req");
    for (int k = 0; k < TILES; k++) begin
      if (unknown({w_out_valid[SIDE_STREAMS * k +: SIDE_STREAMS],
                   w_out_data[DATA_WIDTH * SIDE_STREAMS * k +: DATA_WIDTH * SIDE_STREAMS]}))
        $write(" w_out(tile %0d)", k);
      if (unknown({e_out_valid[SIDE_STREAMS * k +: SIDE_STREAMS],
                   e_out_data[DATA_WIDTH * SIDE_STREAMS * k +: DATA_WIDTH * SIDE_STREAMS]}))
        $write(" e_out(tile %0d)", k);
      if (unknown({w_seg_out[Q * k +: Q], e_seg_out[Q * k +: Q]}))
        $write(" seg_out(tile %0d)", k);
    end
    if (unknown({n_out_valid, n_out_data})) $write(" n_out");
    if (unknown({s_out_valid, s_out_data})) $write(" s_out");
    if (unknown({n_seg_out, s_seg_out})) $write(" column-end seg_out");
    $display("");
  endtask

  task automatic steps(input integer count);
    repeat (count) @(negedge clk);
  endtask

  // Power manager. The rail comes up on a request and is acknowledged once
  // it is up, and it goes down when the request falls. A rail that comes up
  // starts from unknown contents, and a dark rail drives unknown outputs.
  integer rail_downs = 0;

  initial begin
    pwr_ack = 1'b0;
    forever begin
      wait (pwr_req === 1'b1);
      steps(RAIL_CYCLES);
      restore_domain();
      powered = 1'b1;
      #0.1;
      if (!domain_contents_lost()) begin
        failures = failures + 1;
        $display("POWER-DOWN FAIL: a VDD_XB flop kept a known value through power-down in cycle %0d", cycle);
      end
      steps(RAIL_CYCLES);
      #0.13;
      pwr_ack = 1'b1;
      wait (pwr_req === 1'b0);
      steps(RAIL_CYCLES);
      powered = 1'b0;
      lose_domain();
      rail_downs = rail_downs + 1;
      steps(RAIL_CYCLES);
      #0.13;
      pwr_ack = 1'b0;
    end
  end

  // APB master, starting a transfer straight after the last where it can
  realtime apb_ended = -1.0;

  task automatic apb_access(input logic write, input logic [3:0] node, input logic [5:0] word,
                            input logic [31:0] data, output logic [31:0] read_data, output logic error);
    integer waited;
    if ($realtime != apb_ended)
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
    while (pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      waited = waited + 1;
      @(posedge pclk);
    end
    if (pready !== 1'b1) begin
      failures = failures + 1;
      $display("POWER-DOWN FAIL: no pready for node %0d word %0d in cycle %0d", node, word, cycle);
    end
    read_data = prdata;
    error = pslverr;
    apb_accesses = apb_accesses + 1;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = $random;
    pwdata = $random;
    apb_ended = $realtime;
  endtask

  task automatic expect_access(input logic write, input logic [3:0] node, input logic [5:0] word,
                               input logic [31:0] data, input logic expected_error, input logic check_data,
                               input logic [31:0] expected_data);
    logic [31:0] read_data;
    logic error;
    apb_access(write, node, word, data, read_data, error);
    if (error !== expected_error || (check_data && read_data !== expected_data)) begin
      failures = failures + 1;
      $display("POWER-DOWN FAIL: %0s node %0d word %0d answers %h error %b in cycle %0d (%0s), expected %0s%h error %b",
               write ? "write" : "read", node, word, read_data, error, cycle, powered ? "powered" : "dark",
               check_data ? "" : "any data, ", expected_data, expected_error);
    end
  endtask

  // STATUS polled until the sequencer reaches the state, then read in full
  task automatic wait_status(input logic [31:0] expected);
    logic [31:0] read_data;
    logic error;
    integer polls;
    polls = 0;
    read_data = '1;
    while (read_data[2:0] !== expected[2:0] && polls < POLL_LIMIT) begin
      apb_access(1'b0, POWER_NODE, STATUS_WORD, 32'd0, read_data, error);
      polls = polls + 1;
    end
    if (read_data !== expected || error !== 1'b0) begin
      failures = failures + 1;
      $display("POWER-DOWN FAIL: STATUS reads %h error %b after %0d polls in cycle %0d, expected %h", read_data,
               error, polls, cycle, expected);
    end
  endtask

  // Slot table words with random entries, or, for the north and south
  // outputs, mostly passing the opposite vertical input on, so that words
  // travel through several tiles.
  task automatic write_slot_word(input integer k, input integer word, input logic through, inout integer state);
    logic [31:0] value;
    logic [31:0] draw;
    integer o;
    o = word / 2;
    for (int r = 0; r < 8; r++) begin
      draw = $random(state);
      if (through && o == 6 && draw[2:0] != 3'd0)
        value[4 * r +: 4] = 4'hf;
      else if (through && o == 7 && draw[2:0] != 3'd0)
        value[4 * r +: 4] = 4'he;
      else
        value[4 * r +: 4] = draw[7:4];
    end
    expect_access(1'b1, 4'(k), 6'(word), value, 1'b0, 1'b1, 32'd0);
    for (int r = 0; r < 8; r++)
      table_entry[(k * STREAMS + o) * SLOTS + 8 * (word % 2) + r] = value[4 * r +: 4];
  endtask

  task automatic read_slot_word(input integer k, input integer word);
    logic [31:0] value;
    integer o;
    o = word / 2;
    for (int r = 0; r < 8; r++)
      value[4 * r +: 4] = table_entry[(k * STREAMS + o) * SLOTS + 8 * (word % 2) + r];
    expect_access(1'b0, 4'(k), 6'(word), 32'd0, 1'b0, 1'b1, value);
  endtask

  // Before power-down the end tiles' vertical outputs feed the column-end
  // FIFOs, and a table in a middle tile and a block-column output add
  // traffic.
  task automatic first_load(inout integer state);
    write_slot_word(TILES - 1, 12, 1'b0, state);
    write_slot_word(0, 15, 1'b0, state);
    write_slot_word(3, 13, 1'b0, state);
    write_slot_word(5, 2, 1'b0, state);
  endtask

  // A word at tile 0's south input in slot 0 meets slot 3k in tile k, so
  // each tile's north table gets the half that holds that slot and the
  // word crosses all eight tiles. Words leave southward through two tiles,
  // and two block-column outputs take random sources.
  task automatic reload(inout integer state);
    for (int k = 0; k < TILES; k++)
      write_slot_word(k, 12 + (3 * k) % SLOTS / 8, 1'b1, state);
    write_slot_word(1, 14, 1'b1, state);
    write_slot_word(0, 14, 1'b1, state);
    write_slot_word(4, 6, 1'b0, state);
    write_slot_word(2, 1, 1'b0, state);
  endtask

  // selects of 0 to 7 pick west or east inputs, which the model follows
  task automatic write_select(input integer k, input integer word, input logic [31:0] value);
    logic [31:0] kept;
    kept = value & 32'h7777_7777;
    expect_access(1'b1, 4'(k), 6'(word), kept, 1'b0, 1'b1, 32'd0);
    for (int r = 0; r < 8; r++) begin
      select_value[k * SEGMENTS + 8 * (word - SELECT_BASE) + r] = kept[4 * r +: 4];
      configured_tile[configured] = k;
      configured_segment[configured] = 8 * (word - SELECT_BASE) + r;
      configured = configured + 1;
    end
  endtask

  task automatic read_select(input integer k, input integer word);
    logic [31:0] value;
    for (int r = 0; r < 8; r++)
      value[4 * r +: 4] = select_value[k * SEGMENTS + 8 * (word - SELECT_BASE) + r];
    expect_access(1'b0, 4'(k), 6'(word), 32'd0, 1'b0, 1'b1, value);
  endtask

  integer traffic_cycles = 0;

  // progress of a long run, written out as it goes
  string phase = "reset";

  always @(negedge clk) begin
    if (cycle % 500 == 0) begin
      $display("progress: cycle %0d, %0s, %0d APB accesses, %0d errors", cycle, phase, apb_accesses, failures);
      $fflush;
    end
    if (failures >= REPORT_LIMIT) begin
      $display("POWER-DOWN FAIL: stopped after %0d errors in cycle %0d (%0s)", failures, cycle, phase);
      $finish;
    end
  end

  task automatic traffic(input integer count);
    steps(count);
    traffic_cycles = traffic_cycles + count;
  endtask

  integer seed = 1;

  initial begin
    rst_n = 1'b0;
    por_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    slot_sync = 1'b0;
    for (int word = 0; word < SIDE_PORTS * DATA_WIDTH / 32; word++) begin
      w_in_data[32 * word +: 32] = $random;
      e_in_data[32 * word +: 32] = $random;
    end
    for (int word = 0; word < TILES * Q / 32; word++) begin
      w_seg_in[32 * word +: 32] = $random;
      e_seg_in[32 * word +: 32] = $random;
    end
    n_in_data = {$random, $random};
    s_in_data = {$random, $random};
    n_seg_in = {$random, $random};
    s_seg_in = {$random, $random};

    // the rail is off at power-on, so the resets run with the domain dark
    lose_domain();
    steps(RESET_CYCLES);
    rst_n = 1'b1;
    por_n = 1'b1;
    presetn = 1'b1;
    steps(RELEASE_CYCLES);
    port_checking = 1'b1;
    stream_checked = 1'b1;
    link_checked = 1'b1;
    segment_checked = 1'b1;

    phase = "power-up at power-on";
    expect_access(1'b1, POWER_NODE, COMMAND_WORD, POWER_UP, 1'b0, 1'b1, 32'd0);
    wait_status(STATUS_ON);

    // Storage without reset is written before the always-on flops are
    // checked: the turned-back FIFOs while the first tables are loaded, the
    // end tiles' FIFOs by their traffic.
    phase = "first load";
    link_checked = 1'b0;
    stream_checked = 1'b0;
    expect_access(1'b1, NORTH_NODE, CONTROL_WORD, CONTROL_TURN_BACK, 1'b0, 1'b1, 32'd0);
    expect_access(1'b1, SOUTH_NODE, CONTROL_WORD, CONTROL_TURN_BACK, 1'b0, 1'b1, 32'd0);
    first_load(seed);
    steps(SETTLE_CYCLES);
    stream_checked = 1'b1;
    expect_access(1'b1, NORTH_NODE, CONTROL_WORD, CONTROL_RESET, 1'b0, 1'b1, 32'd0);
    expect_access(1'b1, SOUTH_NODE, CONTROL_WORD, CONTROL_RESET, 1'b0, 1'b1, 32'd0);
    steps(SETTLE_CYCLES);
    link_checked = 1'b1;
    state_checking = 1'b1;
    phase = "traffic before power-down";
    traffic(FIRST_TRAFFIC_CYCLES);

    // power-down through the sequencer, then the model's outputs are all invalid
    phase = "power-down";
    stream_checked = 1'b0;
    link_checked = 1'b0;
    expect_access(1'b1, POWER_NODE, COMMAND_WORD, POWER_DOWN, 1'b0, 1'b1, 32'd0);
    wait_status(STATUS_OFF);
    if (powered || rail_downs != 1) begin
      failures = failures + 1;
      $display("POWER-DOWN FAIL: the sequencer reached OFF in cycle %0d with the rail still on", cycle);
    end
    clear_tables();
    steps(HISTORY);
    stream_checked = 1'b1;
    link_checked = 1'b1;

    // dark: traffic, a fallback reconfiguration, slot words and power-down refused
    phase = "dark";
    segment_checked = 1'b0;
    write_select(TILES - 1, SELECT_BASE + 16, $random);
    steps(SETTLE_CYCLES);
    segment_checked = 1'b1;
    read_select(TILES - 1, SELECT_BASE + 16);
    expect_access(1'b1, 4'd3, 6'd6, 32'hffff_ffff, 1'b1, 1'b1, 32'd0);
    expect_access(1'b0, 4'd6, 6'd13, 32'd0, 1'b1, 1'b1, 32'd0);
    expect_access(1'b1, POWER_NODE, COMMAND_WORD, POWER_DOWN, 1'b1, 1'b1, 32'd0);
    wait_status(STATUS_OFF);

    // power-up, with every stream output invalid until the tables are reloaded
    phase = "power-up";
    expect_access(1'b1, POWER_NODE, COMMAND_WORD, POWER_UP, 1'b0, 1'b1, 32'd0);
    wait_status(STATUS_ON);
    phase = "reload";
    stream_checked = 1'b0;
    link_checked = 1'b0;
    quiet = 1'b1;
    reload(seed);
    read_slot_word(TILES - 1, 12 + (3 * (TILES - 1)) % SLOTS / 8);
    quiet = 1'b0;
    steps(SETTLE_CYCLES);
    phase = "traffic after power-up";
    after_power_up = 1'b1;
    stream_checked = 1'b1;
    link_checked = 1'b1;
    traffic(LAST_TRAFFIC_CYCLES);

    $display("figures: %0d clk cycles, %0d dark after the reset, %0d of traffic alone, %0d APB accesses, %0d rail switch-offs",
             cycle, dark_cycles, traffic_cycles, apb_accesses, rail_downs);
    $display("figures: %0d VDD_XB cells forced, %0d always-on flop and clock gate input pins checked in %0d cycles",
             FORCED_CELLS, CHECKED_PINS, state_samples);
    $display("figures: %0d port bits checked in %0d cycles, %0d stream outputs and %0d segment bits compared",
             PORT_BITS, port_samples, stream_compared, segment_compared);
    $display("figures: %0d valid words checked after power-up, %0d of them crossed two or more tiles, longest %0d tiles",
             words_after_power_up, words_crossing, longest_crossing);
    if (failures == 0 && words_crossing > 0 && state_samples > 0)
      $display("POWER-DOWN PASS");
    else
      $display("POWER-DOWN FAIL: %0d errors", failures);
    $finish;
  end

  initial begin
    #20000;
    $display("POWER-DOWN FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
