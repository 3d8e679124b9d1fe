// ---------------------------------------------------------------
// slvt_over.v  Netlist with two SLVT cells in five
// ---------------------------------------------------------------
module slvt_case (a, b, y);
  input a;
  input b;
  output y;

  wire n1, n2, n3, n4;

  INVx1_ASAP7_75t_R   u_inverter (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_L u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL  u_buffer (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL  u_driver (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R   u_output (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
