module eland_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_n;

  // each stage inverts, so the second one restores the polarity
  DFFHQNx1_ASAP7_75t_R u_stage0 (
    .CLK(clk),
    .D(data_in),
    .QN(first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(first_n),
    .QN(data_out)
  );

endmodule
