module eland_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic first_n;

  // the first stage is cleared by RESETN, so QN is high in reset and falls one edge after release
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(async_reset_n),
    .SETN(1'b1),
    .QN(first_n)
  );

  // the second stage samples the inverted output of the first, so it is cleared by
  // SETN, which holds QN low. This keeps the pair free of gates between and after
  // the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(async_reset_n),
    .QN(reset_n)
  );

endmodule
