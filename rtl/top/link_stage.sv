// ---------------------------------------------------------------
// link_stage.sv  Link register between neighbouring stops
// ---------------------------------------------------------------
module link_stage #(
  parameter int CONNECTIONS = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic [143:0]             in_flit,
  input  logic [8*CONNECTIONS-1:0] in_credit,
  input  logic [6:0]               in_be_credit,

  output logic                     out_valid,
  output logic [143:0]             out_flit,
  output logic [8*CONNECTIONS-1:0] out_credit,
  output logic [6:0]               out_be_credit
);

  logic rst_n_q;
  logic flit_clock;
  logic control_enable;
  logic control_clock;

  // Registered once here, as each stop registers its own reset input,
  // to leave reset in the same cycle as the tiles.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // flit, loaded only with a valid slot
  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    out_flit <= in_flit;
  end

  // valid and credit fields
  // The gate opens on any bit set on either side of the register, and a
  // closed gate therefore holds zeros in valid, credit and be_credit[6].
  // Reset must open it too, because the clear is synchronous.
  assign control_enable = !rst_n_q
                        | in_valid
                        | out_valid
                        | (|in_credit)
                        | (|out_credit)
                        | in_be_credit[6]
                        | out_be_credit[6];

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n_q) begin
      out_valid     <= 1'b0;
      out_credit    <= '0;
      out_be_credit <= '0;
    end else begin
      out_valid     <= in_valid;
      out_credit    <= in_credit;
      out_be_credit <= in_be_credit;
    end
  end

endmodule
