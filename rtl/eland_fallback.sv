module eland_fallback
  import eland_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [SEGMENTS-1:0] seg_in,
  output logic [SEGMENTS-1:0] seg_out,

  input  logic write,
  input  logic [SELECT_WORDS-1:0] write_word,
  input  logic [WORD_WIDTH-1:0] write_data,
  input  logic [WORD_INDEX_WIDTH-1:0] read_index,
  output logic [WORD_WIDTH-1:0] read_data
);

  localparam int QUARTER = SIDE_SEGMENTS / 4;
  localparam int BLOCK_WORDS = 8;
  localparam int BLOCKS = (SELECT_WORDS + BLOCK_WORDS - 1) / BLOCK_WORDS;

  // segment g is selected by bits 4g+3:4g of the select words
  logic [SELECT_WORDS-1:0][WORD_WIDTH-1:0] select_q;
  logic [SEGMENTS-1:0][SELECT_WIDTH-1:0] select;

  assign select = select_q;

  for (genvar w = 0; w < SELECT_WORDS; w++) begin : g_word
    always_ff @(posedge clk) begin
      if (reset) begin
        select_q[w] <= '0;
      end else if (write && write_word[w]) begin
        select_q[w] <= write_data;
      end
    end
  end

  // segment muxes and edge registers
  for (genvar g = 0; g < SEGMENTS; g++) begin : g_segment
    localparam int POSITION = g % SIDE_SEGMENTS;
    logic [15:0] candidate;
    logic segment_q;

    // candidate v is segment (p + (v mod 4) Q/4) mod Q of side v/4
    for (genvar v = 0; v < 16; v++) begin : g_candidate
      localparam int SIDE = v / 4;
      localparam int SOURCE = (POSITION + (v % 4) * QUARTER) % SIDE_SEGMENTS;

      assign candidate[v] = seg_in[SIDE * SIDE_SEGMENTS + SOURCE];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        segment_q <= 1'b0;
      end else begin
        segment_q <= candidate[select[g]];
      end
    end

    assign seg_out[g] = segment_q;
  end

  // readback in two steps, a word of each block of eight and then the block,
  // because the select words lie all round the tile edge
  logic [7:0][WORD_WIDTH-1:0] block;
  logic [2:0] block_index_q;

  for (genvar b = 0; b < 8; b++) begin : g_block
    if (b < BLOCKS) begin : g_register
      logic [BLOCK_WORDS-1:0][WORD_WIDTH-1:0] words;
      logic [WORD_WIDTH-1:0] block_q;

      for (genvar k = 0; k < BLOCK_WORDS; k++) begin : g_pad
        if (b * BLOCK_WORDS + k < SELECT_WORDS) begin : g_word
          assign words[k] = select_q[b * BLOCK_WORDS + k];
        end else begin : g_none
          assign words[k] = '0;
        end
      end

      always_ff @(posedge clk) begin
        block_q <= words[read_index[2:0]];
      end

      assign block[b] = block_q;
    end else begin : g_none
      assign block[b] = '0;
    end
  end

  always_ff @(posedge clk) begin
    block_index_q <= read_index[5:3];
  end

  assign read_data = block[block_index_q];

endmodule
