`timescale 1ns/1ps

module scan_shift_tile_tb;

  import eland_pkg::*;

  localparam int Q = SIDE_SEGMENTS;

  // chain lengths and inversions traced from the netlist
  `include `CHAIN_PARAMETERS

  logic clk;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  eland_tile dut (
    .clk(clk),
    .tile_id(3'd0),
    .w_in_valid('0),
    .w_in_data('0),
    .w_out_valid(),
    .w_out_data(),
    .w_seg_in('0),
    .w_seg_out(),
    .e_in_valid('0),
    .e_in_data('0),
    .e_out_valid(),
    .e_out_data(),
    .e_seg_in('0),
    .e_seg_out(),
    .n_in_valid(1'b0),
    .n_in_data('0),
    .n_out_valid(),
    .n_out_data(),
    .n_seg_in('0),
    .n_seg_out(),
    .s_in_valid(1'b0),
    .s_in_data('0),
    .s_out_valid(),
    .s_out_data(),
    .s_seg_in('0),
    .s_seg_out(),
    .chain_in_count('0),
    .chain_in_reset(1'b0),
    .chain_in_xb_reset(1'b1),
    .chain_in_xb_clock_on(1'b0),
    .chain_in_clamp_open(1'b0),
    .chain_in_req_valid(1'b0),
    .chain_in_req_write(1'b0),
    .chain_in_req_node('0),
    .chain_in_req_word('0),
    .chain_in_req_data('0),
    .chain_out_count(),
    .chain_out_reset(),
    .chain_out_xb_reset(),
    .chain_out_xb_clock_on(),
    .chain_out_clamp_open(),
    .chain_out_req_valid(),
    .chain_out_req_write(),
    .chain_out_req_node(),
    .chain_out_req_word(),
    .chain_out_req_data(),
    .resp_in_valid(1'b0),
    .resp_in_error(1'b0),
    .resp_in_data('0),
    .resp_out_valid(),
    .resp_out_error(),
    .resp_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  `include "scan_shift_pattern.svh"

  initial begin
    scan_in = '0;
    shift_all();
    $finish;
  end

endmodule
