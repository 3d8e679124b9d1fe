// ---------------------------------------------------------------
// netlist.v  Two scan chains, one with a skipped flop
// ---------------------------------------------------------------
module scan_case (scan_clk, scan_en, test_mode, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0, a1;
  wire b0, b1, b2;

  // Chain 0, whole
  SDFHx1_ASAP7_75t_R u_a0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R u_a1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R u_a2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(a1), .QN(scan_out[0]));

  // Chain 1, whose last flop takes the first one's output
  SDFHx1_ASAP7_75t_R u_b0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R u_b1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_R u_b2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(b0), .QN(scan_out[1]));
endmodule
