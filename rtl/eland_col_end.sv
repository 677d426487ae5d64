module eland_col_end
  import eland_pkg::*;
(
  input  logic                     clk,
  input  logic                     chain_reset,
  input  logic [3:0]               node_index,

  // slice ports
  input  logic                     link_in_valid,
  input  logic [DATA_WIDTH-1:0]    link_in_data,
  output logic                     link_out_valid,
  output logic [DATA_WIDTH-1:0]    link_out_data,
  input  logic [SIDE_SEGMENTS-1:0] segment_in,
  output logic [SIDE_SEGMENTS-1:0] segment_out,

  // end tile
  output logic                     tile_in_valid,
  output logic [DATA_WIDTH-1:0]    tile_in_data,
  input  logic                     tile_out_valid,
  input  logic [DATA_WIDTH-1:0]    tile_out_data,
  output logic [SIDE_SEGMENTS-1:0] tile_segment_in,
  input  logic [SIDE_SEGMENTS-1:0] tile_segment_out,

  // configuration
  input  logic                     req_valid,
  input  logic                     req_write,
  input  logic [3:0]               req_node,
  input  logic [5:0]               req_word,
  // only the CONTROL fields are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     resp_in_valid,
  input  logic                     resp_in_error,
  input  logic [31:0]              resp_in_data,
  output logic                     resp_out_valid,
  output logic                     resp_out_error,
  output logic [31:0]              resp_out_data
);

  localparam int REQUESTERS = 2;
  localparam int DEPTH = 4;
  localparam logic [5:0] CONTROL_WORD = 6'd0;
  localparam logic [5:0] DROPS_WORD = 6'd1;
  localparam logic [15:0] DROPS_MAX = 16'hffff;

  logic reset;

  logic                                   incoming_valid;
  logic [DATA_WIDTH-1:0]                  incoming_data;

  logic [REQUESTERS-1:0]                  write_valid;
  logic [REQUESTERS-1:0][DATA_WIDTH-1:0]  write_data;
  logic [REQUESTERS-1:0]                  fifo_full;
  logic [REQUESTERS-1:0]                  fifo_empty;
  logic [REQUESTERS-1:0]                  fifo_write;
  logic [REQUESTERS-1:0]                  fifo_read;
  logic [REQUESTERS-1:0]                  drop;
  logic [REQUESTERS-1:0][DATA_WIDTH-1:0]  head_data;
  logic [REQUESTERS-1:0][15:0]            drop_count;

  logic                                   owner;
  logic [3:0]                             turn_count;
  logic                                   turn_open;
  logic                                   next_owner;
  logic [3:0]                             next_turn_count;
  logic [REQUESTERS-1:0][3:0]             next_weight;
  logic [3:0]                             next_owner_weight;
  logic                                   grant;
  logic                                   grant_requester;
  logic [DATA_WIDTH-1:0]                  grant_data;

  logic                                   turn_back;
  logic [REQUESTERS-1:0][3:0]             weight;

  logic                                   access_valid;
  logic                                   access_write;
  logic [5:0]                             access_word;
  logic                                   access_turn_back;
  logic [REQUESTERS-1:0][3:0]             access_weight;
  logic                                   control_write;
  logic                                   drops_clear;
  logic                                   reply_valid;
  logic                                   reply_error;
  logic [31:0]                            reply_data;

  // chain reset delayed to the common release cycle
  always_ff @(posedge clk) begin
    reset <= chain_reset;
  end

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= link_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    incoming_data <= link_in_data;
    tile_segment_in <= segment_in;
    segment_out <= tile_segment_out;
  end

  assign tile_in_valid = incoming_valid;
  assign tile_in_data = incoming_data;

  // requester 0 is the end tile, requester 1 the turned-back link
  assign write_valid[0] = tile_out_valid;
  assign write_data[0] = tile_out_data;
  assign write_valid[1] = incoming_valid & turn_back;
  assign write_data[1] = incoming_data;

  // fifos, full as found at the start of the cycle
  for (genvar r = 0; r < REQUESTERS; r++) begin : requester
    logic [DEPTH-1:0][DATA_WIDTH-1:0] entry;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;

    assign fifo_full[r] = count[2];
    assign fifo_empty[r] = count == 3'd0;
    assign fifo_write[r] = write_valid[r] & ~fifo_full[r];
    assign fifo_read[r] = grant & grant_requester == r;
    assign drop[r] = write_valid[r] & fifo_full[r];
    assign head_data[r] = entry[read_pointer];

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (fifo_write[r]) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (fifo_read[r]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        if (fifo_write[r] & ~fifo_read[r]) begin
          count <= count + 3'd1;
        end else if (~fifo_write[r] & fifo_read[r]) begin
          count <= count - 3'd1;
        end
      end
    end

    // The free entry at the write pointer takes the link's data in every
    // cycle, valid or not, so the incoming valid bit only moves the pointer
    // and does not fan out to the 65 data enables of each entry.
    always_ff @(posedge clk) begin
      if (~fifo_full[r]) begin
        entry[write_pointer] <= write_data[r];
      end
    end

    // drop counter saturates, a clear in the same cycle counts the drop after it
    always_ff @(posedge clk) begin
      if (reset) begin
        drop_count[r] <= '0;
      end else if (drops_clear) begin
        drop_count[r] <= {15'd0, drop[r]};
      end else if (drop[r] & drop_count[r] != DROPS_MAX) begin
        drop_count[r] <= drop_count[r] + 16'd1;
      end
    end
  end

  // Weighted round robin, a weight of 0 counting as 1. turn_open holds
  // turn_count < W(owner), worked out a cycle ahead with the weights as they
  // will be, to keep the weight compare off the path to the outgoing link.
  always_comb begin
    grant = 1'b0;
    grant_requester = owner;
    if (~fifo_empty[owner] & turn_open) begin
      grant = 1'b1;
    end else if (~fifo_empty[~owner]) begin
      grant = 1'b1;
      grant_requester = ~owner;
    end else if (~fifo_empty[owner]) begin
      grant = 1'b1;
    end
  end

  always_comb begin
    next_owner = owner;
    next_turn_count = turn_count;
    if (grant) begin
      next_owner = grant_requester;
      if (grant_requester == owner & turn_open) begin
        next_turn_count = turn_count + 4'd1;
      end else begin
        next_turn_count = 4'd1;
      end
    end
  end

  assign next_weight = control_write ? access_weight : weight;
  assign next_owner_weight = (next_weight[next_owner] == 4'd0) ? 4'd1 : next_weight[next_owner];

  always_ff @(posedge clk) begin
    if (reset) begin
      owner <= 1'b0;
      turn_count <= '0;
      turn_open <= 1'b1;
    end else begin
      owner <= next_owner;
      turn_count <= next_turn_count;
      turn_open <= next_turn_count < next_owner_weight;
    end
  end

  assign grant_data = head_data[grant_requester];

  // outgoing link, zero data without a grant
  always_ff @(posedge clk) begin
    if (reset) begin
      link_out_valid <= 1'b0;
      link_out_data <= '0;
    end else begin
      link_out_valid <= grant;
      link_out_data <= grant ? grant_data : '0;
    end
  end

  // configuration node: request, access, response, three cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= req_valid & req_node == node_index;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= req_write;
    access_word <= req_word;
    access_turn_back <= req_data[0];
    access_weight <= req_data[11:4];
  end

  assign control_write = access_valid & access_write & access_word == CONTROL_WORD;
  assign drops_clear = access_valid & access_write & access_word == DROPS_WORD;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_back <= 1'b0;
      weight[0] <= 4'd1;
      weight[1] <= 4'd1;
    end else if (control_write) begin
      turn_back <= access_turn_back;
      weight <= access_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    reply_error <= access_word != CONTROL_WORD & access_word != DROPS_WORD;
    if (access_write) begin
      reply_data <= '0;
    end else if (access_word == CONTROL_WORD) begin
      reply_data <= {20'd0, weight[1], weight[0], 3'd0, turn_back};
    end else if (access_word == DROPS_WORD) begin
      reply_data <= {drop_count[1], drop_count[0]};
    end else begin
      reply_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resp_out_valid <= 1'b0;
    end else begin
      resp_out_valid <= reply_valid | resp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_valid) begin
      resp_out_error <= reply_error;
      resp_out_data <= reply_data;
    end else begin
      resp_out_error <= resp_in_error;
      resp_out_data <= resp_in_data;
    end
  end

endmodule
