// ---------------------------------------------------------------
// cluster_output.sv  Cluster output stream with ring reset closing
// ---------------------------------------------------------------
module cluster_output #(
  parameter int CONNECTIONS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  input  logic         queue_valid,
  input  logic [139:0] queue_data,
  output logic         queue_pop,

  output logic         m_tvalid,
  input  logic         m_tready,
  output logic [127:0] m_tdata,
  output logic         m_tlast,
  output logic [2:0]   m_tid,
  output logic [3:0]   m_tdest,
  output logic [3:0]   m_tuser
);

  localparam int CLASSES = CONNECTIONS + 1;

  // Queue entry layout: [139:136] TUSER, [135:132] TDEST, [131:129] TID,
  // [128] TLAST, [127:0] TDATA.

  // ===============================================================
  // Closing sequence
  // ===============================================================

  logic                    take;
  logic                    closing;
  logic [7:0][CLASSES-1:0] output_open;
  logic                    any_open;
  logic [2:0]              close_source;
  logic [3:0]              close_class;

  assign take     = m_tvalid & m_tready;
  assign any_open = |output_open;

  // first open source and class
  always_comb begin
    close_source = 3'd0;
    close_class  = 4'd0;
    for (int s = 7; s >= 0; s--) begin
      for (int k = CLASSES - 1; k >= 0; k--) begin
        if (output_open[s][k]) begin
          close_source = 3'(s);
          close_class  = (k == CLASSES - 1) ? 4'b1000 : 4'(k);
        end
      end
    end
  end

  // ===============================================================
  // Output register
  // ===============================================================

  logic load_queue;
  logic load_close;
  logic valid_next;

  // A closing flit is loaded only into an empty register, so the
  // selection sees output_open already updated by the last transfer.
  assign load_queue = ~closing & ring_rst_n & queue_valid & (~m_tvalid | take);
  assign load_close = closing & ~m_tvalid & any_open;
  assign valid_next = load_queue | load_close | (m_tvalid & ~take);
  assign queue_pop  = load_queue;

  // The payload is gated in four slices of 32 bits along the south edge,
  // so that each gate drives a short local tree and the clock-to-output
  // stays within the port budget.
  for (genvar slice = 0; slice < 4; slice++) begin : g_data
    logic slice_clock;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (rst_n & (load_queue | load_close)),
      .test_enable (scan_en),
      .gated_clk   (slice_clock)
    );

    logic [31:0] part;

    always_ff @(posedge slice_clock) begin
      if (load_close)
        part <= 32'd0;
      else
        part <= queue_data[32*slice +: 32];
    end

    assign m_tdata[32*slice +: 32] = part;
  end

  // The sideband fields are reset so that no framing output is unknown
  // after reset. The payload is not.
  logic sideband_clock;

  clock_gate u_sideband_gate (
    .clk         (clk),
    .enable      (load_queue | load_close | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sideband_clock)
  );

  always_ff @(posedge sideband_clock) begin
    if (!rst_n) begin
      m_tlast <= 1'b0;
      m_tid   <= 3'd0;
      m_tdest <= 4'd0;
      m_tuser <= 4'd0;
    end
    else if (load_close) begin
      m_tlast <= 1'b1;
      m_tid   <= close_source;
      m_tdest <= close_class;
      m_tuser <= 4'b1000;
    end
    else begin
      m_tlast <= queue_data[128];
      m_tid   <= queue_data[131:129];
      m_tdest <= queue_data[135:132];
      m_tuser <= queue_data[139:136];
    end
  end

  // ===============================================================
  // Valid, closing and open packets
  // ===============================================================

  logic [CLASSES-1:0] taken_class;
  logic               control_clock;

  always_comb begin
    taken_class = '0;
    if (m_tdest[3])
      taken_class[CLASSES-1] = 1'b1;
    else
      for (int k = 0; k < CONNECTIONS; k++)
        taken_class[k] = m_tdest[2:0] == 3'(k);
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (take | load_queue | load_close | closing | ~ring_rst_n | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      m_tvalid    <= 1'b0;
      closing     <= 1'b0;
      output_open <= '0;
    end
    else begin
      m_tvalid <= valid_next;
      closing  <= ~ring_rst_n | (closing & (valid_next | any_open | (take & ~m_tlast)));

      for (int s = 0; s < 8; s++)
        if (take && m_tid == 3'(s))
          output_open[s] <= (taken_class & {CLASSES{~m_tlast}}) | (~taken_class & output_open[s]);
    end
  end

endmodule
