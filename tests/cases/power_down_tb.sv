`timescale 1ns/1ps

module power_down_tb;

  import eland_pkg::*;

  localparam int Q = SIDE_SEGMENTS;
  localparam logic [2:0] TILE = 3'd5;
  localparam int REPORT_LIMIT = 12;
  localparam int TRAFFIC_CYCLES = 160;
  localparam int OFF_CYCLES = 120;
  localparam int STEP_CYCLES = 16;

  logic clk;
  logic [2:0] w_in_valid;
  logic [3*DATA_WIDTH-1:0] w_in_data;
  logic [2:0] w_out_valid;
  logic [3*DATA_WIDTH-1:0] w_out_data;
  logic [Q-1:0] w_seg_in;
  logic [Q-1:0] w_seg_out;
  logic [2:0] e_in_valid;
  logic [3*DATA_WIDTH-1:0] e_in_data;
  logic [2:0] e_out_valid;
  logic [3*DATA_WIDTH-1:0] e_out_data;
  logic [Q-1:0] e_seg_in;
  logic [Q-1:0] e_seg_out;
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
  logic [3:0] chain_in_count;
  logic chain_in_reset;
  logic chain_in_xb_reset;
  logic chain_in_xb_clock_on;
  logic chain_in_clamp_open;
  logic chain_in_req_valid;
  logic chain_in_req_write;
  logic [3:0] chain_in_req_node;
  logic [5:0] chain_in_req_word;
  logic [31:0] chain_in_req_data;
  logic [3:0] chain_out_count;
  logic chain_out_reset;
  logic chain_out_xb_reset;
  logic chain_out_xb_clock_on;
  logic chain_out_clamp_open;
  logic chain_out_req_valid;
  logic chain_out_req_write;
  logic [3:0] chain_out_req_node;
  logic [5:0] chain_out_req_word;
  logic [31:0] chain_out_req_data;
  logic resp_out_valid;
  logic resp_out_error;
  logic [31:0] resp_out_data;
  logic [TILE_CHAINS-1:0] scan_out;

  eland_tile dut (
    .clk(clk),
    .tile_id(TILE),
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
    .s_seg_out(s_seg_out),
    .chain_in_count(chain_in_count),
    .chain_in_reset(chain_in_reset),
    .chain_in_xb_reset(chain_in_xb_reset),
    .chain_in_xb_clock_on(chain_in_xb_clock_on),
    .chain_in_clamp_open(chain_in_clamp_open),
    .chain_in_req_valid(chain_in_req_valid),
    .chain_in_req_write(chain_in_req_write),
    .chain_in_req_node(chain_in_req_node),
    .chain_in_req_word(chain_in_req_word),
    .chain_in_req_data(chain_in_req_data),
    .chain_out_count(chain_out_count),
    .chain_out_reset(chain_out_reset),
    .chain_out_xb_reset(chain_out_xb_reset),
    .chain_out_xb_clock_on(chain_out_xb_clock_on),
    .chain_out_clamp_open(chain_out_clamp_open),
    .chain_out_req_valid(chain_out_req_valid),
    .chain_out_req_write(chain_out_req_write),
    .chain_out_req_node(chain_out_req_node),
    .chain_out_req_word(chain_out_req_word),
    .chain_out_req_data(chain_out_req_data),
    .resp_in_valid(1'b0),
    .resp_in_error(1'b0),
    .resp_in_data('0),
    .resp_out_valid(resp_out_valid),
    .resp_out_error(resp_out_error),
    .resp_out_data(resp_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.4715 clk = ~clk;
  end

  integer cycle = 0;
  integer failures = 0;
  logic checking = 1'b0;
  logic powered = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // forces on every VDD_XB cell output, and the always-on flop inputs, from the netlist
  `include `POWER_DOWN_CELLS

  // stream inputs and their slots, kept for the crossbar's expected outputs
  logic [STREAMS-1:0] in_valid;
  logic [STREAMS*DATA_WIDTH-1:0] in_data;
  logic [STREAMS-1:0] valid_history [0:3];
  logic [STREAMS*DATA_WIDTH-1:0] data_history [0:3];
  logic [3:0] slot_history [0:3];
  logic [ENTRY_WIDTH-1:0] slot_table [0:STREAMS*SLOTS-1];
  logic traffic_checked = 1'b0;
  integer traffic_compared = 0;

  assign {s_in_valid, n_in_valid, e_in_valid, w_in_valid} = in_valid;
  assign {s_in_data, n_in_data, e_in_data, w_in_data} = in_data;

  always @(negedge clk) begin
    logic [STREAMS-1:0] out_valid;
    logic [STREAMS*DATA_WIDTH-1:0] out_data;
    logic [ENTRY_WIDTH-1:0] entry;
    logic expected_valid;
    logic [DATA_WIDTH-1:0] expected_data;

    // outputs now are the words presented three cycles ago
    out_valid = {s_out_valid, n_out_valid, e_out_valid, w_out_valid};
    out_data = {s_out_data, n_out_data, e_out_data, w_out_data};
    if (traffic_checked) begin
      for (int o = 0; o < STREAMS; o++) begin
        entry = slot_table[SLOTS * o + slot_history[2]];
        expected_valid = entry[3] ? valid_history[2][entry[2:0]] : 1'b0;
        expected_data = entry[3] ? data_history[2][DATA_WIDTH * entry[2:0] +: DATA_WIDTH] : '0;
        traffic_compared = traffic_compared + 1;
        if (out_valid[o] !== expected_valid || out_data[DATA_WIDTH * o +: DATA_WIDTH] !== expected_data) begin
          failures = failures + 1;
          if (failures <= REPORT_LIMIT)
            $display("POWER-DOWN FAIL: output %0d carries %b %h in cycle %0d, expected %b %h", o, out_valid[o],
                     out_data[DATA_WIDTH * o +: DATA_WIDTH], cycle, expected_valid, expected_data);
        end
      end
    end

    for (int k = 3; k > 0; k--) begin
      valid_history[k] = valid_history[k - 1];
      data_history[k] = data_history[k - 1];
      slot_history[k] = slot_history[k - 1];
    end
    in_valid = $random;
    for (int i = 0; i < 2 * STREAMS; i++)
      in_data[32 * i +: 32] = $random;
    valid_history[0] = in_valid;
    data_history[0] = in_data;
    // the slot of the words presented in this cycle, from the count of the last
    slot_history[0] = chain_in_count + TILE + 4'd1;
    chain_in_count = chain_in_count + 4'd1;

    for (int word = 0; word < Q / 32; word++) begin
      w_seg_in[32*word +: 32] = $random;
      e_seg_in[32*word +: 32] = $random;
      n_seg_in[32*word +: 32] = $random;
      s_seg_in[32*word +: 32] = $random;
    end
  end

  // no unknown at a port or at an always-on flop, sampled late in the low
  // phase so that the clock gates' latches have settled
  always @(negedge clk) begin
    #0.3;
    if (checking) begin
      if (^{w_out_valid, w_out_data, w_seg_out, e_out_valid, e_out_data, e_seg_out, n_out_valid, n_out_data,
            n_seg_out, s_out_valid, s_out_data, s_seg_out, chain_out_count, chain_out_reset, chain_out_xb_reset,
            chain_out_xb_clock_on, chain_out_clamp_open, chain_out_req_valid, chain_out_req_write,
            chain_out_req_node, chain_out_req_word, chain_out_req_data, resp_out_valid, resp_out_error,
            resp_out_data, scan_out} === 1'bx) begin
        failures = failures + 1;
        if (failures <= REPORT_LIMIT)
          report_ports();
      end
      if (!always_on_inputs_known()) begin
        failures = failures + 1;
        if (failures <= REPORT_LIMIT)
          report_always_on_inputs();
      end
    end
  end

  function automatic logic unknown(input logic [3*DATA_WIDTH-1:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic report_ports();
    $write("POWER-DOWN FAIL: unknown in cycle %0d (%0s) at", cycle, powered ? "powered" : "dark");
    if (unknown(w_out_valid) || unknown(w_out_data)) $write(" w_out");
    if (unknown(e_out_valid) || unknown(e_out_data)) $write(" e_out");
    if (unknown(n_out_valid) || unknown(n_out_data)) $write(" n_out");
    if (unknown(s_out_valid) || unknown(s_out_data)) $write(" s_out");
    if (unknown(w_seg_out) || unknown(e_seg_out) || unknown(n_seg_out) || unknown(s_seg_out)) $write(" seg_out");
    if (unknown({resp_out_valid, resp_out_error, resp_out_data})) $write(" resp_out");
    if (unknown({chain_out_count, chain_out_reset, chain_out_xb_reset, chain_out_xb_clock_on, chain_out_clamp_open,
                 chain_out_req_valid, chain_out_req_write, chain_out_req_node, chain_out_req_word,
                 chain_out_req_data})) $write(" chain_out");
    if (unknown(scan_out)) $write(" scan_out");
    $display("");
  endtask

  // configuration requests through the chain, one in flight
  task automatic request(input logic write, input logic [5:0] word, input logic [31:0] data,
                         output logic error, output logic [31:0] read_data);
    integer waited;
    @(negedge clk);
    chain_in_req_valid = 1'b1;
    chain_in_req_write = write;
    chain_in_req_node = {1'b0, TILE};
    chain_in_req_word = word;
    chain_in_req_data = data;
    @(negedge clk);
    chain_in_req_valid = 1'b0;
    chain_in_req_write = $random;
    chain_in_req_node = $random;
    chain_in_req_word = $random;
    chain_in_req_data = $random;
    waited = 0;
    while (resp_out_valid !== 1'b1 && waited < 8) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (resp_out_valid !== 1'b1) begin
      failures = failures + 1;
      $display("POWER-DOWN FAIL: no response to the request for word %0d in cycle %0d", word, cycle);
    end
    error = resp_out_error;
    read_data = resp_out_data;
  endtask

  task automatic steps(input integer count);
    repeat (count) @(negedge clk);
  endtask

  // the power sequencer's steps, as the chain fields carry them
  task automatic power_up();
    powered = 1'b1;
    restore_domain();
    #0.1;
    if (!domain_contents_lost()) begin
      failures = failures + 1;
      $display("POWER-DOWN FAIL: a VDD_XB flop kept a known value through power-down in cycle %0d", cycle);
    end
    steps(STEP_CYCLES);
    chain_in_xb_clock_on = 1'b1;
    steps(STEP_CYCLES);
    chain_in_xb_reset = 1'b0;
    steps(STEP_CYCLES);
    chain_in_clamp_open = 1'b1;
    // tables reset to empty slots, so every output is invalid with zero data
    for (int k = 0; k < STREAMS * SLOTS; k++)
      slot_table[k] = '0;
    traffic_checked = 1'b1;
    steps(STEP_CYCLES);
  endtask

  task automatic power_down();
    traffic_checked = 1'b0;
    chain_in_clamp_open = 1'b0;
    steps(STEP_CYCLES);
    chain_in_xb_reset = 1'b1;
    steps(STEP_CYCLES);
    chain_in_xb_clock_on = 1'b0;
    steps(STEP_CYCLES);
    powered = 1'b0;
    lose_domain();
  endtask

  // accesses while the domain is dark, selects served and slot words refused
  task automatic dark_accesses();
    logic error;
    logic [31:0] read_data;
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      value = $random;
      request(1'b1, 6'(SELECT_BASE + k), value, error, read_data);
      request(1'b0, 6'(SELECT_BASE + k), 32'd0, error, read_data);
      if (error !== 1'b0 || read_data !== value) begin
        failures = failures + 1;
        $display("POWER-DOWN FAIL: select word %0d reads %h error %b while dark, %h written", SELECT_BASE + k,
                 read_data, error, value);
      end
      request(k[0], 6'(k * 5), value, error, read_data);
      if (error !== 1'b1 || read_data !== '0) begin
        failures = failures + 1;
        $display("POWER-DOWN FAIL: slot word %0d answers error %b data %h while dark", k * 5, error, read_data);
      end
    end
  endtask

  // every slot table written and read back, then checked against traffic
  task automatic reload_and_pass(input integer seed);
    logic error;
    logic [31:0] read_data;
    logic [31:0] value;
    integer state;
    state = seed;
    traffic_checked = 1'b0;
    for (int word = 0; word < SLOT_WORDS; word++) begin
      value = $random(state);
      request(1'b1, 6'(word), value, error, read_data);
      if (error !== 1'b0) begin
        failures = failures + 1;
        $display("POWER-DOWN FAIL: slot word %0d write refused after power-up", word);
      end
      for (int r = 0; r < 8; r++)
        slot_table[SLOTS * (word / 2) + 8 * (word % 2) + r] = value[4*r +: 4];
    end
    for (int word = 0; word < SLOT_WORDS; word++) begin
      request(1'b0, 6'(word), 32'd0, error, read_data);
      for (int r = 0; r < 8; r++)
        value[4*r +: 4] = slot_table[SLOTS * (word / 2) + 8 * (word % 2) + r];
      if (error !== 1'b0 || read_data !== value) begin
        failures = failures + 1;
        $display("POWER-DOWN FAIL: slot word %0d reads %h error %b, %h written", word, read_data, error, value);
      end
    end
    steps(4);
    traffic_checked = 1'b1;
    steps(TRAFFIC_CYCLES);
  endtask

  integer off_phases = 0;
  integer on_phases = 0;

  initial begin
    chain_in_count = '0;
    chain_in_reset = 1'b1;
    chain_in_xb_reset = 1'b1;
    chain_in_xb_clock_on = 1'b0;
    chain_in_clamp_open = 1'b0;
    chain_in_req_valid = 1'b0;
    chain_in_req_write = 1'b0;
    chain_in_req_node = '0;
    chain_in_req_word = '0;
    chain_in_req_data = '0;
    for (int k = 0; k < STREAMS * SLOTS; k++)
      slot_table[k] = '0;
    for (int k = 0; k < 4; k++) begin
      valid_history[k] = '0;
      data_history[k] = '0;
      slot_history[k] = '0;
    end

    // the rail is off at power-on, so the core reset runs with the domain dark
    lose_domain();
    steps(24);
    chain_in_reset = 1'b0;
    steps(12);
    checking = 1'b1;

    repeat (2) begin
      dark_accesses();
      steps(OFF_CYCLES);
      off_phases = off_phases + 1;
      power_up();
      reload_and_pass(off_phases);
      on_phases = on_phases + 1;
      power_down();
    end

    $display("off phases %0d, on phases %0d, cells forced %0d, always-on flop pins checked %0d, outputs compared %0d",
             off_phases, on_phases, FORCED_CELLS, CHECKED_PINS, traffic_compared);
    if (failures == 0 && traffic_compared > 0)
      $display("POWER-DOWN PASS");
    else
      $display("POWER-DOWN FAIL: %0d errors", failures);
    $finish;
  end

  initial begin
    #5000;
    $display("POWER-DOWN FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
