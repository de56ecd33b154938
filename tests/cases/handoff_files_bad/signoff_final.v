module case_block (a, y);
  input a;
  output y;
  BUFx4_ASAP7_75t_L u_buffer (.A(a), .Y(y));
endmodule
