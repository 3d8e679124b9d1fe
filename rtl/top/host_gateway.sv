// ---------------------------------------------------------------
// host_gateway.sv  Host configuration requests and answers
// ---------------------------------------------------------------
module host_gateway (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request_slot,
  input  logic         answer_slot,

  input  logic         ring_in_valid,
  input  logic [143:0] ring_in_flit,
  output logic         ring_out_valid,
  output logic [143:0] ring_out_flit,

  input  logic         host_s_tvalid,
  output logic         host_s_tready,
  input  logic [127:0] host_s_tdata,
  input  logic [2:0]   host_s_tdest,

  output logic         host_m_tvalid,
  input  logic         host_m_tready,
  output logic [127:0] host_m_tdata,
  output logic [2:0]   host_m_tid
);

  localparam logic [1:0] TYPE_REQUEST = 2'd2;
  localparam logic [1:0] TYPE_ANSWER  = 2'd3;

  logic         rst_n_q;
  logic         accept;
  logic         request_full;
  logic         request_full_next;
  logic [127:0] request_data;
  logic [2:0]   request_dest;
  logic         request_read;
  logic         request_clock;
  logic         send;
  logic [143:0] request_flit;
  logic         answer_arrives;
  logic         answer_clock;

  // local reset register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // request register
  assign accept = host_s_tvalid & host_s_tready;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_data <= host_s_tdata;
    request_dest <= host_s_tdest;
  end

  // A read waits while the answer register is full. No second read can be
  // on the ring then, because an answer is back at index 22, well before
  // the next request slot at index 62.
  assign request_read = !request_data[127];

  assign send = request_slot
              & request_full
              & !ring_in_valid
              & !(request_read & host_m_tvalid);

  assign request_full_next = accept | (request_full & !send);

  // host_s_tready is a register of its own so that it stays low in reset
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      request_full  <= 1'b0;
      host_s_tready <= 1'b0;
    end else begin
      request_full  <= request_full_next;
      host_s_tready <= !request_full_next;
    end
  end

  // request flit
  assign request_flit = {TYPE_REQUEST,
                         request_dest,
                         3'd0,
                         3'd0,
                         1'b1,
                         1'b0,
                         3'd0,
                         request_data};

  // answer take-off at stop 7 output
  assign answer_arrives = answer_slot
                        & ring_in_valid
                        & (ring_in_flit[143:142] == TYPE_ANSWER);

  // link stage input
  assign ring_out_valid = (ring_in_valid & !answer_arrives) | send;

  assign ring_out_flit = send ? request_flit : ring_in_flit;

  // answer register
  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_arrives | !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  // The answering stop is reset so that host_m_tid is never unknown. The
  // answer payload is not.
  always_ff @(posedge answer_clock) begin
    if (!rst_n_q) begin
      host_m_tid <= 3'd0;
    end
    else begin
      host_m_tdata <= ring_in_flit[127:0];
      host_m_tid   <= ring_in_flit[138:136];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      host_m_tvalid <= 1'b0;
    end else if (answer_arrives) begin
      host_m_tvalid <= 1'b1;
    end else if (host_m_tready) begin
      host_m_tvalid <= 1'b0;
    end
  end

endmodule
