// ---------------------------------------------------------------
// packet_state.sv  Open, closing and drop state of packets
// ---------------------------------------------------------------
module packet_state #(
  parameter int CONNECTIONS = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cluster_in_reset,

  input  logic [CONNECTIONS-1:0] connection_enable,
  input  logic [CONNECTIONS-1:0] connection_data_sent,
  input  logic [CONNECTIONS-1:0] connection_data_last,
  input  logic [CONNECTIONS-1:0] connection_closed,
  output logic [CONNECTIONS-1:0] connection_source_open,
  output logic [CONNECTIONS-1:0] connection_close_pending,

  input  logic [7:0]             best_effort_enable,
  input  logic [7:0]             best_effort_data_sent,
  input  logic [7:0]             best_effort_data_last,
  input  logic [7:0]             best_effort_closed,
  output logic [7:0]             best_effort_source_open,
  output logic [7:0]             best_effort_close_pending,

  input  logic [2:0]             read_source,
  input  logic                   read_best_effort,
  input  logic [2:0]             read_connection,
  input  logic                   read_last,
  input  logic                   read_taken,
  output logic                   key_drop,
  output logic                   key_open
);

  localparam int UNITS   = CONNECTIONS + 8;
  localparam int CLASSES = CONNECTIONS + 1;

  // ===============================================================
  // Source side
  // ===============================================================

  // Units 0 to CONNECTIONS-1 are the connections, then the eight
  // best-effort destinations.
  logic [UNITS-1:0] enable;
  logic [UNITS-1:0] data_sent;
  logic [UNITS-1:0] data_last;
  logic [UNITS-1:0] closed;
  logic [UNITS-1:0] source_open;
  logic [UNITS-1:0] close_pending;
  logic [UNITS-1:0] source_open_next;
  logic [UNITS-1:0] close_pending_next;

  assign enable    = {best_effort_enable, connection_enable};
  assign data_sent = {best_effort_data_sent, connection_data_sent};
  assign data_last = {best_effort_data_last, connection_data_last};
  assign closed    = {best_effort_closed, connection_closed};

  // A packet is cut when its unit is disabled or its cluster resets. The
  // flit sent in this cycle counts, so a packet just ended gets no close.
  assign source_open_next   = ~closed & ((data_sent & ~data_last) | (~data_sent & source_open));
  assign close_pending_next = ~closed & (close_pending
                                       | (source_open_next & (~enable | {UNITS{cluster_in_reset}})));

  logic source_clock;

  clock_gate u_source_gate (
    .clk         (clk),
    .enable      ((|data_sent) | (|closed) | (|(close_pending_next & ~close_pending)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (source_clock)
  );

  always_ff @(posedge source_clock) begin
    if (!rst_n) begin
      source_open   <= '0;
      close_pending <= '0;
    end
    else begin
      source_open   <= source_open_next;
      close_pending <= close_pending_next;
    end
  end

  assign connection_source_open    = source_open[CONNECTIONS-1:0];
  assign connection_close_pending  = close_pending[CONNECTIONS-1:0];
  assign best_effort_source_open   = source_open[UNITS-1:CONNECTIONS];
  assign best_effort_close_pending = close_pending[UNITS-1:CONNECTIONS];

  // ===============================================================
  // Destination side
  // ===============================================================

  logic [7:0][CLASSES-1:0] dest_open;
  logic [7:0][CLASSES-1:0] dest_drop;

  // class of a flit, best-effort last
  function automatic logic [CLASSES-1:0] class_select(input logic best_effort, input logic [2:0] connection);
    class_select = '0;
    if (best_effort)
      class_select[CLASSES-1] = 1'b1;
    else
      for (int c = 0; c < CONNECTIONS; c++)
        class_select[c] = connection == 3'(c);
  endfunction

  logic [CLASSES-1:0] read_class;

  assign read_class = class_select(read_best_effort, read_connection);

  assign key_drop = |(dest_drop[read_source] & read_class);
  assign key_open = |(dest_open[read_source] & read_class);

  logic dest_clock;

  clock_gate u_dest_gate (
    .clk         (clk),
    .enable      (read_taken | cluster_in_reset | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dest_clock)
  );

  // Each bit is updated from its own value, which is what the read port
  // looked up for the flit that leaves. A flit that leaves in drop state
  // is closed or discarded, and ends the drop with its last. A cluster
  // reset drops the rest of every packet that had begun, since the reset
  // cluster must not see it headless. A full-buffer drop reaches this state
  // only through the flits that the ejection buffer marks behind it.
  for (genvar s = 0; s < 8; s++) begin : g_source
    for (genvar k = 0; k < CLASSES; k++) begin : g_class
      logic at_read;

      assign at_read = read_taken & (read_source == 3'(s)) & read_class[k];

      // open packet
      always_ff @(posedge dest_clock) begin
        if (!rst_n | cluster_in_reset)
          dest_open[s][k] <= 1'b0;
        else if (at_read)
          dest_open[s][k] <= ~dest_drop[s][k] & ~read_last;
      end

      // drop through the next last
      always_ff @(posedge dest_clock) begin
        if (!rst_n)
          dest_drop[s][k] <= 1'b0;
        else if (at_read)
          dest_drop[s][k] <= (cluster_in_reset | dest_drop[s][k]) & ~read_last;
        else if (cluster_in_reset & dest_open[s][k])
          dest_drop[s][k] <= 1'b1;
      end
    end
  end

endmodule
