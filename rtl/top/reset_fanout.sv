// ---------------------------------------------------------------
// reset_fanout.sv  Registered ring reset tree of equal depth
// ---------------------------------------------------------------
module reset_fanout (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] stop_rst_n,
  output logic       centre_rst_n
);

  logic root_rst_n;

  // root
  always_ff @(posedge clk) begin
    root_rst_n <= rst_n;
  end

  // one branch per stop and one for the centre channel
  // These registers are equal by design and must not be merged in
  // synthesis, because each one drives a separate part of the die.
  always_ff @(posedge clk) begin
    stop_rst_n   <= {8{root_rst_n}};
    centre_rst_n <= root_rst_n;
  end

endmodule
