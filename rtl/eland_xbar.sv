module eland_xbar
  import eland_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [STREAMS-1:0] in_valid,
  input  logic [STREAMS-1:0][DATA_WIDTH-1:0] in_data,
  input  logic [STREAMS-1:0][ENTRY_WIDTH-1:0] entry,

  output logic [STREAMS-1:0] out_valid,
  output logic [STREAMS-1:0][DATA_WIDTH-1:0] out_data
);

  logic [STREAMS-1:0] in_valid_q;
  logic [STREAMS-1:0][DATA_WIDTH-1:0] in_data_q;

  // input port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  for (genvar o = 0; o < STREAMS; o++) begin : g_output
    logic enable;
    logic [2:0] source;
    logic [STREAMS-1:0] select;
    logic [STREAMS-1:0] select_q;
    logic cross_valid;
    logic [DATA_WIDTH-1:0] cross_data;
    logic cross_valid_q;
    logic [DATA_WIDTH-1:0] cross_data_q;
    logic out_valid_q;
    logic [DATA_WIDTH-1:0] out_data_q;

    // the entry for the words now loading the input registers, registered
    // one-hot, so each select bit gates one input of an and-or mux and a
    // disabled slot selects nothing
    assign enable = entry[o][ENTRY_WIDTH-1];
    assign source = entry[o][2:0];

    always_comb begin
      select = '0;
      if (enable) begin
        select[source] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        select_q <= '0;
      end else begin
        select_q <= select;
      end
    end

    // select mux
    always_comb begin
      cross_valid = |(select_q & in_valid_q);
      cross_data = '0;
      for (int i = 0; i < STREAMS; i++) begin
        cross_data = cross_data | ({DATA_WIDTH{select_q[i]}} & in_data_q[i]);
      end
    end

    // crossbar register
    always_ff @(posedge clk) begin
      if (reset) begin
        cross_valid_q <= 1'b0;
      end else begin
        cross_valid_q <= cross_valid;
      end
    end

    always_ff @(posedge clk) begin
      cross_data_q <= cross_data;
    end

    // output port register
    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid_q <= 1'b0;
      end else begin
        out_valid_q <= cross_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      out_data_q <= cross_data_q;
    end

    assign out_valid[o] = out_valid_q;
    assign out_data[o] = out_data_q;
  end

endmodule
