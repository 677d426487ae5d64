module eland_slot_table
  import eland_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [SLOTS-1:0] slot,
  output logic [STREAMS-1:0][ENTRY_WIDTH-1:0] entry,

  input  logic write,
  input  logic [3:0] word,
  input  logic [WORD_WIDTH-1:0] write_data,
  output logic [WORD_WIDTH-1:0] read_data
);

  // word 2o holds slots 0 to 7 of output o, word 2o+1 slots 8 to 15
  logic [SLOT_WORDS-1:0][WORD_WIDTH-1:0] table_q;

  for (genvar w = 0; w < SLOT_WORDS; w++) begin : g_word
    always_ff @(posedge clk) begin
      if (reset) begin
        table_q[w] <= '0;
      end else if (write && word == 4'(w)) begin
        table_q[w] <= write_data;
      end
    end
  end

  // entry of the current slot for each output, by the one-hot slot
  for (genvar o = 0; o < STREAMS; o++) begin : g_entry
    logic [SLOTS-1:0][ENTRY_WIDTH-1:0] slots;
    logic [ENTRY_WIDTH-1:0] current;

    assign slots = {table_q[2*o+1], table_q[2*o]};

    always_comb begin
      current = '0;
      for (int s = 0; s < SLOTS; s++) begin
        current = current | ({ENTRY_WIDTH{slot[s]}} & slots[s]);
      end
    end

    assign entry[o] = current;
  end

  // readback
  assign read_data = table_q[word];

endmodule
