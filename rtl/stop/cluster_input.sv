// ---------------------------------------------------------------
// cluster_input.sv  Cluster input stream, TDEST decode and drops
// ---------------------------------------------------------------
module cluster_input #(
  parameter int CONNECTIONS = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,

  input  logic                       s_tvalid,
  output logic                       s_tready,
  input  logic [127:0]               s_tdata,
  input  logic                       s_tlast,
  input  logic [3:0]                 s_tdest,
  input  logic [2:0]                 s_tuser,
  output logic [CONNECTIONS:0]       s_tspace,

  input  logic [CONNECTIONS+7:0]     ring_view,

  input  logic [CONNECTIONS:0]       queue_full,
  input  logic [CONNECTIONS:0][2:0]  queue_count,
  output logic [CONNECTIONS:0]       queue_write,
  output logic [131:0]               queue_data,
  output logic [2:0]                 queue_destination,

  output logic                       tdest_toggle,
  input  logic                       tdest_acknowledge
);

  localparam int QUEUES = CONNECTIONS + 1;

  // ===============================================================
  // TDEST decode
  // ===============================================================

  logic [CONNECTIONS+7:0] view;
  logic [15:0]            blocked;

  sync_vector #(.WIDTH(CONNECTIONS + 8)) u_view_sync (
    .clk (clk),
    .d   (ring_view),
    .q   (view)
  );

  // Values CONNECTIONS to 7 name no connection and are always blocked.
  for (genvar v = 0; v < 8; v++) begin : g_guaranteed
    if (v < CONNECTIONS) begin : g_connection
      assign blocked[v] = ~view[v];
    end
    else begin : g_missing
      assign blocked[v] = 1'b1;
    end
  end

  assign blocked[15:8] = ~view[CONNECTIONS+7:CONNECTIONS];

  // queue of a TDEST value, best-effort last
  function automatic logic [QUEUES-1:0] queue_select(input logic [3:0] tdest);
    queue_select = '0;
    if (tdest[3])
      queue_select[QUEUES-1] = 1'b1;
    else
      for (int q = 0; q < CONNECTIONS; q++)
        queue_select[q] = tdest[2:0] == 3'(q);
  endfunction

  // ===============================================================
  // Accept and drop
  // ===============================================================

  logic        ring_in_reset;
  logic        port_rst_n;
  logic        accept;
  logic        drop;
  logic        keep;
  logic        fault;
  logic [15:0] input_open;
  logic [15:0] input_drop;

  assign ring_in_reset = ~ring_rst_n;
  assign port_rst_n    = rst_n & ring_rst_n;

  assign accept = s_tvalid & s_tready;
  assign drop   = blocked[s_tdest] | input_drop[s_tdest];
  assign keep   = accept & ~drop;
  assign fault  = accept & blocked[s_tdest] & ~input_drop[s_tdest];

  // packet state per TDEST value, kept through a ring reset
  logic [15:0] accepted_value;
  logic [15:0] drop_set;
  logic [15:0] drop_clear;
  logic        packet_clock;

  for (genvar v = 0; v < 16; v++) begin : g_value
    assign accepted_value[v] = accept & (s_tdest == 4'(v));
    assign drop_set[v]       = (accepted_value[v] & drop & ~s_tlast)
                             | ((blocked[v] | ring_in_reset) & input_open[v]);
    assign drop_clear[v]     = accepted_value[v] & s_tlast;
  end

  // An accepted transfer opens the gate by itself, so the enable needs no
  // TDEST lookup.
  logic [15:0] drop_waiting;

  assign drop_waiting = (blocked | {16{ring_in_reset}}) & input_open & ~input_drop;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (accept | (|drop_waiting) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    if (!rst_n) begin
      input_open <= 16'd0;
      input_drop <= 16'd0;
    end
    else begin
      input_open <= (accepted_value & {16{~s_tlast}}) | (~accepted_value & input_open);
      input_drop <= ~drop_clear & (input_drop | drop_set);
    end
  end

  // fault request to the ring domain
  // Each flip of the toggle is held until the ring side's acknowledge
  // follows it, so no fault is lost at any clock ratio. Faults that come
  // while a request is open wait and go as one request.
  logic acknowledge;
  logic request_idle;
  logic fault_waiting;
  logic request_clock;

  sync_vector #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk),
    .d   (tdest_acknowledge),
    .q   (acknowledge)
  );

  assign request_idle = tdest_toggle == acknowledge;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (fault | fault_waiting | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (!rst_n) begin
      tdest_toggle  <= 1'b0;
      fault_waiting <= 1'b0;
    end
    else begin
      tdest_toggle  <= tdest_toggle ^ request_idle;
      fault_waiting <= ~request_idle;
    end
  end

  // ===============================================================
  // Two-entry buffer
  // ===============================================================

  // Entry layout: [135:132] TDEST, [131] last, [130:128] user, [127:0] payload.
  logic [135:0]      entry [2];
  logic [1:0]        count;
  logic              write_pointer;
  logic              read_pointer;
  logic [135:0]      head;
  logic [QUEUES-1:0] head_queue;
  logic              drain;
  logic              discard;
  logic              pop;
  logic [1:0]        count_next;
  logic [1:0]        count_if_pop;
  logic [1:0]        count_if_held;
  logic [1:0]        entry_valid;
  logic [1:0]        entry_blocked;

  // A transfer whose TDEST value is blocked while it waits here is marked,
  // and a marked head is discarded, so that no transfer of a packet cut by
  // a disable reaches the ring after the disable.
  assign head       = entry[read_pointer];
  assign head_queue = queue_select(head[135:132]);
  assign discard    = (count != 2'd0) & entry_blocked[read_pointer];
  assign drain      = (count != 2'd0) & ~entry_blocked[read_pointer] & ~(|(queue_full & head_queue));
  assign pop        = discard | drain;

  assign queue_write       = head_queue & {QUEUES{drain}};
  assign queue_data        = head[131:0];
  assign queue_destination = head[134:132];

  // The pop arrives last, from the queues' synchronized pointers, and the
  // accepted transfer comes from the port, whose paths carry hold padding.
  // Each outcome is formed apart and the pop selects.
  assign count_if_pop  = count - {1'b0, ~keep};
  assign count_if_held = count + {1'b0, keep};
  assign count_next    = pop ? count_if_pop : count_if_held;

  // An entry is written on every accepted transfer, so its clock enable
  // needs no TDEST lookup. A dropped transfer leaves the pointer as it is.
  logic entries_clock;

  clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (entries_clock)
  );

  // Each entry is gated in four payload slices of 32 bits and a sideband
  // slice. The payload slices lie along the south edge beside their pins,
  // so that each gate drives a short local tree and the port registers'
  // clock stays early.
  logic [135:0] port_word;

  assign port_word = {s_tdest, s_tlast, s_tuser, s_tdata};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [135:0] value;

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic        slice_clock;
      logic [31:0] part;

      clock_gate u_entry_gate (
        .clk         (entries_clock),
        .enable      (accept & (write_pointer == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        part <= port_word[32*slice +: 32];
      end

      assign value[32*slice +: 32] = part;
    end

    logic       sideband_clock;
    logic [7:0] sideband;

    clock_gate u_sideband_gate (
      .clk         (entries_clock),
      .enable      (accept & (write_pointer == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (sideband_clock)
    );

    always_ff @(posedge sideband_clock) begin
      sideband <= port_word[135:128];
    end

    assign value[135:128] = sideband;
    assign entry[e]       = value;
  end

  // pointers
  logic buffer_clock;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (accept | pop | ~port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (!port_rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end
    else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ keep;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  // blocked marks
  for (genvar e = 0; e < 2; e++) begin : g_mark
    logic written;

    // Every accepted transfer writes the free entry, also one that is
    // dropped, so the clear needs no TDEST lookup.
    assign written = accept & (write_pointer == 1'(e));

    always_ff @(posedge clk) begin
      if (!port_rst_n)
        entry_blocked[e] <= 1'b0;
      else
        entry_blocked[e] <= ~written & (entry_blocked[e] | (entry_valid[e] & blocked[entry[e][135:132]]));
    end
  end

  // ===============================================================
  // Ready and space
  // ===============================================================

  // A space bit counts the queue and the transfers for it in the buffer,
  // this cycle's transfer included, and asks for room for two more. A
  // transfer that drains in this cycle is counted once, in the buffer. This
  // cycle's transfer is counted even if it is dropped, which keeps the TDEST
  // lookup off these paths and errs only towards a bit that is low.
  logic [QUEUES-1:0] space_next;
  logic              ready_next;
  logic [QUEUES-1:0] entry_queue [2];
  logic [QUEUES-1:0] accept_queue;
  logic              ready_if_pop;
  logic              ready_if_held;

  assign entry_valid[0] = (count == 2'd2) | ((count == 2'd1) & ~read_pointer);
  assign entry_valid[1] = (count == 2'd2) | ((count == 2'd1) & read_pointer);
  assign entry_queue[0] = queue_select(entry[0][135:132]);
  assign entry_queue[1] = queue_select(entry[1][135:132]);
  assign accept_queue   = queue_select(s_tdest) & {QUEUES{accept}};

  for (genvar q = 0; q < QUEUES; q++) begin : g_space
    logic [3:0] held;

    assign held = {1'b0, queue_count[q]}
                + {3'b000, entry_valid[0] & entry_queue[0][q]}
                + {3'b000, entry_valid[1] & entry_queue[1][q]}
                + {3'b000, accept_queue[q]};

    assign space_next[q] = held <= 4'd2;
  end

  // Ready while the buffer ends the cycle with at most one entry. The pop
  // comes from the queues' synchronized pointers and arrives last, so it
  // selects between the two outcomes.
  assign ready_if_pop  = (count == 2'd1) | ~accept;
  assign ready_if_held = (count == 2'd0) | ((count == 2'd1) & ~accept);
  assign ready_next    = pop ? ready_if_pop : ready_if_held;

  // These follow the other side's pointers, so they are clocked every cycle.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      s_tready <= 1'b0;
      s_tspace <= '0;
    end
    else begin
      s_tready <= ready_next;
      s_tspace <= space_next;
    end
  end

endmodule
