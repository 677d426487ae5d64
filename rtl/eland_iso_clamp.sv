module eland_iso_clamp (
  input  logic data_in,
  input  logic open,
  output logic data_out
);

  AND2x2_ASAP7_75t_R u_and (
    .A(data_in),
    .B(open),
    .Y(data_out)
  );

endmodule
