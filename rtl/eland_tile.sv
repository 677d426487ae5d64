module eland_tile
  import eland_pkg::*;
(
  input  logic clk,
  input  logic [2:0] tile_id,

  input  logic [SIDE_STREAMS-1:0] w_in_valid,
  input  logic [SIDE_STREAMS*DATA_WIDTH-1:0] w_in_data,
  output logic [SIDE_STREAMS-1:0] w_out_valid,
  output logic [SIDE_STREAMS*DATA_WIDTH-1:0] w_out_data,
  input  logic [SIDE_SEGMENTS-1:0] w_seg_in,
  output logic [SIDE_SEGMENTS-1:0] w_seg_out,

  input  logic [SIDE_STREAMS-1:0] e_in_valid,
  input  logic [SIDE_STREAMS*DATA_WIDTH-1:0] e_in_data,
  output logic [SIDE_STREAMS-1:0] e_out_valid,
  output logic [SIDE_STREAMS*DATA_WIDTH-1:0] e_out_data,
  input  logic [SIDE_SEGMENTS-1:0] e_seg_in,
  output logic [SIDE_SEGMENTS-1:0] e_seg_out,

  input  logic n_in_valid,
  input  logic [DATA_WIDTH-1:0] n_in_data,
  output logic n_out_valid,
  output logic [DATA_WIDTH-1:0] n_out_data,
  input  logic [SIDE_SEGMENTS-1:0] n_seg_in,
  output logic [SIDE_SEGMENTS-1:0] n_seg_out,

  input  logic s_in_valid,
  input  logic [DATA_WIDTH-1:0] s_in_data,
  output logic s_out_valid,
  output logic [DATA_WIDTH-1:0] s_out_data,
  input  logic [SIDE_SEGMENTS-1:0] s_seg_in,
  output logic [SIDE_SEGMENTS-1:0] s_seg_out,

  input  logic [SLOT_WIDTH-1:0] chain_in_count,
  input  logic chain_in_reset,
  input  logic chain_in_xb_reset,
  input  logic chain_in_xb_clock_on,
  input  logic chain_in_clamp_open,
  input  logic chain_in_req_valid,
  input  logic chain_in_req_write,
  input  logic [NODE_WIDTH-1:0] chain_in_req_node,
  input  logic [WORD_INDEX_WIDTH-1:0] chain_in_req_word,
  input  logic [WORD_WIDTH-1:0] chain_in_req_data,

  output logic [SLOT_WIDTH-1:0] chain_out_count,
  output logic chain_out_reset,
  output logic chain_out_xb_reset,
  output logic chain_out_xb_clock_on,
  output logic chain_out_clamp_open,
  output logic chain_out_req_valid,
  output logic chain_out_req_write,
  output logic [NODE_WIDTH-1:0] chain_out_req_node,
  output logic [WORD_INDEX_WIDTH-1:0] chain_out_req_word,
  output logic [WORD_WIDTH-1:0] chain_out_req_data,

  input  logic resp_in_valid,
  input  logic resp_in_error,
  input  logic [WORD_WIDTH-1:0] resp_in_data,
  output logic resp_out_valid,
  output logic resp_out_error,
  output logic [WORD_WIDTH-1:0] resp_out_data,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic local_reset;
  logic [SLOTS-1:0] slot;
  logic xb_reset;
  logic xb_clock_on;
  logic clamp_open;
  logic xb_clk;

  logic [WORD_WIDTH-1:0] write_data;
  logic slot_write;
  logic [3:0] slot_word;
  logic [WORD_WIDTH-1:0] slot_read_data;
  logic select_write;
  logic [SELECT_WORDS-1:0] select_word;
  logic [WORD_INDEX_WIDTH-1:0] select_index;
  logic [WORD_WIDTH-1:0] select_read_data;

  // chain node
  eland_slot_seq u_slot_seq (
    .clk(clk),
    .tile_id(tile_id),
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
    .resp_in_valid(resp_in_valid),
    .resp_in_error(resp_in_error),
    .resp_in_data(resp_in_data),
    .resp_out_valid(resp_out_valid),
    .resp_out_error(resp_out_error),
    .resp_out_data(resp_out_data),
    .local_reset(local_reset),
    .slot(slot),
    .xb_reset(xb_reset),
    .xb_clock_on(xb_clock_on),
    .clamp_open(clamp_open),
    .write_data(write_data),
    .slot_write(slot_write),
    .slot_word(slot_word),
    .slot_read_data(slot_read_data),
    .select_write(select_write),
    .select_word(select_word),
    .select_index(select_index),
    .select_read_data(select_read_data)
  );

  // fallback network, on VDD
  eland_fallback u_fallback (
    .clk(clk),
    .reset(local_reset),
    .seg_in({s_seg_in, n_seg_in, e_seg_in, w_seg_in}),
    .seg_out({s_seg_out, n_seg_out, e_seg_out, w_seg_out}),
    .write(select_write),
    .write_word(select_word),
    .write_data(write_data),
    .read_index(select_index),
    .read_data(select_read_data)
  );

  // VDD_XB domain: clock gate, slot tables and crossbar
  logic [STREAMS-1:0][ENTRY_WIDTH-1:0] entry;
  logic [WORD_WIDTH-1:0] xb_read_data;
  logic [STREAMS-1:0] xb_out_valid;
  logic [STREAMS-1:0][DATA_WIDTH-1:0] xb_out_data;

  eland_clock_gate u_xb_clock_gate (
    .clk(clk),
    .enable(xb_clock_on),
    .test_enable(test_mode),
    .gated_clk(xb_clk)
  );

  eland_slot_table u_slot_table (
    .clk(xb_clk),
    .reset(xb_reset),
    .slot(slot),
    .entry(entry),
    .write(slot_write),
    .word(slot_word),
    .write_data(write_data),
    .read_data(xb_read_data)
  );

  eland_xbar u_xbar (
    .clk(xb_clk),
    .reset(xb_reset),
    .in_valid({s_in_valid, n_in_valid, e_in_valid, w_in_valid}),
    .in_data({s_in_data, n_in_data, e_in_data, w_in_data}),
    .entry(entry),
    .out_valid(xb_out_valid),
    .out_data(xb_out_data)
  );

  // clamps on every signal leaving VDD_XB
  logic [STREAMS-1:0] out_valid;
  logic [STREAMS*DATA_WIDTH-1:0] out_data;

  for (genvar i = 0; i < STREAMS; i++) begin : u_clamp_valid
    eland_iso_clamp u_clamp (
      .data_in(xb_out_valid[i]),
      .open(clamp_open),
      .data_out(out_valid[i])
    );
  end

  for (genvar i = 0; i < STREAMS * DATA_WIDTH; i++) begin : u_clamp_data
    eland_iso_clamp u_clamp (
      .data_in(xb_out_data[i / DATA_WIDTH][i % DATA_WIDTH]),
      .open(clamp_open),
      .data_out(out_data[i])
    );
  end

  for (genvar i = 0; i < WORD_WIDTH; i++) begin : u_clamp_readback
    eland_iso_clamp u_clamp (
      .data_in(xb_read_data[i]),
      .open(clamp_open),
      .data_out(slot_read_data[i])
    );
  end

  assign {s_out_valid, n_out_valid, e_out_valid, w_out_valid} = out_valid;
  assign {s_out_data, n_out_data, e_out_data, w_out_data} = out_data;

  // scan chain exits
  // chains are stitched after synthesis, so the VDD_XB exits (chains 0 and 1) are
  // tied low until then but already pass their clamps. test_mode holds these
  // clamps open because the clamp control register is itself on a chain.
  logic scan_clamp_open;
  logic [1:0] xb_scan_exit;

  assign scan_clamp_open = clamp_open | test_mode;
  assign xb_scan_exit = '0;

  for (genvar i = 0; i < 2; i++) begin : u_clamp_scan
    eland_iso_clamp u_clamp (
      .data_in(xb_scan_exit[i]),
      .open(scan_clamp_open),
      .data_out(scan_out[i])
    );
  end

  assign scan_out[TILE_CHAINS-1:2] = '0;

endmodule
