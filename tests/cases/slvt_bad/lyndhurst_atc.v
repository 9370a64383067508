module lyndhurst_atc (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n1));
  atc_bank u_bank0 (.a(n1), .y(n2));
  atc_bank u_bank1 (.a(n2), .y(y));
endmodule
