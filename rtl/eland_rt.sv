module eland_rt
  import eland_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic por_n,
  input  logic slot_sync,

  input  logic pclk,
  input  logic presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [WORD_WIDTH-1:0] pwdata,
  output logic [WORD_WIDTH-1:0] prdata,
  output logic pready,
  output logic pslverr,

  output logic pwr_req,
  input  logic pwr_ack,

  input  logic scan_en,
  input  logic test_mode,
  // Chains 4 and 5 are open until the flow stitches the south region's
  // registers. Chain 5 is counted here and not in the package, whose change
  // would alter the signed-off tile's sources.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS:0] scan_out,

  input  logic [TILES*SIDE_STREAMS-1:0] w_in_valid,
  input  logic [TILES*SIDE_STREAMS*DATA_WIDTH-1:0] w_in_data,
  output logic [TILES*SIDE_STREAMS-1:0] w_out_valid,
  output logic [TILES*SIDE_STREAMS*DATA_WIDTH-1:0] w_out_data,
  input  logic [TILES*SIDE_SEGMENTS-1:0] w_seg_in,
  output logic [TILES*SIDE_SEGMENTS-1:0] w_seg_out,

  input  logic [TILES*SIDE_STREAMS-1:0] e_in_valid,
  input  logic [TILES*SIDE_STREAMS*DATA_WIDTH-1:0] e_in_data,
  output logic [TILES*SIDE_STREAMS-1:0] e_out_valid,
  output logic [TILES*SIDE_STREAMS*DATA_WIDTH-1:0] e_out_data,
  input  logic [TILES*SIDE_SEGMENTS-1:0] e_seg_in,
  output logic [TILES*SIDE_SEGMENTS-1:0] e_seg_out,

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
  output logic [SIDE_SEGMENTS-1:0] s_seg_out
);

  localparam int BUS = SIDE_STREAMS * DATA_WIDTH;
  localparam logic [3:0] NORTH_NODE = 4'd8;
  localparam logic [3:0] SOUTH_NODE = 4'd9;

  // Boundary b lies below tile b: boundary 0 faces the south column end and
  // boundary 8 the north one. up_* cross it northward, down_* southward.
  logic [TILES:0] up_valid;
  logic [TILES:0][DATA_WIDTH-1:0] up_data;
  logic [TILES:0][SIDE_SEGMENTS-1:0] up_seg;
  logic [TILES:0] down_valid;
  logic [TILES:0][DATA_WIDTH-1:0] down_data;
  logic [TILES:0][SIDE_SEGMENTS-1:0] down_seg;

  // Control chain into node k, response chain out of node k. The count and
  // VDD_XB fields end unused at the north unit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES:0][SLOT_WIDTH-1:0] chain_count;
  logic [TILES:0] chain_xb_reset;
  logic [TILES:0] chain_xb_clock_on;
  logic [TILES:0] chain_clamp_open;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES:0] chain_reset;
  logic [TILES:0] chain_req_valid;
  logic [TILES:0] chain_req_write;
  logic [TILES:0][NODE_WIDTH-1:0] chain_req_node;
  logic [TILES:0][WORD_INDEX_WIDTH-1:0] chain_req_word;
  logic [TILES:0][WORD_WIDTH-1:0] chain_req_data;
  logic [TILES:0] resp_valid;
  logic [TILES:0] resp_error;
  logic [TILES:0][WORD_WIDTH-1:0] resp_data;

  logic [TILES:0][TILE_CHAINS-1:0] tile_scan;

  // core reset: synchroniser, then five registers so that assertion is
  // aligned too, and the core enters reset more than one pclk period after
  // rst_n falls, later than the APB slave can give a response
  logic core_reset_synced_n;
  logic [4:0] core_reset_retime;
  logic core_reset;
  logic [9:1] core_reset_delay;
  logic south_chain_reset;
  logic south_reset;

  eland_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_reset_n(rst_n),
    .reset_n(core_reset_synced_n)
  );

  always_ff @(posedge clk) begin
    core_reset_retime <= {core_reset_retime[3:0], ~core_reset_synced_n};
  end

  assign core_reset = core_reset_retime[4];
  assign chain_reset[0] = core_reset;

  // South logic takes the reset nine cycles late, as every chain node does,
  // so that the whole slice enters and leaves reset in one cycle. The south
  // column end and the slot counter take it one cycle earlier, as node 8 does.
  always_ff @(posedge clk) begin
    core_reset_delay <= {core_reset_delay[8:1], core_reset};
  end

  assign south_chain_reset = core_reset_delay[8];
  assign south_reset = core_reset_delay[9];

  // from the first retimed cycle of a core reset to the last cycle of the
  // south logic in it
  logic core_reset_active;

  always_ff @(posedge clk) begin
    core_reset_active <= core_reset | (|core_reset_delay);
  end

  // APB reset
  logic apb_reset_synced_n;
  logic [1:0] apb_reset_retime;
  logic apb_reset;

  eland_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .async_reset_n(presetn),
    .reset_n(apb_reset_synced_n)
  );

  always_ff @(posedge pclk) begin
    apb_reset_retime <= {apb_reset_retime[0], ~apb_reset_synced_n};
  end

  assign apb_reset = apb_reset_retime[1];

  // core reset as the APB slave sees it, through a synchroniser of its own
  logic apb_core_reset_synced_n;
  logic [1:0] apb_core_reset_retime;
  logic apb_core_reset;

  eland_reset_sync u_apb_core_reset_sync (
    .clk(pclk),
    .async_reset_n(rst_n),
    .reset_n(apb_core_reset_synced_n)
  );

  always_ff @(posedge pclk) begin
    apb_core_reset_retime <= {apb_core_reset_retime[0], ~apb_core_reset_synced_n};
  end

  assign apb_core_reset = apb_core_reset_retime[1];

  // power-on reset and power acknowledge
  logic power_on_reset_synced_n;
  logic power_on_reset;
  logic pwr_ack_synced;

  eland_sync u_por_sync (
    .clk(clk),
    .data_in(por_n),
    .data_out(power_on_reset_synced_n)
  );

  assign power_on_reset = ~power_on_reset_synced_n;

  eland_sync u_pwr_ack_sync (
    .clk(clk),
    .data_in(pwr_ack),
    .data_out(pwr_ack_synced)
  );

  // APB slave and clock crossing
  logic apb_request_start;
  logic apb_request_write;
  logic [NODE_WIDTH-1:0] apb_request_node;
  logic [WORD_INDEX_WIDTH-1:0] apb_request_word;
  logic [WORD_WIDTH-1:0] apb_request_data;
  logic apb_response_valid;
  logic apb_response_error;
  logic [WORD_WIDTH-1:0] apb_response_data;

  logic core_request_valid;
  logic core_request_write;
  logic [NODE_WIDTH-1:0] core_request_node;
  logic [WORD_INDEX_WIDTH-1:0] core_request_word;
  logic [WORD_WIDTH-1:0] core_request_data;
  logic core_response_valid;
  logic core_response_error;
  logic [WORD_WIDTH-1:0] core_response_data;

  eland_apb u_apb (
    .pclk(pclk),
    .reset(apb_reset),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .request_start(apb_request_start),
    .request_write(apb_request_write),
    .request_node(apb_request_node),
    .request_word(apb_request_word),
    .request_data(apb_request_data),
    .response_valid(apb_response_valid),
    .response_error(apb_response_error),
    .response_data(apb_response_data),
    .response_allowed(apb_core_reset_synced_n)
  );

  eland_apb_cdc u_apb_cdc (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .apb_core_reset(apb_core_reset),
    .apb_core_reset_async_n(apb_core_reset_synced_n),
    .clk(clk),
    .core_reset(south_reset),
    .core_reset_active(core_reset_active),
    .apb_request_start(apb_request_start),
    .apb_request_write(apb_request_write),
    .apb_request_node(apb_request_node),
    .apb_request_word(apb_request_word),
    .apb_request_data(apb_request_data),
    .apb_response_valid(apb_response_valid),
    .apb_response_error(apb_response_error),
    .apb_response_data(apb_response_data),
    .apb_response_taken(pready),
    .core_request_valid(core_request_valid),
    .core_request_write(core_request_write),
    .core_request_node(core_request_node),
    .core_request_word(core_request_word),
    .core_request_data(core_request_data),
    .core_response_valid(core_response_valid),
    .core_response_error(core_response_error),
    .core_response_data(core_response_data)
  );

  // configuration master, source of the request fields of the chain
  logic south_req_valid;
  logic south_resp_valid;
  logic south_resp_error;
  logic [WORD_WIDTH-1:0] south_resp_data;
  logic power_up;
  logic power_down;
  logic power_accepted;
  logic [8:0] power_status;

  eland_cfg_master u_cfg_master (
    .clk(clk),
    .reset(south_reset),
    .request_valid(core_request_valid),
    .request_write(core_request_write),
    .request_node(core_request_node),
    .request_word(core_request_word),
    .request_data(core_request_data),
    .response_valid(core_response_valid),
    .response_error(core_response_error),
    .response_data(core_response_data),
    .chain_req_valid(chain_req_valid[0]),
    .chain_req_write(chain_req_write[0]),
    .chain_req_node(chain_req_node[0]),
    .chain_req_word(chain_req_word[0]),
    .chain_req_data(chain_req_data[0]),
    .chain_resp_valid(resp_valid[0]),
    .chain_resp_error(resp_error[0]),
    .chain_resp_data(resp_data[0]),
    .south_req_valid(south_req_valid),
    .south_resp_valid(south_resp_valid),
    .south_resp_error(south_resp_error),
    .south_resp_data(south_resp_data),
    .power_up(power_up),
    .power_down(power_down),
    .power_accepted(power_accepted),
    .power_status(power_status)
  );

  // slot counter, source of the count field
  eland_slot_counter u_slot_counter (
    .clk(clk),
    .chain_reset(south_chain_reset),
    .slot_sync(slot_sync),
    .count(chain_count[0])
  );

  // power sequencer, source of the VDD_XB fields
  eland_power_seq u_power_seq (
    .clk(clk),
    .reset(south_reset),
    .power_on_reset(power_on_reset),
    .test_mode(test_mode),
    .pwr_req(pwr_req),
    .pwr_ack_synced(pwr_ack_synced),
    .power_up(power_up),
    .power_down(power_down),
    .power_accepted(power_accepted),
    .status(power_status),
    .xb_reset(chain_xb_reset[0]),
    .xb_clock_on(chain_xb_clock_on[0]),
    .clamp_open(chain_clamp_open[0])
  );

  // south column end, node 9, served by the configuration master
  eland_col_end u_col_end_south (
    .clk(clk),
    .chain_reset(south_chain_reset),
    .node_index(SOUTH_NODE),
    .link_in_valid(s_in_valid),
    .link_in_data(s_in_data),
    .link_out_valid(s_out_valid),
    .link_out_data(s_out_data),
    .segment_in(s_seg_in),
    .segment_out(s_seg_out),
    .tile_in_valid(up_valid[0]),
    .tile_in_data(up_data[0]),
    .tile_out_valid(down_valid[0]),
    .tile_out_data(down_data[0]),
    .tile_segment_in(up_seg[0]),
    .tile_segment_out(down_seg[0]),
    .req_valid(south_req_valid),
    .req_write(chain_req_write[0]),
    .req_node(chain_req_node[0]),
    .req_word(chain_req_word[0]),
    .req_data(chain_req_data[0]),
    .resp_in_valid(1'b0),
    .resp_in_error(1'b0),
    .resp_in_data('0),
    .resp_out_valid(south_resp_valid),
    .resp_out_error(south_resp_error),
    .resp_out_data(south_resp_data)
  );

  // tiles, bottom to top
  assign tile_scan[0] = scan_in[TILE_CHAINS-1:0];

  eland_tile u_tile0 (
    .clk(clk),
    .tile_id(3'd0),
    .w_in_valid(w_in_valid[0*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_in_data(w_in_data[0*BUS +: BUS]),
    .w_out_valid(w_out_valid[0*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_out_data(w_out_data[0*BUS +: BUS]),
    .w_seg_in(w_seg_in[0*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .w_seg_out(w_seg_out[0*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_in_valid(e_in_valid[0*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_in_data(e_in_data[0*BUS +: BUS]),
    .e_out_valid(e_out_valid[0*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_out_data(e_out_data[0*BUS +: BUS]),
    .e_seg_in(e_seg_in[0*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_seg_out(e_seg_out[0*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .n_in_valid(down_valid[1]),
    .n_in_data(down_data[1]),
    .n_out_valid(up_valid[1]),
    .n_out_data(up_data[1]),
    .n_seg_in(down_seg[1]),
    .n_seg_out(up_seg[1]),
    .s_in_valid(up_valid[0]),
    .s_in_data(up_data[0]),
    .s_out_valid(down_valid[0]),
    .s_out_data(down_data[0]),
    .s_seg_in(up_seg[0]),
    .s_seg_out(down_seg[0]),
    .chain_in_count(chain_count[0]),
    .chain_in_reset(chain_reset[0]),
    .chain_in_xb_reset(chain_xb_reset[0]),
    .chain_in_xb_clock_on(chain_xb_clock_on[0]),
    .chain_in_clamp_open(chain_clamp_open[0]),
    .chain_in_req_valid(chain_req_valid[0]),
    .chain_in_req_write(chain_req_write[0]),
    .chain_in_req_node(chain_req_node[0]),
    .chain_in_req_word(chain_req_word[0]),
    .chain_in_req_data(chain_req_data[0]),
    .chain_out_count(chain_count[1]),
    .chain_out_reset(chain_reset[1]),
    .chain_out_xb_reset(chain_xb_reset[1]),
    .chain_out_xb_clock_on(chain_xb_clock_on[1]),
    .chain_out_clamp_open(chain_clamp_open[1]),
    .chain_out_req_valid(chain_req_valid[1]),
    .chain_out_req_write(chain_req_write[1]),
    .chain_out_req_node(chain_req_node[1]),
    .chain_out_req_word(chain_req_word[1]),
    .chain_out_req_data(chain_req_data[1]),
    .resp_in_valid(resp_valid[1]),
    .resp_in_error(resp_error[1]),
    .resp_in_data(resp_data[1]),
    .resp_out_valid(resp_valid[0]),
    .resp_out_error(resp_error[0]),
    .resp_out_data(resp_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan[0]),
    .scan_out(tile_scan[1])
  );

  eland_tile u_tile1 (
    .clk(clk),
    .tile_id(3'd1),
    .w_in_valid(w_in_valid[1*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_in_data(w_in_data[1*BUS +: BUS]),
    .w_out_valid(w_out_valid[1*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_out_data(w_out_data[1*BUS +: BUS]),
    .w_seg_in(w_seg_in[1*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .w_seg_out(w_seg_out[1*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_in_valid(e_in_valid[1*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_in_data(e_in_data[1*BUS +: BUS]),
    .e_out_valid(e_out_valid[1*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_out_data(e_out_data[1*BUS +: BUS]),
    .e_seg_in(e_seg_in[1*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_seg_out(e_seg_out[1*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .n_in_valid(down_valid[2]),
    .n_in_data(down_data[2]),
    .n_out_valid(up_valid[2]),
    .n_out_data(up_data[2]),
    .n_seg_in(down_seg[2]),
    .n_seg_out(up_seg[2]),
    .s_in_valid(up_valid[1]),
    .s_in_data(up_data[1]),
    .s_out_valid(down_valid[1]),
    .s_out_data(down_data[1]),
    .s_seg_in(up_seg[1]),
    .s_seg_out(down_seg[1]),
    .chain_in_count(chain_count[1]),
    .chain_in_reset(chain_reset[1]),
    .chain_in_xb_reset(chain_xb_reset[1]),
    .chain_in_xb_clock_on(chain_xb_clock_on[1]),
    .chain_in_clamp_open(chain_clamp_open[1]),
    .chain_in_req_valid(chain_req_valid[1]),
    .chain_in_req_write(chain_req_write[1]),
    .chain_in_req_node(chain_req_node[1]),
    .chain_in_req_word(chain_req_word[1]),
    .chain_in_req_data(chain_req_data[1]),
    .chain_out_count(chain_count[2]),
    .chain_out_reset(chain_reset[2]),
    .chain_out_xb_reset(chain_xb_reset[2]),
    .chain_out_xb_clock_on(chain_xb_clock_on[2]),
    .chain_out_clamp_open(chain_clamp_open[2]),
    .chain_out_req_valid(chain_req_valid[2]),
    .chain_out_req_write(chain_req_write[2]),
    .chain_out_req_node(chain_req_node[2]),
    .chain_out_req_word(chain_req_word[2]),
    .chain_out_req_data(chain_req_data[2]),
    .resp_in_valid(resp_valid[2]),
    .resp_in_error(resp_error[2]),
    .resp_in_data(resp_data[2]),
    .resp_out_valid(resp_valid[1]),
    .resp_out_error(resp_error[1]),
    .resp_out_data(resp_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan[1]),
    .scan_out(tile_scan[2])
  );

  eland_tile u_tile2 (
    .clk(clk),
    .tile_id(3'd2),
    .w_in_valid(w_in_valid[2*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_in_data(w_in_data[2*BUS +: BUS]),
    .w_out_valid(w_out_valid[2*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_out_data(w_out_data[2*BUS +: BUS]),
    .w_seg_in(w_seg_in[2*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .w_seg_out(w_seg_out[2*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_in_valid(e_in_valid[2*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_in_data(e_in_data[2*BUS +: BUS]),
    .e_out_valid(e_out_valid[2*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_out_data(e_out_data[2*BUS +: BUS]),
    .e_seg_in(e_seg_in[2*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_seg_out(e_seg_out[2*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .n_in_valid(down_valid[3]),
    .n_in_data(down_data[3]),
    .n_out_valid(up_valid[3]),
    .n_out_data(up_data[3]),
    .n_seg_in(down_seg[3]),
    .n_seg_out(up_seg[3]),
    .s_in_valid(up_valid[2]),
    .s_in_data(up_data[2]),
    .s_out_valid(down_valid[2]),
    .s_out_data(down_data[2]),
    .s_seg_in(up_seg[2]),
    .s_seg_out(down_seg[2]),
    .chain_in_count(chain_count[2]),
    .chain_in_reset(chain_reset[2]),
    .chain_in_xb_reset(chain_xb_reset[2]),
    .chain_in_xb_clock_on(chain_xb_clock_on[2]),
    .chain_in_clamp_open(chain_clamp_open[2]),
    .chain_in_req_valid(chain_req_valid[2]),
    .chain_in_req_write(chain_req_write[2]),
    .chain_in_req_node(chain_req_node[2]),
    .chain_in_req_word(chain_req_word[2]),
    .chain_in_req_data(chain_req_data[2]),
    .chain_out_count(chain_count[3]),
    .chain_out_reset(chain_reset[3]),
    .chain_out_xb_reset(chain_xb_reset[3]),
    .chain_out_xb_clock_on(chain_xb_clock_on[3]),
    .chain_out_clamp_open(chain_clamp_open[3]),
    .chain_out_req_valid(chain_req_valid[3]),
    .chain_out_req_write(chain_req_write[3]),
    .chain_out_req_node(chain_req_node[3]),
    .chain_out_req_word(chain_req_word[3]),
    .chain_out_req_data(chain_req_data[3]),
    .resp_in_valid(resp_valid[3]),
    .resp_in_error(resp_error[3]),
    .resp_in_data(resp_data[3]),
    .resp_out_valid(resp_valid[2]),
    .resp_out_error(resp_error[2]),
    .resp_out_data(resp_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan[2]),
    .scan_out(tile_scan[3])
  );

  eland_tile u_tile3 (
    .clk(clk),
    .tile_id(3'd3),
    .w_in_valid(w_in_valid[3*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_in_data(w_in_data[3*BUS +: BUS]),
    .w_out_valid(w_out_valid[3*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_out_data(w_out_data[3*BUS +: BUS]),
    .w_seg_in(w_seg_in[3*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .w_seg_out(w_seg_out[3*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_in_valid(e_in_valid[3*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_in_data(e_in_data[3*BUS +: BUS]),
    .e_out_valid(e_out_valid[3*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_out_data(e_out_data[3*BUS +: BUS]),
    .e_seg_in(e_seg_in[3*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_seg_out(e_seg_out[3*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .n_in_valid(down_valid[4]),
    .n_in_data(down_data[4]),
    .n_out_valid(up_valid[4]),
    .n_out_data(up_data[4]),
    .n_seg_in(down_seg[4]),
    .n_seg_out(up_seg[4]),
    .s_in_valid(up_valid[3]),
    .s_in_data(up_data[3]),
    .s_out_valid(down_valid[3]),
    .s_out_data(down_data[3]),
    .s_seg_in(up_seg[3]),
    .s_seg_out(down_seg[3]),
    .chain_in_count(chain_count[3]),
    .chain_in_reset(chain_reset[3]),
    .chain_in_xb_reset(chain_xb_reset[3]),
    .chain_in_xb_clock_on(chain_xb_clock_on[3]),
    .chain_in_clamp_open(chain_clamp_open[3]),
    .chain_in_req_valid(chain_req_valid[3]),
    .chain_in_req_write(chain_req_write[3]),
    .chain_in_req_node(chain_req_node[3]),
    .chain_in_req_word(chain_req_word[3]),
    .chain_in_req_data(chain_req_data[3]),
    .chain_out_count(chain_count[4]),
    .chain_out_reset(chain_reset[4]),
    .chain_out_xb_reset(chain_xb_reset[4]),
    .chain_out_xb_clock_on(chain_xb_clock_on[4]),
    .chain_out_clamp_open(chain_clamp_open[4]),
    .chain_out_req_valid(chain_req_valid[4]),
    .chain_out_req_write(chain_req_write[4]),
    .chain_out_req_node(chain_req_node[4]),
    .chain_out_req_word(chain_req_word[4]),
    .chain_out_req_data(chain_req_data[4]),
    .resp_in_valid(resp_valid[4]),
    .resp_in_error(resp_error[4]),
    .resp_in_data(resp_data[4]),
    .resp_out_valid(resp_valid[3]),
    .resp_out_error(resp_error[3]),
    .resp_out_data(resp_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan[3]),
    .scan_out(tile_scan[4])
  );

  eland_tile u_tile4 (
    .clk(clk),
    .tile_id(3'd4),
    .w_in_valid(w_in_valid[4*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_in_data(w_in_data[4*BUS +: BUS]),
    .w_out_valid(w_out_valid[4*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_out_data(w_out_data[4*BUS +: BUS]),
    .w_seg_in(w_seg_in[4*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .w_seg_out(w_seg_out[4*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_in_valid(e_in_valid[4*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_in_data(e_in_data[4*BUS +: BUS]),
    .e_out_valid(e_out_valid[4*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_out_data(e_out_data[4*BUS +: BUS]),
    .e_seg_in(e_seg_in[4*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_seg_out(e_seg_out[4*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .n_in_valid(down_valid[5]),
    .n_in_data(down_data[5]),
    .n_out_valid(up_valid[5]),
    .n_out_data(up_data[5]),
    .n_seg_in(down_seg[5]),
    .n_seg_out(up_seg[5]),
    .s_in_valid(up_valid[4]),
    .s_in_data(up_data[4]),
    .s_out_valid(down_valid[4]),
    .s_out_data(down_data[4]),
    .s_seg_in(up_seg[4]),
    .s_seg_out(down_seg[4]),
    .chain_in_count(chain_count[4]),
    .chain_in_reset(chain_reset[4]),
    .chain_in_xb_reset(chain_xb_reset[4]),
    .chain_in_xb_clock_on(chain_xb_clock_on[4]),
    .chain_in_clamp_open(chain_clamp_open[4]),
    .chain_in_req_valid(chain_req_valid[4]),
    .chain_in_req_write(chain_req_write[4]),
    .chain_in_req_node(chain_req_node[4]),
    .chain_in_req_word(chain_req_word[4]),
    .chain_in_req_data(chain_req_data[4]),
    .chain_out_count(chain_count[5]),
    .chain_out_reset(chain_reset[5]),
    .chain_out_xb_reset(chain_xb_reset[5]),
    .chain_out_xb_clock_on(chain_xb_clock_on[5]),
    .chain_out_clamp_open(chain_clamp_open[5]),
    .chain_out_req_valid(chain_req_valid[5]),
    .chain_out_req_write(chain_req_write[5]),
    .chain_out_req_node(chain_req_node[5]),
    .chain_out_req_word(chain_req_word[5]),
    .chain_out_req_data(chain_req_data[5]),
    .resp_in_valid(resp_valid[5]),
    .resp_in_error(resp_error[5]),
    .resp_in_data(resp_data[5]),
    .resp_out_valid(resp_valid[4]),
    .resp_out_error(resp_error[4]),
    .resp_out_data(resp_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan[4]),
    .scan_out(tile_scan[5])
  );

  eland_tile u_tile5 (
    .clk(clk),
    .tile_id(3'd5),
    .w_in_valid(w_in_valid[5*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_in_data(w_in_data[5*BUS +: BUS]),
    .w_out_valid(w_out_valid[5*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_out_data(w_out_data[5*BUS +: BUS]),
    .w_seg_in(w_seg_in[5*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .w_seg_out(w_seg_out[5*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_in_valid(e_in_valid[5*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_in_data(e_in_data[5*BUS +: BUS]),
    .e_out_valid(e_out_valid[5*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_out_data(e_out_data[5*BUS +: BUS]),
    .e_seg_in(e_seg_in[5*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_seg_out(e_seg_out[5*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .n_in_valid(down_valid[6]),
    .n_in_data(down_data[6]),
    .n_out_valid(up_valid[6]),
    .n_out_data(up_data[6]),
    .n_seg_in(down_seg[6]),
    .n_seg_out(up_seg[6]),
    .s_in_valid(up_valid[5]),
    .s_in_data(up_data[5]),
    .s_out_valid(down_valid[5]),
    .s_out_data(down_data[5]),
    .s_seg_in(up_seg[5]),
    .s_seg_out(down_seg[5]),
    .chain_in_count(chain_count[5]),
    .chain_in_reset(chain_reset[5]),
    .chain_in_xb_reset(chain_xb_reset[5]),
    .chain_in_xb_clock_on(chain_xb_clock_on[5]),
    .chain_in_clamp_open(chain_clamp_open[5]),
    .chain_in_req_valid(chain_req_valid[5]),
    .chain_in_req_write(chain_req_write[5]),
    .chain_in_req_node(chain_req_node[5]),
    .chain_in_req_word(chain_req_word[5]),
    .chain_in_req_data(chain_req_data[5]),
    .chain_out_count(chain_count[6]),
    .chain_out_reset(chain_reset[6]),
    .chain_out_xb_reset(chain_xb_reset[6]),
    .chain_out_xb_clock_on(chain_xb_clock_on[6]),
    .chain_out_clamp_open(chain_clamp_open[6]),
    .chain_out_req_valid(chain_req_valid[6]),
    .chain_out_req_write(chain_req_write[6]),
    .chain_out_req_node(chain_req_node[6]),
    .chain_out_req_word(chain_req_word[6]),
    .chain_out_req_data(chain_req_data[6]),
    .resp_in_valid(resp_valid[6]),
    .resp_in_error(resp_error[6]),
    .resp_in_data(resp_data[6]),
    .resp_out_valid(resp_valid[5]),
    .resp_out_error(resp_error[5]),
    .resp_out_data(resp_data[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan[5]),
    .scan_out(tile_scan[6])
  );

  eland_tile u_tile6 (
    .clk(clk),
    .tile_id(3'd6),
    .w_in_valid(w_in_valid[6*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_in_data(w_in_data[6*BUS +: BUS]),
    .w_out_valid(w_out_valid[6*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_out_data(w_out_data[6*BUS +: BUS]),
    .w_seg_in(w_seg_in[6*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .w_seg_out(w_seg_out[6*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_in_valid(e_in_valid[6*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_in_data(e_in_data[6*BUS +: BUS]),
    .e_out_valid(e_out_valid[6*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_out_data(e_out_data[6*BUS +: BUS]),
    .e_seg_in(e_seg_in[6*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_seg_out(e_seg_out[6*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .n_in_valid(down_valid[7]),
    .n_in_data(down_data[7]),
    .n_out_valid(up_valid[7]),
    .n_out_data(up_data[7]),
    .n_seg_in(down_seg[7]),
    .n_seg_out(up_seg[7]),
    .s_in_valid(up_valid[6]),
    .s_in_data(up_data[6]),
    .s_out_valid(down_valid[6]),
    .s_out_data(down_data[6]),
    .s_seg_in(up_seg[6]),
    .s_seg_out(down_seg[6]),
    .chain_in_count(chain_count[6]),
    .chain_in_reset(chain_reset[6]),
    .chain_in_xb_reset(chain_xb_reset[6]),
    .chain_in_xb_clock_on(chain_xb_clock_on[6]),
    .chain_in_clamp_open(chain_clamp_open[6]),
    .chain_in_req_valid(chain_req_valid[6]),
    .chain_in_req_write(chain_req_write[6]),
    .chain_in_req_node(chain_req_node[6]),
    .chain_in_req_word(chain_req_word[6]),
    .chain_in_req_data(chain_req_data[6]),
    .chain_out_count(chain_count[7]),
    .chain_out_reset(chain_reset[7]),
    .chain_out_xb_reset(chain_xb_reset[7]),
    .chain_out_xb_clock_on(chain_xb_clock_on[7]),
    .chain_out_clamp_open(chain_clamp_open[7]),
    .chain_out_req_valid(chain_req_valid[7]),
    .chain_out_req_write(chain_req_write[7]),
    .chain_out_req_node(chain_req_node[7]),
    .chain_out_req_word(chain_req_word[7]),
    .chain_out_req_data(chain_req_data[7]),
    .resp_in_valid(resp_valid[7]),
    .resp_in_error(resp_error[7]),
    .resp_in_data(resp_data[7]),
    .resp_out_valid(resp_valid[6]),
    .resp_out_error(resp_error[6]),
    .resp_out_data(resp_data[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan[6]),
    .scan_out(tile_scan[7])
  );

  eland_tile u_tile7 (
    .clk(clk),
    .tile_id(3'd7),
    .w_in_valid(w_in_valid[7*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_in_data(w_in_data[7*BUS +: BUS]),
    .w_out_valid(w_out_valid[7*SIDE_STREAMS +: SIDE_STREAMS]),
    .w_out_data(w_out_data[7*BUS +: BUS]),
    .w_seg_in(w_seg_in[7*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .w_seg_out(w_seg_out[7*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_in_valid(e_in_valid[7*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_in_data(e_in_data[7*BUS +: BUS]),
    .e_out_valid(e_out_valid[7*SIDE_STREAMS +: SIDE_STREAMS]),
    .e_out_data(e_out_data[7*BUS +: BUS]),
    .e_seg_in(e_seg_in[7*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .e_seg_out(e_seg_out[7*SIDE_SEGMENTS +: SIDE_SEGMENTS]),
    .n_in_valid(down_valid[8]),
    .n_in_data(down_data[8]),
    .n_out_valid(up_valid[8]),
    .n_out_data(up_data[8]),
    .n_seg_in(down_seg[8]),
    .n_seg_out(up_seg[8]),
    .s_in_valid(up_valid[7]),
    .s_in_data(up_data[7]),
    .s_out_valid(down_valid[7]),
    .s_out_data(down_data[7]),
    .s_seg_in(up_seg[7]),
    .s_seg_out(down_seg[7]),
    .chain_in_count(chain_count[7]),
    .chain_in_reset(chain_reset[7]),
    .chain_in_xb_reset(chain_xb_reset[7]),
    .chain_in_xb_clock_on(chain_xb_clock_on[7]),
    .chain_in_clamp_open(chain_clamp_open[7]),
    .chain_in_req_valid(chain_req_valid[7]),
    .chain_in_req_write(chain_req_write[7]),
    .chain_in_req_node(chain_req_node[7]),
    .chain_in_req_word(chain_req_word[7]),
    .chain_in_req_data(chain_req_data[7]),
    .chain_out_count(chain_count[8]),
    .chain_out_reset(chain_reset[8]),
    .chain_out_xb_reset(chain_xb_reset[8]),
    .chain_out_xb_clock_on(chain_xb_clock_on[8]),
    .chain_out_clamp_open(chain_clamp_open[8]),
    .chain_out_req_valid(chain_req_valid[8]),
    .chain_out_req_write(chain_req_write[8]),
    .chain_out_req_node(chain_req_node[8]),
    .chain_out_req_word(chain_req_word[8]),
    .chain_out_req_data(chain_req_data[8]),
    .resp_in_valid(resp_valid[8]),
    .resp_in_error(resp_error[8]),
    .resp_in_data(resp_data[8]),
    .resp_out_valid(resp_valid[7]),
    .resp_out_error(resp_error[7]),
    .resp_out_data(resp_data[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan[7]),
    .scan_out(tile_scan[8])
  );

  // north column end, node 8 of the chain
  eland_col_end u_col_end_north (
    .clk(clk),
    .chain_reset(chain_reset[TILES]),
    .node_index(NORTH_NODE),
    .link_in_valid(n_in_valid),
    .link_in_data(n_in_data),
    .link_out_valid(n_out_valid),
    .link_out_data(n_out_data),
    .segment_in(n_seg_in),
    .segment_out(n_seg_out),
    .tile_in_valid(down_valid[TILES]),
    .tile_in_data(down_data[TILES]),
    .tile_out_valid(up_valid[TILES]),
    .tile_out_data(up_data[TILES]),
    .tile_segment_in(down_seg[TILES]),
    .tile_segment_out(up_seg[TILES]),
    .req_valid(chain_req_valid[TILES]),
    .req_write(chain_req_write[TILES]),
    .req_node(chain_req_node[TILES]),
    .req_word(chain_req_word[TILES]),
    .req_data(chain_req_data[TILES]),
    .resp_in_valid(1'b0),
    .resp_in_error(1'b0),
    .resp_in_data('0),
    .resp_out_valid(resp_valid[TILES]),
    .resp_out_error(resp_error[TILES]),
    .resp_out_data(resp_data[TILES])
  );

  // Chains 0 to 3 run through the tiles. The flow adds the north region's
  // clk registers to chains 2 and 3, and stitches the south region's pclk
  // and clk registers into chains 4 and 5, which are tied low here.
  assign scan_out[TILE_CHAINS-1:0] = tile_scan[TILES];
  assign scan_out[SLICE_CHAINS:TILE_CHAINS] = '0;

endmodule
