module eland_slot_seq
  import eland_pkg::*;
(
  input  logic clk,
  input  logic [2:0] tile_id,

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

  output logic local_reset,
  output logic [SLOTS-1:0] slot,
  output logic xb_reset,
  output logic xb_clock_on,
  output logic clamp_open,

  output logic [WORD_WIDTH-1:0] write_data,
  output logic slot_write,
  output logic [3:0] slot_word,
  input  logic [WORD_WIDTH-1:0] slot_read_data,
  output logic select_write,
  output logic [SELECT_WORDS-1:0] select_word,
  output logic [WORD_INDEX_WIDTH-1:0] select_index,
  input  logic [WORD_WIDTH-1:0] select_read_data
);

  localparam logic [WORD_INDEX_WIDTH:0] SELECT_END = (WORD_INDEX_WIDTH + 1)'(SELECT_BASE + SELECT_WORDS);

  // chain registers, never reset, so that the reset itself travels up the column
  always_ff @(posedge clk) begin
    chain_out_count <= chain_in_count;
    chain_out_reset <= chain_in_reset;
    chain_out_xb_reset <= chain_in_xb_reset;
    chain_out_xb_clock_on <= chain_in_xb_clock_on;
    chain_out_clamp_open <= chain_in_clamp_open;
    chain_out_req_valid <= chain_in_req_valid;
    chain_out_req_write <= chain_in_req_write;
    chain_out_req_node <= chain_in_req_node;
    chain_out_req_word <= chain_in_req_word;
    chain_out_req_data <= chain_in_req_data;
  end

  // tile_id is tied at the slice, so registering it costs nothing but
  // takes the port off the request decode and the slot adder
  logic [2:0] tile_id_q;

  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
  end

  // local reset, chain_in_reset delayed by 9 - tile_id cycles
  // reset_line[k] is chain_in_reset k + 1 cycles ago, and 7 - tile_id is ~tile_id.
  logic [TILES-1:1] reset_delay_q;
  logic [TILES-1:0] reset_line;
  logic local_reset_q;

  assign reset_line = {reset_delay_q, chain_out_reset};

  always_ff @(posedge clk) begin
    reset_delay_q <= reset_line[TILES-2:0];
  end

  always_ff @(posedge clk) begin
    local_reset_q <= reset_line[~tile_id_q];
  end

  assign local_reset = local_reset_q;

  // slot of the words at the stream inputs in the next cycle, held one-hot
  // because every slot table read port decodes it
  logic [SLOT_WIDTH-1:0] next_slot;
  logic [SLOTS-1:0] slot_q;

  assign next_slot = chain_in_count + SLOT_WIDTH'(tile_id_q) + SLOT_WIDTH'(1);

  always_ff @(posedge clk) begin
    slot_q <= SLOTS'(1) << next_slot;
  end

  assign slot = slot_q;

  // power controls
  logic xb_reset_q;
  logic xb_clock_on_q;
  logic clamp_open_q;

  always_ff @(posedge clk) begin
    if (local_reset_q) begin
      xb_reset_q <= 1'b1;
      xb_clock_on_q <= 1'b0;
      clamp_open_q <= 1'b0;
    end else begin
      xb_reset_q <= chain_in_xb_reset;
      xb_clock_on_q <= chain_in_xb_clock_on;
      clamp_open_q <= chain_in_clamp_open;
    end
  end

  assign xb_reset = xb_reset_q;
  assign xb_clock_on = xb_clock_on_q;
  assign clamp_open = clamp_open_q;

  // select word of the request, decoded one-hot at chain_in, so that the write
  // enable of each word around the tile edge is one gate after select_write
  logic [SELECT_WORDS-1:0] select_word_q;

  always_ff @(posedge clk) begin
    for (int w = 0; w < SELECT_WORDS; w++) begin
      select_word_q[w] <= chain_in_req_word == WORD_INDEX_WIDTH'(SELECT_BASE + w);
    end
  end

  // a request is taken only if the node is out of reset both in the cycle it
  // reaches chain_in and in the cycle of the decode. This enable and the slot
  // table ready flag (clamp_open_q and not xb_reset_q) have registers of their
  // own, to keep the reset and clamp trees off the write enables.
  logic request_enable_q;
  logic xb_ready_q;

  always_ff @(posedge clk) begin
    request_enable_q <= !reset_line[~tile_id_q] && !local_reset_q;
    xb_ready_q <= !local_reset_q && chain_in_clamp_open && !chain_in_xb_reset;
  end

  // request decode, one cycle after chain_in
  logic for_node;
  logic is_slot_word;
  logic is_select_word;
  logic refused;

  assign for_node = chain_out_req_valid && chain_out_req_node == NODE_WIDTH'(tile_id_q) && request_enable_q;
  assign is_slot_word = chain_out_req_word < WORD_INDEX_WIDTH'(SLOT_WORDS);
  assign is_select_word = chain_out_req_word >= WORD_INDEX_WIDTH'(SELECT_BASE)
      && {1'b0, chain_out_req_word} < SELECT_END;
  assign refused = !(is_slot_word && xb_ready_q) && !is_select_word;

  assign write_data = chain_out_req_data;
  assign slot_write = for_node && chain_out_req_write && is_slot_word && xb_ready_q;
  assign slot_word = chain_out_req_word[3:0];
  assign select_write = for_node && chain_out_req_write && is_select_word;
  assign select_word = select_word_q;
  assign select_index = chain_out_req_word - WORD_INDEX_WIDTH'(SELECT_BASE);

  // own answer, two cycles after chain_in
  logic answer_q;
  logic answer_error_q;
  logic answer_read_q;
  logic answer_slot_q;
  logic [WORD_WIDTH-1:0] slot_data_q;
  logic [WORD_WIDTH-1:0] answer_data;

  always_ff @(posedge clk) begin
    answer_q <= for_node;
    answer_error_q <= refused;
    answer_read_q <= !chain_out_req_write && !refused;
    answer_slot_q <= is_slot_word;
    slot_data_q <= slot_read_data;
  end

  always_comb begin
    if (!answer_read_q) begin
      answer_data = '0;
    end else if (answer_slot_q) begin
      answer_data = slot_data_q;
    end else begin
      answer_data = select_read_data;
    end
  end

  // response chain
  always_ff @(posedge clk) begin
    if (answer_q) begin
      resp_out_valid <= 1'b1;
      resp_out_error <= answer_error_q;
      resp_out_data <= answer_data;
    end else begin
      resp_out_valid <= resp_in_valid;
      resp_out_error <= resp_in_error;
      resp_out_data <= resp_in_data;
    end
  end

endmodule
