// ---------------------------------------------------------------
// chobe_ring_tb.sv  Self-checking top-level testbench of chobe-ring
// ---------------------------------------------------------------
`timescale 1ns/1ps

module chobe_ring_tb;
  import bench_pkg::*;
  import scoreboard_pkg::*;
  import configuration_model_pkg::*;

  localparam int C = CONNECTIONS;

  // Words that no case file holds, so a missing end marker is seen
  localparam logic [15:0] EXPECTED_UNSET = 16'hEEEE;

  // ===============================================================
  // Design ports
  // ===============================================================
  logic           ring_clk;
  logic           ring_rst_n;
  logic           scan_clk;
  logic           scan_en;
  logic           test_mode;
  logic [131:0]   scan_in;
  logic [131:0]   scan_out;
  logic [7:0]     stop_fault;

  logic           host_s_tvalid;
  logic           host_s_tready;
  logic [127:0]   host_s_tdata;
  logic [2:0]     host_s_tdest;
  logic           host_m_tvalid;
  logic           host_m_tready;
  logic [127:0]   host_m_tdata;
  logic [2:0]     host_m_tid;

  logic           clu_clk   [STOPS];
  logic           clu_rst_n [STOPS];
  logic           s_tvalid  [STOPS];
  logic           s_tready  [STOPS];
  logic [127:0]   s_tdata   [STOPS];
  logic           s_tlast   [STOPS];
  logic [3:0]     s_tdest   [STOPS];
  logic [2:0]     s_tuser   [STOPS];
  logic [C:0]     s_tspace  [STOPS];
  logic           m_tvalid  [STOPS];
  logic           m_tready  [STOPS];
  logic [127:0]   m_tdata   [STOPS];
  logic           m_tlast   [STOPS];
  logic [2:0]     m_tid     [STOPS];
  logic [3:0]     m_tdest   [STOPS];
  logic [3:0]     m_tuser   [STOPS];

  // ===============================================================
  // Design
  // ===============================================================
  chobe_ring dut (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .stop_fault    (stop_fault),
    .host_s_tvalid (host_s_tvalid),
    .host_s_tready (host_s_tready),
    .host_s_tdata  (host_s_tdata),
    .host_s_tdest  (host_s_tdest),
    .host_m_tvalid (host_m_tvalid),
    .host_m_tready (host_m_tready),
    .host_m_tdata  (host_m_tdata),
    .host_m_tid    (host_m_tid),

    .c0_clk        (clu_clk[0]),
    .c0_rst_n      (clu_rst_n[0]),
    .c0_s_tvalid   (s_tvalid[0]),
    .c0_s_tready   (s_tready[0]),
    .c0_s_tdata    (s_tdata[0]),
    .c0_s_tlast    (s_tlast[0]),
    .c0_s_tdest    (s_tdest[0]),
    .c0_s_tuser    (s_tuser[0]),
    .c0_s_tspace   (s_tspace[0]),
    .c0_m_tvalid   (m_tvalid[0]),
    .c0_m_tready   (m_tready[0]),
    .c0_m_tdata    (m_tdata[0]),
    .c0_m_tlast    (m_tlast[0]),
    .c0_m_tid      (m_tid[0]),
    .c0_m_tdest    (m_tdest[0]),
    .c0_m_tuser    (m_tuser[0]),

    .c1_clk        (clu_clk[1]),
    .c1_rst_n      (clu_rst_n[1]),
    .c1_s_tvalid   (s_tvalid[1]),
    .c1_s_tready   (s_tready[1]),
    .c1_s_tdata    (s_tdata[1]),
    .c1_s_tlast    (s_tlast[1]),
    .c1_s_tdest    (s_tdest[1]),
    .c1_s_tuser    (s_tuser[1]),
    .c1_s_tspace   (s_tspace[1]),
    .c1_m_tvalid   (m_tvalid[1]),
    .c1_m_tready   (m_tready[1]),
    .c1_m_tdata    (m_tdata[1]),
    .c1_m_tlast    (m_tlast[1]),
    .c1_m_tid      (m_tid[1]),
    .c1_m_tdest    (m_tdest[1]),
    .c1_m_tuser    (m_tuser[1]),

    .c2_clk        (clu_clk[2]),
    .c2_rst_n      (clu_rst_n[2]),
    .c2_s_tvalid   (s_tvalid[2]),
    .c2_s_tready   (s_tready[2]),
    .c2_s_tdata    (s_tdata[2]),
    .c2_s_tlast    (s_tlast[2]),
    .c2_s_tdest    (s_tdest[2]),
    .c2_s_tuser    (s_tuser[2]),
    .c2_s_tspace   (s_tspace[2]),
    .c2_m_tvalid   (m_tvalid[2]),
    .c2_m_tready   (m_tready[2]),
    .c2_m_tdata    (m_tdata[2]),
    .c2_m_tlast    (m_tlast[2]),
    .c2_m_tid      (m_tid[2]),
    .c2_m_tdest    (m_tdest[2]),
    .c2_m_tuser    (m_tuser[2]),

    .c3_clk        (clu_clk[3]),
    .c3_rst_n      (clu_rst_n[3]),
    .c3_s_tvalid   (s_tvalid[3]),
    .c3_s_tready   (s_tready[3]),
    .c3_s_tdata    (s_tdata[3]),
    .c3_s_tlast    (s_tlast[3]),
    .c3_s_tdest    (s_tdest[3]),
    .c3_s_tuser    (s_tuser[3]),
    .c3_s_tspace   (s_tspace[3]),
    .c3_m_tvalid   (m_tvalid[3]),
    .c3_m_tready   (m_tready[3]),
    .c3_m_tdata    (m_tdata[3]),
    .c3_m_tlast    (m_tlast[3]),
    .c3_m_tid      (m_tid[3]),
    .c3_m_tdest    (m_tdest[3]),
    .c3_m_tuser    (m_tuser[3]),

    .c4_clk        (clu_clk[4]),
    .c4_rst_n      (clu_rst_n[4]),
    .c4_s_tvalid   (s_tvalid[4]),
    .c4_s_tready   (s_tready[4]),
    .c4_s_tdata    (s_tdata[4]),
    .c4_s_tlast    (s_tlast[4]),
    .c4_s_tdest    (s_tdest[4]),
    .c4_s_tuser    (s_tuser[4]),
    .c4_s_tspace   (s_tspace[4]),
    .c4_m_tvalid   (m_tvalid[4]),
    .c4_m_tready   (m_tready[4]),
    .c4_m_tdata    (m_tdata[4]),
    .c4_m_tlast    (m_tlast[4]),
    .c4_m_tid      (m_tid[4]),
    .c4_m_tdest    (m_tdest[4]),
    .c4_m_tuser    (m_tuser[4]),

    .c5_clk        (clu_clk[5]),
    .c5_rst_n      (clu_rst_n[5]),
    .c5_s_tvalid   (s_tvalid[5]),
    .c5_s_tready   (s_tready[5]),
    .c5_s_tdata    (s_tdata[5]),
    .c5_s_tlast    (s_tlast[5]),
    .c5_s_tdest    (s_tdest[5]),
    .c5_s_tuser    (s_tuser[5]),
    .c5_s_tspace   (s_tspace[5]),
    .c5_m_tvalid   (m_tvalid[5]),
    .c5_m_tready   (m_tready[5]),
    .c5_m_tdata    (m_tdata[5]),
    .c5_m_tlast    (m_tlast[5]),
    .c5_m_tid      (m_tid[5]),
    .c5_m_tdest    (m_tdest[5]),
    .c5_m_tuser    (m_tuser[5]),

    .c6_clk        (clu_clk[6]),
    .c6_rst_n      (clu_rst_n[6]),
    .c6_s_tvalid   (s_tvalid[6]),
    .c6_s_tready   (s_tready[6]),
    .c6_s_tdata    (s_tdata[6]),
    .c6_s_tlast    (s_tlast[6]),
    .c6_s_tdest    (s_tdest[6]),
    .c6_s_tuser    (s_tuser[6]),
    .c6_s_tspace   (s_tspace[6]),
    .c6_m_tvalid   (m_tvalid[6]),
    .c6_m_tready   (m_tready[6]),
    .c6_m_tdata    (m_tdata[6]),
    .c6_m_tlast    (m_tlast[6]),
    .c6_m_tid      (m_tid[6]),
    .c6_m_tdest    (m_tdest[6]),
    .c6_m_tuser    (m_tuser[6]),

    .c7_clk        (clu_clk[7]),
    .c7_rst_n      (clu_rst_n[7]),
    .c7_s_tvalid   (s_tvalid[7]),
    .c7_s_tready   (s_tready[7]),
    .c7_s_tdata    (s_tdata[7]),
    .c7_s_tlast    (s_tlast[7]),
    .c7_s_tdest    (s_tdest[7]),
    .c7_s_tuser    (s_tuser[7]),
    .c7_s_tspace   (s_tspace[7]),
    .c7_m_tvalid   (m_tvalid[7]),
    .c7_m_tready   (m_tready[7]),
    .c7_m_tdata    (m_tdata[7]),
    .c7_m_tlast    (m_tlast[7]),
    .c7_m_tid      (m_tid[7]),
    .c7_m_tdest    (m_tdest[7]),
    .c7_m_tuser    (m_tuser[7])
  );

  // ===============================================================
  // Run settings
  // ===============================================================
  string        test_name;
  int           seed;
  real          ring_period;
  real          cluster_period [STOPS];
  real          power_cluster_period;
  real          cluster_phase  [STOPS];
  real          cluster_delay  [STOPS];
  bit           cluster_locked [STOPS];
  bit           clocks_running = 1'b0;
  bit           run_selected   = 1'b0;
  bit           run_done       = 1'b0;
  real          watchdog_ns;
  longint       ring_cycle;
  real          ring_rise_ns;
  bit           checks_on;
  logic [31:0]  random_state;
  int           trace_stop;

  // ===============================================================
  // Traffic control
  // ===============================================================
  bit           stream_on        [STOPS][STREAMS];
  int           stream_dest      [STOPS][STREAMS];
  bit           stream_drop      [STOPS][STREAMS];
  bit           stream_lossy     [STOPS][STREAMS];
  bit           stream_pause     [STOPS][STREAMS];
  bit           stream_hold_last [STOPS][STREAMS];
  bit           stream_finish    [STOPS][STREAMS];
  real          stream_interval  [STOPS][STREAMS];
  real          stream_next      [STOPS][STREAMS];
  int           stream_owned     [STOPS][STREAMS];
  int           stream_quota     [STOPS][STREAMS];
  bit           driver_pause     [STOPS];
  bit           driver_finish    [STOPS];
  bit           use_space        [STOPS];
  int           max_packet       [STOPS];
  int           ready_percent    [STOPS];
  int           force_tdest      [STOPS];
  int           force_count      [STOPS];
  real          force_accepted   [STOPS];
  real          force_gap        [STOPS];
  bit           pair_request     [STOPS];
  int           pair_tdest       [STOPS];
  int           pairs_started;
  bit           all_blocked;
  int           loopback_stop;
  int           loopback_connection;

  // ===============================================================
  // Input driver state
  // ===============================================================
  bit           presenting       [STOPS];
  int           present_tdest    [STOPS];
  int           present_wait     [STOPS];
  bit           present_spaced   [STOPS];
  int           last_tdest       [STOPS];
  int           packet_remaining [STOPS][STREAMS];
  bit           packet_first     [STOPS][STREAMS];
  bit           packet_cut       [STOPS][STREAMS];
  bit           packet_lossy     [STOPS][STREAMS];
  int           accepted_count   [STOPS][STREAMS];
  real          hol_exempt_until [STOPS];

  // ===============================================================
  // Scoreboard
  // ===============================================================
  scoreboard    board;
  bit           dest_lossy [STOPS];

  // ===============================================================
  // Output monitor state
  // ===============================================================
  bit           m_held       [STOPS];
  real          closing_ns   [STOPS][STOPS];
  logic [127:0] m_held_data  [STOPS];
  logic [11:0]  m_held_side  [STOPS];
  longint       m_present_start [STOPS];
  bit           departure_watch;
  longint       departure_arrivals [STOPS][2][$];

  // ===============================================================
  // Reset state
  // ===============================================================
  bit           ring_reset_on;
  real          ring_reset_at;
  longint       ring_reset_cycle;
  bit           cluster_reset_on [STOPS];
  real          cluster_reset_at [STOPS];

  // ===============================================================
  // Host agent state
  // ===============================================================
  typedef struct {
    int           stop;
    logic [127:0] data;
  } host_request;

  typedef struct {
    int           stop;
    logic [7:0]   address;
    int           ticket;
  } host_expect;

  host_request  host_queue [$];
  host_expect   read_queue [$];
  logic [111:0] answer_value [int];
  bit           host_presenting;
  bit           host_hold_answers;
  int           tickets_issued;
  int           answers_received;
  bit           host_m_held;
  logic [130:0] host_m_held_word;

  // ===============================================================
  // Register and table model
  // ===============================================================
  configuration_model model;
  logic [4:0]    fault_allowed [STOPS];

  // ===============================================================
  // Case files
  // ===============================================================
  logic [131:0] case_writes [0:1023];
  logic [15:0]  case_connections [0:255];
  logic [15:0]  case_expected [0:31];
  int           case_write_count;
  int           case_connection_count;
  int           expected_per_period [STOPS];
  int           expected_best_effort [STOPS];
  bit           sweep_owned [STOPS][2][SLOTS];
  string        case_name;

  // ===============================================================
  // Messages
  // ===============================================================
  function automatic void fail(string text);
    board.fail(text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0t ns: %s", $realtime, text);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    if (bound <= 1) return 0;
    return int'(random_word() % bound);
  endfunction

  // ===============================================================
  // Clocks
  // ===============================================================
  function automatic real high_time(real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin : ring_clock
    ring_clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(high_time(ring_period));
      ring_clk = 1'b1;
      #(ring_period - high_time(ring_period));
      ring_clk = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_rise_ns = $realtime;
  end

  // A locked cluster clock rises with each falling edge of the ring
  // clock. Shared edges simulate several times faster than free ones,
  // so table loads and rate measurements run locked. A free clock can be
  // held low once for cluster_delay more, which sets its phase.
  for (genvar k = 0; k < STOPS; k++) begin : cluster_clock
    initial begin
      clu_clk[k] = 1'b0;
      wait (clocks_running);
      #(cluster_phase[k]);
      forever begin
        if (cluster_locked[k]) begin
          @(negedge ring_clk);
          clu_clk[k] = 1'b1;
          #(high_time(ring_period));
          clu_clk[k] = 1'b0;
        end else begin
          #(cluster_period[k] - high_time(cluster_period[k]) + cluster_delay[k]);
          cluster_delay[k] = 0.0;
          clu_clk[k] = 1'b1;
          #(high_time(cluster_period[k]));
          clu_clk[k] = 1'b0;
        end
      end
    end
  end

  // ===============================================================
  // Watchdog
  // ===============================================================
  initial begin : watchdog
    wait (clocks_running);
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("ERROR %0t ns: watchdog, run %s did not finish in %0.0f ns", $realtime, test_name, watchdog_ns);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // ===============================================================
  // Stream tasks
  // ===============================================================
  function automatic int space_index(int tdest);
    if (tdest < C) return tdest;
    if (tdest >= 8) return C;
    return -1;
  endfunction

  function automatic real grace_ns(int k);
    return 12.0 * ring_period + 4.0 * cluster_period[k];
  endfunction

  function automatic bit in_any_reset(int k);
    return ring_reset_on || cluster_reset_on[k];
  endfunction

  function automatic bit stream_eligible(int k, int t, logic [C:0] space);
    int q;
    if (!stream_on[k][t] || stream_pause[k][t] || driver_pause[k]) return 0;
    if ((driver_finish[k] || stream_finish[k][t]) && packet_remaining[k][t] == 0) return 0;
    if (real'(ring_cycle) < stream_next[k][t]) return 0;
    if (stream_quota[k][t] == 0) return 0;
    q = space_index(t);
    if (q >= 0 && use_space[k] && !stream_drop[k][t] && space[q] !== 1'b1) return 0;
    return 1;
  endfunction

  function automatic void present(int k, int t, bit spaced, bit single = 1'b0);
    int  index;
    bit  last;
    if (packet_remaining[k][t] == 0) begin
      packet_remaining[k][t] = single ? 1 : 1 + random_below(max_packet[k]);
      packet_first[k][t]     = 1'b1;
    end
    index = board.next_index(k, t);
    last  = packet_remaining[k][t] == 1 && !stream_hold_last[k][t];
    presenting[k]     = 1'b1;
    present_tdest[k]  = t;
    present_wait[k]   = 0;
    present_spaced[k] = spaced;
    s_tvalid[k] = 1'b1;
    s_tdata[k]  = payload(k, t, index);
    s_tlast[k]  = last;
    s_tdest[k]  = 4'(t);
    s_tuser[k]  = 3'(random_word());
  endfunction

  function automatic void accept(int k);
    int         t;
    sent_record record;
    t = present_tdest[k];
    record.data      = s_tdata[k];
    record.last      = s_tlast[k];
    record.user      = s_tuser[k];
    record.head      = packet_first[k][t];
    record.dest      = stream_dest[k][t];
    record.drop      = stream_drop[k][t] || packet_cut[k][t] || all_blocked || stream_dest[k][t] < 0;
    record.may_lose  = stream_lossy[k][t] || packet_lossy[k][t] || (record.dest >= 0 && dest_lossy[record.dest]);
    record.delivered = 1'b0;
    record.lost      = 1'b0;
    record.accepted  = ring_cycle;
    board.add(k, t, record);
    if (trace_stop >= 0 && (trace_stop == k || trace_stop == record.dest))
      note($sformatf("accepted at stop %0d TDEST %0d index %0d last %b for stop %0d%s%s", k, t, board.next_index(k, t) - 1,
                     record.last, record.dest, record.drop ? " drop" : "", record.may_lose ? " may lose" : ""));
    accepted_count[k][t]++;
    if (stream_quota[k][t] > 0) stream_quota[k][t]--;
    packet_first[k][t] = 1'b0;
    if (record.may_lose) packet_lossy[k][t] = 1'b1;
    if (record.drop) packet_cut[k][t] = 1'b1;
    if (!stream_hold_last[k][t]) packet_remaining[k][t]--;
    if (record.last) begin
      packet_remaining[k][t] = 0;
      packet_cut[k][t]       = 1'b0;
      packet_lossy[k][t]     = 1'b0;
    end
    if (stream_next[k][t] < real'(ring_cycle) - stream_interval[k][t]) stream_next[k][t] = real'(ring_cycle);
    stream_next[k][t] += stream_interval[k][t];
    if (force_count[k] > 0 && force_tdest[k] == t) begin
      force_count[k]--;
      force_gap[k]      = $realtime - force_accepted[k];
      force_accepted[k] = $realtime;
    end
    presenting[k] = 1'b0;
  endfunction

  // Records already accepted that an event may still lose
  function automatic void mark_lossy(int source, int t, int dest);
    board.mark_lossy(source, t, dest);
    if (packet_remaining[source][t] > 0 && (dest < 0 || stream_dest[source][t] == dest)) packet_lossy[source][t] = 1'b1;
  endfunction

  function automatic void mark_dest_lossy(int dest);
    board.mark_dest_lossy(dest);
    for (int s = 0; s < STOPS; s++)
      for (int t = 0; t < STREAMS; t++)
        if (packet_remaining[s][t] > 0 && stream_dest[s][t] == dest) packet_lossy[s][t] = 1'b1;
  endfunction

  // ===============================================================
  // Input driver
  // ===============================================================
  function automatic void input_step(int k);
    logic       ready;
    logic [C:0] space;
    ready = s_tready[k];
    space = s_tspace[k];
    if (!clu_rst_n[k]) begin
      s_tvalid[k]   = 1'b0;
      presenting[k] = 1'b0;
      if (checks_on && $realtime - cluster_reset_at[k] > grace_ns(k) && (ready !== 1'b0 || space !== '0))
        fail($sformatf("cluster %0d: s_tready or s_tspace not low during its own reset", k));
      return;
    end
    if (!checks_on) return;

    if (ring_reset_on && $realtime - ring_reset_at > grace_ns(k) && (ready !== 1'b0 || space !== '0))
      fail($sformatf("cluster %0d: s_tready or s_tspace not low during ring reset", k));

    if (presenting[k]) begin
      present_wait[k]++;
      if (present_spaced[k] && present_wait[k] == 9 && !in_any_reset(k) && $realtime > hol_exempt_until[k])
        fail($sformatf("cluster %0d: TDEST %0d not accepted in 8 cycles although its s_tspace bit was set",
                       k, present_tdest[k]));
      if (present_wait[k] > 4000 && !in_any_reset(k))
        fail($sformatf("cluster %0d: TDEST %0d never accepted", k, present_tdest[k]));
    end else if (force_count[k] > 0) begin
      present(k, force_tdest[k], 1'b0, 1'b1);
    end else begin
      s_tvalid[k] = 1'b0;
      for (int step = 1; step <= STREAMS; step++) begin
        int t;
        t = (last_tdest[k] + step) % STREAMS;
        if (stream_eligible(k, t, space)) begin
          present(k, t, space_index(t) >= 0 && !stream_drop[k][t] && use_space[k]);
          last_tdest[k] = t;
          break;
        end
      end
    end

    if (presenting[k] && ready === 1'b1) accept(k);
  endfunction

  // ===============================================================
  // Output monitor and scoreboard
  // ===============================================================
  function automatic void output_step(int d);
    logic valid;
    bit   ready;
    valid = m_tvalid[d];
    if (!clu_rst_n[d]) begin
      m_tready[d] = 1'b0;
      m_held[d]   = 1'b0;
      if (checks_on && $realtime - cluster_reset_at[d] > grace_ns(d) && valid !== 1'b0)
        fail($sformatf("cluster %0d: m_tvalid high during its own reset", d));
      return;
    end
    if (!checks_on) begin
      m_tready[d] = 1'b0;
      return;
    end

    if (trace_stop == d && (valid !== 1'b0 || m_held[d]))
      note($sformatf("cluster %0d output: valid %b from %0d class %h index %0d last %b user %h held %b", d, valid, m_tid[d],
                     m_tdest[d], payload_index(m_tdata[d]), m_tlast[d], m_tuser[d], m_held[d]));

    // Stable until taken
    if (m_held[d]) begin
      if (valid !== 1'b1 || m_tdata[d] !== m_held_data[d]
          || {m_tlast[d], m_tid[d], m_tdest[d], m_tuser[d]} !== m_held_side[d])
        fail($sformatf("cluster %0d: output transfer changed before it was taken", d));
    end else if (valid === 1'b1) begin
      m_present_start[d] = ring_cycle;
      if (m_tdest[d] === 4'h8 && m_tid[d] === 3'(d))
        fail($sformatf("cluster %0d: best-effort flit from its own stop (last %b, user %h)", d, m_tlast[d], m_tuser[d]));
    end else if (valid !== 1'b0) begin
      fail($sformatf("cluster %0d: m_tvalid unknown", d));
    end

    ready = random_below(100) < ready_percent[d];
    m_tready[d] = ready;
    m_held[d]   = valid === 1'b1 && !ready;
    m_held_data[d] = m_tdata[d];
    m_held_side[d] = {m_tlast[d], m_tid[d], m_tdest[d], m_tuser[d]};
    if (valid === 1'b1 && ready && m_tuser[d][3] === 1'b1 && m_tdest[d] === 4'h8)
      closing_ns[d][m_tid[d]] = $realtime;
    if (valid === 1'b1 && ready && (trace_stop == d || trace_stop == int'(m_tid[d])))
      note($sformatf("delivered at cluster %0d from stop %0d TDEST %h index %0d last %b user %h", d, m_tid[d], m_tdest[d],
                     payload_index(m_tdata[d]), m_tlast[d], m_tuser[d]));
    if (valid === 1'b1 && ready && departure_watch && m_tdest[d][3:1] === 3'd0 && m_tuser[d][3] === 1'b0)
      departure_arrivals[m_tid[d]][m_tdest[d][0]].push_back(ring_cycle);
    if (valid === 1'b1 && ready)
      board.deliver(d, m_tdata[d], m_tlast[d], m_tid[d], m_tdest[d], m_tuser[d], ring_reset_cycle, m_present_start[d],
                    ring_reset_cycle + longint'(grace_ns(d) / ring_period), ring_period);
  endfunction

  for (genvar k = 0; k < STOPS; k++) begin : cluster_agent
    initial begin
      wait (clocks_running);
      forever begin
        @(negedge clu_clk[k]);
        input_step(k);
        output_step(k);
      end
    end
  end

  // ===============================================================
  // Cluster reset release
  // ===============================================================
  // A reset synchronizer and the two registers behind it keep the
  // cluster side in reset through at least four cluster edges after
  // c<k>_rst_n rises, and s_tready and s_tspace are registered behind
  // that, so both must still be low after the third edge.
  for (genvar k = 0; k < STOPS; k++) begin : release_watch
    int edges = -1;

    always @(posedge clu_rst_n[k]) edges = 0;

    always @(posedge clu_clk[k])
      if (edges >= 0 && edges <= RELEASE_EDGES) edges++;

    always @(negedge clu_clk[k])
      if (checks_on && edges >= 1 && edges < RELEASE_EDGES && (s_tready[k] !== 1'b0 || s_tspace[k] !== '0)) begin
        fail($sformatf("cluster %0d: input stream open %0d cluster edges after its reset ended", k, edges));
        edges = RELEASE_EDGES + 1;
      end
  end

  // ===============================================================
  // Host agent
  // ===============================================================
  function automatic void host_answer();
    host_expect   expected;
    logic [127:0] data;
    data = host_m_tdata;
    if (read_queue.size() == 0) begin
      fail($sformatf("host: answer from stop %0d with no read outstanding", host_m_tid));
      return;
    end
    expected = read_queue.pop_front();
    if (int'(host_m_tid) != expected.stop || data[127:120] !== 8'd0 || data[119:112] !== expected.address)
      fail($sformatf("host: answer from stop %0d address %h, expected stop %0d address %h",
                     host_m_tid, data[119:112], expected.stop, expected.address));
    answer_value[expected.ticket] = data[111:0];
    answers_received++;
  endfunction

  initial begin : host_agent
    wait (clocks_running);
    forever begin
      logic ready;
      @(negedge ring_clk);
      ready = host_s_tready;
      if (!ring_rst_n) begin
        host_s_tvalid   = 1'b0;
        host_presenting = 1'b0;
        host_m_tready   = 1'b0;
        host_m_held     = 1'b0;
        if (checks_on && $realtime - ring_reset_at > 12.0 * ring_period && (ready !== 1'b0 || host_m_tvalid !== 1'b0))
          fail("host: host_s_tready or host_m_tvalid high during ring reset");
        continue;
      end
      if (!checks_on) continue;

      // Requests
      if (!host_presenting && host_queue.size() > 0) begin
        host_presenting = 1'b1;
        host_s_tvalid   = 1'b1;
        host_s_tdata    = host_queue[0].data;
        host_s_tdest    = 3'(host_queue[0].stop);
      end else if (!host_presenting) begin
        host_s_tvalid = 1'b0;
      end
      if (host_presenting && ready === 1'b1) begin
        void'(host_queue.pop_front());
        host_presenting = 1'b0;
      end

      // Answers
      if (host_m_held && (host_m_tvalid !== 1'b1 || {host_m_tid, host_m_tdata} !== host_m_held_word))
        fail("host: answer changed before it was taken");
      if (!host_m_held && host_m_tvalid !== 1'b0 && host_m_tvalid !== 1'b1)
        fail("host: host_m_tvalid unknown");
      host_m_tready    = !host_hold_answers;
      host_m_held      = host_m_tvalid === 1'b1 && host_hold_answers;
      host_m_held_word = {host_m_tid, host_m_tdata};
      if (host_m_tvalid === 1'b1 && !host_hold_answers) host_answer();
    end
  end

  task automatic show_fault(int k);
    fork
      begin
        logic [111:0] value;
        host_read(k, ADDRESS_FAULT, value);
        note($sformatf("stop %0d: FAULT reads %b", k, value[4:0]));
      end
    join_none
  endtask

  // ===============================================================
  // Fault flag monitor
  // ===============================================================
  initial begin : fault_monitor
    wait (clocks_running);
    forever begin
      @(negedge ring_clk);
      if (!checks_on || ring_reset_on) continue;
      for (int k = 0; k < STOPS; k++)
        if (stop_fault[k] !== 1'b0 && fault_allowed[k] == '0) begin
          fail($sformatf("stop %0d: stop_fault set where no fault may occur", k));
          fault_allowed[k] = '1;
          show_fault(k);
        end
    end
  end

  // ===============================================================
  // Host requests
  // ===============================================================
  function automatic void host_send(int stop, logic [127:0] data);
    host_request request;
    request.stop = stop;
    request.data = data;
    host_queue.push_back(request);
  endfunction

  task automatic host_write(int stop, logic [7:0] address, logic [111:0] value, bit accepted = 1'b1);
    host_send(stop, write_request(address, value));
    if (accepted) model.write(stop, address, value);
  endtask

  function automatic int host_read_start(int stop, logic [7:0] address);
    host_expect expected;
    expected.stop    = stop;
    expected.address = address;
    expected.ticket  = tickets_issued;
    tickets_issued++;
    read_queue.push_back(expected);
    host_send(stop, read_request(address));
    return expected.ticket;
  endfunction

  task automatic host_read_wait(int ticket, output logic [111:0] value);
    real limit;
    limit = $realtime + (300.0 + 80.0 * host_queue.size()) * ring_period;
    while (!answer_value.exists(ticket)) begin
      @(posedge ring_clk);
      if ($realtime > limit && !host_hold_answers) begin
        fail($sformatf("host: no answer to read %0d", ticket));
        value = 'x;
        return;
      end
    end
    value = answer_value[ticket];
    answer_value.delete(ticket);
  endtask

  task automatic host_read(int stop, logic [7:0] address, output logic [111:0] value);
    int ticket;
    ticket = host_read_start(stop, address);
    host_read_wait(ticket, value);
  endtask

  task automatic host_drain();
    real limit;
    limit = $realtime + (200.0 + 80.0 * host_queue.size()) * ring_period;
    while (host_queue.size() > 0 || host_presenting) begin
      @(posedge ring_clk);
      if ($realtime > limit) begin
        fail("host: requests not accepted");
        return;
      end
    end
  endtask

  // A read is served after every earlier write
  task automatic fence();
    logic [111:0] value;
    host_read(7, ADDRESS_ID, value);
    if (value[2:0] !== 3'd7 || value[10:8] !== 3'(C))
      fail($sformatf("stop 7: ID reads %h", value[15:0]));
    wait_slowest(24);
  endtask

  // ===============================================================
  // Waits
  // ===============================================================
  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic real slowest_period();
    real slowest;
    slowest = ring_period;
    for (int k = 0; k < STOPS; k++) if (cluster_period[k] > slowest) slowest = cluster_period[k];
    return slowest;
  endfunction

  // A power run sets the cluster clocks free at the period that sign-off
  // times them at (+cluster_period_ns), for the whole run.
  function automatic void clocks_locked();
    for (int k = 0; k < STOPS; k++) begin
      cluster_locked[k] = power_cluster_period == 0.0;
      cluster_period[k] = (power_cluster_period > 0.0) ? power_cluster_period : ring_period;
    end
  endfunction

  // Free-running cluster clocks, each on its own period
  function automatic void clocks_free(real base, real spread);
    for (int k = 0; k < STOPS; k++) begin
      cluster_locked[k] = 1'b0;
      cluster_period[k] = base + spread * k;
    end
  endfunction

  task automatic wait_slowest(int cycles);
    #(cycles * slowest_period());
  endtask

  // ===============================================================
  // Case files
  // ===============================================================
  task automatic load_case(string name);
    string folder;
    case_name = name;
    folder    = {"tests/cases/", name, "/"};
    for (int i = 0; i < 1024; i++) case_writes[i] = '1;
    for (int i = 0; i < 256; i++) case_connections[i] = '1;
    for (int i = 0; i < 32; i++) case_expected[i] = EXPECTED_UNSET;
    $readmemh({folder, "host_writes.hex"}, case_writes);
    $readmemh({folder, "connections.hex"}, case_connections);
    $readmemh({folder, "expected.hex"}, case_expected);
    case_write_count = 0;
    while (case_write_count < 1024 && case_writes[case_write_count][131:128] !== 4'hF) case_write_count++;
    case_connection_count = 0;
    while (case_connection_count < 256 && case_connections[case_connection_count] !== 16'hFFFF) case_connection_count++;
    if (case_write_count == 0) fail({"schedule ", name, ": no host writes"});
    if (case_connection_count == 0) fail({"schedule ", name, ": no connections"});

    // Guaranteed flits per period at stops 0 to 7, then best-effort ones
    for (int i = 0; i < 2 * STOPS; i++)
      if (case_expected[i] === 16'hFFFF || case_expected[i] === EXPECTED_UNSET || $isunknown(case_expected[i])) begin
        fail({"schedule ", name, ": expected.hex is short"});
        case_expected[i] = '0;
      end
    if (case_expected[2 * STOPS] !== 16'hFFFF)
      fail({"schedule ", name, ": expected.hex does not end after its 16 words"});
    for (int k = 0; k < STOPS; k++) begin
      expected_per_period[k]  = int'(case_expected[k]);
      expected_best_effort[k] = int'(case_expected[STOPS + k]);
    end
    note($sformatf("schedule %s: %0d host writes, %0d connections", name, case_write_count, case_connection_count));
  endtask

  task automatic play_case();
    for (int i = 0; i < case_write_count; i++)
      host_write(int'(case_writes[i][130:128]), case_writes[i][119:112], case_writes[i][111:0]);
    host_drain();
    fence();
  endtask

  // Streams follow the register model, owned slots follow the case
  function automatic void streams_from_model();
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) begin
        stream_on[k][t]       = 1'b0;
        stream_dest[k][t]     = -1;
        stream_drop[k][t]     = 1'b0;
        stream_owned[k][t]    = 0;
        stream_interval[k][t] = 0.0;
        stream_next[k][t]     = 0.0;
      end
    for (int k = 0; k < STOPS; k++) begin
      for (int c = 0; c < C; c++)
        if (model.conn[k][c].enable && model.conn[k][c].limit > 0) begin
          stream_on[k][c]   = 1'b1;
          stream_dest[k][c] = int'(model.conn[k][c].dest);
        end
      for (int t = 0; t < STOPS; t++)
        if (model.be[k][t].enable && model.be[k][t].limit > 0 && t != k) begin
          stream_on[k][8 + t]   = 1'b1;
          stream_dest[k][8 + t] = t;
        end
    end
    for (int i = 0; i < case_connection_count; i++) begin
      int source;
      int connection;
      int dest;
      int t;
      source     = int'(case_connections[i][15:13]);
      connection = int'(case_connections[i][12:10]);
      dest       = int'(case_connections[i][9:7]);
      t          = connection == BEST_EFFORT ? 8 + dest : connection;
      if (!stream_on[source][t] || stream_dest[source][t] != dest)
        fail($sformatf("schedule %s: connection %0d of stop %0d to stop %0d is not enabled by its writes",
                       case_name, connection, source, dest));
      stream_owned[source][t] = int'(case_connections[i][5:0]);
    end
  endfunction

  // ===============================================================
  // Traffic phases
  // ===============================================================
  function automatic void traffic_defaults();
    for (int k = 0; k < STOPS; k++) begin
      driver_pause[k]  = 1'b0;
      driver_finish[k] = 1'b0;
      use_space[k]     = 1'b1;
      max_packet[k]    = 4;
      ready_percent[k] = 100;
    end
  endfunction

  task automatic finish_traffic(int limit_cycles = 3000);
    bit  busy;
    real limit;
    for (int k = 0; k < STOPS; k++) driver_finish[k] = 1'b1;
    limit = $realtime + limit_cycles * ring_period;
    do begin
      wait_ring(16);
      busy = 1'b0;
      for (int k = 0; k < STOPS; k++) begin
        if (presenting[k]) busy = 1'b1;
        for (int t = 0; t < STREAMS; t++)
          if (packet_remaining[k][t] > 0 && stream_on[k][t] && !stream_pause[k][t] && !driver_pause[k]) busy = 1'b1;
      end
    end while (busy && $realtime < limit);
    if (busy) fail("sources did not finish their packets");
  endtask

  task automatic drain(int limit_cycles = 4000);
    real limit;
    limit = $realtime + limit_cycles * ring_period;
    while (board.outstanding > 0 && $realtime < limit) wait_ring(16);
    wait_ring(200);
    if (board.outstanding > 0) begin
      fail($sformatf("%0d flits never delivered", board.outstanding));
      board.report_missing(8);
    end
  endtask

  // FAULT of every stop against must and may masks, cleared where set
  task automatic check_faults(logic [4:0] must [STOPS], logic [4:0] may [STOPS], bit clear = 1'b1);
    int           ticket [STOPS];
    logic [111:0] value;
    for (int k = 0; k < STOPS; k++) ticket[k] = host_read_start(k, ADDRESS_FAULT);
    for (int k = 0; k < STOPS; k++) begin
      host_read_wait(ticket[k], value);
      if (value[111:5] !== '0 || (value[4:0] & ~(must[k] | may[k])) != '0 || (must[k] & ~value[4:0]) != '0)
        fail($sformatf("stop %0d: FAULT reads %b, expected %b (may also %b)", k, value[4:0], must[k], may[k]));
      else if (value[4:0] != '0)
        note($sformatf("stop %0d: FAULT reads %b as expected", k, value[4:0]));
      if (may[k] == '0 && stop_fault[k] !== (value[4:0] != '0))
        fail($sformatf("stop %0d: stop_fault is %b while FAULT reads %b", k, stop_fault[k], value[4:0]));
      if (clear && value[4:0] != '0) host_write(k, ADDRESS_FAULT, {107'd0, value[4:0]}, 1'b0);
    end
    if (clear) fence();
  endtask

  task automatic check_no_faults();
    logic [4:0] none [STOPS];
    for (int k = 0; k < STOPS; k++) none[k] = '0;
    check_faults(none, none, 1'b0);
  endtask

  // Deliveries per stop and class over whole 64-cycle periods, and per
  // source stream in the first and the last period
  task automatic count_window(int periods);
    @(posedge ring_clk);
    for (int k = 0; k < STOPS; k++) begin
      board.window_count[k]       = 0;
      board.window_best_effort[k] = 0;
      for (int t = 0; t < STREAMS; t++) begin
        board.first_period[k][t] = 0;
        board.last_period[k][t]  = 0;
      end
    end
    board.window_periods = periods;
    board.counting       = 1'b1;
    for (int period = 0; period < periods; period++) begin
      board.window_period = period;
      wait_ring(SLOTS);
    end
    board.counting = 1'b0;
  endtask

  function automatic void check_count(int k, string class_name, int count, int expected, int periods, int tolerance);
    if (count < expected - tolerance || count > expected + tolerance)
      fail($sformatf("stop %0d: %0d %s flits in %0d periods, the schedule gives %0d",
                     k, count, class_name, periods, expected));
  endfunction

  function automatic void check_window(int periods, int tolerance);
    for (int k = 0; k < STOPS; k++)
      check_count(k, "guaranteed", board.window_count[k], expected_per_period[k] * periods, periods, tolerance);
  endfunction

  function automatic void check_window_best_effort(int periods, int tolerance);
    for (int k = 0; k < STOPS; k++)
      check_count(k, "best-effort", board.window_best_effort[k], expected_best_effort[k] * periods, periods, tolerance);
  endfunction

  // ===============================================================
  // Resets
  // ===============================================================
  function automatic real ring_reset_length();
    return 24.0 * slowest_period();
  endfunction

  function automatic real cluster_reset_length(int k);
    return 24.0 * (cluster_period[k] > ring_period ? cluster_period[k] : ring_period);
  endfunction

  function automatic void ring_reset_begin();
    ring_reset_on    = 1'b1;
    ring_reset_at    = $realtime;
    ring_reset_cycle = ring_cycle;
    ring_rst_n       = 1'b0;
    all_blocked      = 1'b1;
    for (int k = 0; k < STOPS; k++) begin
      driver_pause[k] = 1'b1;
      for (int t = 0; t < STREAMS; t++) begin
        if (packet_remaining[k][t] > 0 || (presenting[k] && present_tdest[k] == t)) packet_cut[k][t] = 1'b1;
        if (packet_remaining[k][t] > 0) packet_lossy[k][t] = 1'b1;
      end
    end
    board.mark_all_lossy();
    host_queue.delete();
    read_queue.delete();
    host_presenting = 1'b0;
    model.clear();
  endfunction

  function automatic void ring_reset_end();
    ring_rst_n      = 1'b1;
    ring_reset_on   = 1'b0;
    for (int k = 0; k < STOPS; k++) hol_exempt_until[k] = $realtime + 400.0 * ring_period;
  endfunction

  function automatic void cluster_reset_begin(int k, bit long_reset = 1'b0);
    if (trace_stop >= 0) note($sformatf("cluster %0d reset", k));
    cluster_reset_on[k] = 1'b1;
    cluster_reset_at[k] = $realtime;
    clu_rst_n[k]        = 1'b0;
    s_tvalid[k]         = 1'b0;
    m_tready[k]         = 1'b0;
    presenting[k]       = 1'b0;
    m_held[k]           = 1'b0;
    for (int t = 0; t < STREAMS; t++) begin
      packet_remaining[k][t] = 0;
      packet_cut[k][t]       = 1'b0;
      packet_lossy[k][t]     = 1'b0;
      board.mark_lossy(k, t, -1);
    end
    mark_dest_lossy(k);
    dest_lossy[k] = 1'b1;
    board.reset_receiver(k, long_reset);
  endfunction

  task automatic cluster_reset_end(int k);
    if (trace_stop >= 0) note($sformatf("cluster %0d reset ends", k));
    clu_rst_n[k]          = 1'b1;
    cluster_reset_on[k]   = 1'b0;
    hol_exempt_until[k]   = $realtime + 400.0 * ring_period;
    fork
      begin
        wait_ring(40);
        if (!cluster_reset_on[k]) dest_lossy[k] = 1'b0;
      end
    join_none
  endtask

  task automatic cluster_reset_pulse(int k, real length, bit long_reset = 1'b0);
    cluster_reset_begin(k, long_reset);
    #(length);
    cluster_reset_end(k);
  endtask

  // Power-on reset from any start state
  task automatic power_on_reset();
    ring_rst_n = 1'b0;
    ring_reset_on = 1'b1;
    ring_reset_at = $realtime;
    for (int k = 0; k < STOPS; k++) begin
      clu_rst_n[k]        = 1'b0;
      cluster_reset_on[k] = 1'b1;
      cluster_reset_at[k] = $realtime;
    end
    #(ring_reset_length() + 2.0 * slowest_period());
    for (int k = 0; k < STOPS; k++) begin
      clu_rst_n[k]        = 1'b1;
      cluster_reset_on[k] = 1'b0;
    end
    #(3.0 * ring_period);
    ring_rst_n      = 1'b1;
    ring_reset_on   = 1'b0;
    wait_slowest(8);
    checks_on = 1'b1;
  endtask

  // ===============================================================
  // Start of run
  // ===============================================================
  task automatic init_bench();
    board           = new();
    model           = new();
    checks_on       = 1'b0;
    ring_cycle      = 0;
    all_blocked     = 1'b0;
    departure_watch = 1'b0;
    loopback_stop       = -1;
    loopback_connection = -1;
    tickets_issued  = 0;
    answers_received  = 0;
    host_presenting   = 1'b0;
    host_hold_answers = 1'b0;
    host_m_held       = 1'b0;
    ring_reset_on     = 1'b0;
    ring_reset_at     = 0.0;
    ring_reset_cycle  = -1;
    random_state      = 32'h1234_5678 ^ 32'(seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;

    ring_rst_n    = 1'b0;
    scan_clk      = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    host_s_tvalid = 1'b0;
    host_s_tdata  = '0;
    host_s_tdest  = '0;
    host_m_tready = 1'b0;

    for (int k = 0; k < STOPS; k++) begin
      clu_rst_n[k]   = 1'b0;
      s_tvalid[k]    = 1'b0;
      s_tdata[k]     = '0;
      s_tlast[k]     = 1'b0;
      s_tdest[k]     = '0;
      s_tuser[k]     = '0;
      m_tready[k]    = 1'b0;
      cluster_period[k] = (power_cluster_period > 0.0) ? power_cluster_period : ring_period;
      cluster_phase[k]  = 0.137 * k;
      cluster_delay[k]  = 0.0;
      cluster_locked[k] = power_cluster_period == 0.0;
      cluster_reset_on[k]   = 1'b0;
      cluster_reset_at[k]   = 0.0;
      presenting[k]     = 1'b0;
      present_tdest[k]  = 0;
      present_wait[k]   = 0;
      present_spaced[k] = 1'b0;
      last_tdest[k]     = 0;
      force_tdest[k]    = 0;
      force_count[k]    = 0;
      force_accepted[k] = 0.0;
      force_gap[k]      = 0.0;
      pair_request[k]   = 1'b0;
      pair_tdest[k]     = 0;
      hol_exempt_until[k] = 0.0;
      m_held[k]          = 1'b0;
      m_held_data[k]     = '0;
      m_held_side[k]     = '0;
      m_present_start[k] = 0;
      departure_arrivals[k][0].delete();
      departure_arrivals[k][1].delete();
      dest_lossy[k]      = 1'b0;
      fault_allowed[k]   = '0;
      expected_per_period[k]  = 0;
      expected_best_effort[k] = 0;
      for (int t = 0; t < STREAMS; t++) begin
        stream_on[k][t]        = 1'b0;
        stream_dest[k][t]      = -1;
        stream_drop[k][t]      = 1'b0;
        stream_lossy[k][t]     = 1'b0;
        stream_pause[k][t]     = 1'b0;
        stream_hold_last[k][t] = 1'b0;
        stream_finish[k][t]    = 1'b0;
        stream_interval[k][t]  = 0.0;
        stream_next[k][t]      = 0.0;
        stream_owned[k][t]     = 0;
        stream_quota[k][t]     = -1;
        packet_remaining[k][t] = 0;
        packet_first[k][t]     = 1'b0;
        packet_cut[k][t]       = 1'b0;
        packet_lossy[k][t]     = 1'b0;
        accepted_count[k][t]   = 0;
      end
    end
    model.clear();
    traffic_defaults();
  endtask

  // ===============================================================
  // Sweep schedule
  // ===============================================================
  // The full-load tables own indices of the form 8m + (4k mod 8) at
  // stop k, whose slot no other stop's flit meets within seven hops, so a
  // flit from them may go to any stop. Six of the eight are owned on cw
  // (five at stop 0) and all eight on ccw. The owned indices of each stop
  // and ring go to connections 0 to C-1 in turn, in index order, so every
  // connection owns slots on both rings, and the direction register picks
  // the ring. Rotation r sends connection c to the stop 1 + (c + r) mod 7
  // hops on cw, and best-effort to the two distances left over, so every
  // stop is granted 5 guaranteed and 2 best-effort credits. Connections
  // take the short way. The second best-effort destination takes the long
  // way, so that every distance is served on both rings.
  function automatic int sweep_distance(int unit, int rotation);
    return 1 + (unit + rotation) % 7;
  endfunction

  function automatic bit sweep_direction(int distance, bit flip = 1'b0);
    return (distance > 4) ^ flip;
  endfunction

  // A loopback connection keeps its ring and goes the whole way round
  // to its own cluster.
  function automatic register_model sweep_connection(int stop, int connection, int rotation, int limit);
    register_model value;
    int            distance;
    distance        = sweep_distance(connection, rotation);
    if (stop == loopback_stop && connection == loopback_connection) distance = STOPS;
    value.enable    = 1'b1;
    value.direction = sweep_direction(sweep_distance(connection, rotation));
    value.dest      = 3'((stop + distance) % STOPS);
    value.limit     = 4'(limit);
    return value;
  endfunction

  function automatic int sweep_best_effort_target(int stop, int rotation, int which);
    return (stop + sweep_distance(C + which, rotation)) % STOPS;
  endfunction

  function automatic register_model sweep_best_effort(int rotation, int which, int limit);
    register_model value;
    value.enable    = 1'b1;
    value.direction = sweep_direction(sweep_distance(C + which, rotation), which[0]);
    value.dest      = 3'd0;
    value.limit     = 4'(limit);
    return value;
  endfunction

  task automatic sweep_best_effort_writes(int rotation, int limit = 1);
    for (int which = 0; which < 2; which++)
      for (int k = 0; k < STOPS; k++)
        host_write(k, ADDRESS_BE + 8'(sweep_best_effort_target(k, rotation, which)),
                   register_word(sweep_best_effort(rotation, which, limit)));
  endtask

  // Full-load table block with its owned entries shared out
  function automatic logic [111:0] sweep_block(int stop, logic [7:0] address, logic [111:0] value);
    logic [111:0] block;
    int           direction;
    block     = value;
    direction = int'(address[2]);
    for (int j = 0; j < 16; j++) begin
      int index;
      int rank;
      index = 16 * int'(address[1:0]) + j;
      if (!block[7 * j + 6]) continue;
      rank = 0;
      for (int i = 0; i < index; i++) rank += sweep_owned[stop][direction][i];
      block[7 * j + 3 +: 3] = 3'(rank % C);
    end
    return block;
  endfunction

  // Tables and registers of one rotation, from reset
  task automatic sweep_load(int rotation, int limit = 1, int best_effort_limit = 1);
    for (int k = 0; k < STOPS; k++)
      for (int i = 0; i < SLOTS; i++) begin
        sweep_owned[k][0][i] = 1'b0;
        sweep_owned[k][1][i] = 1'b0;
      end
    for (int i = 0; i < case_write_count; i++)
      if (case_writes[i][119:112] < 8'h08)
        for (int j = 0; j < 16; j++)
          sweep_owned[int'(case_writes[i][130:128])][int'(case_writes[i][114])][16 * int'(case_writes[i][113:112]) + j]
            = case_writes[i][7 * j + 6];
    for (int i = 0; i < case_write_count; i++)
      if (case_writes[i][119:112] < 8'h08)
        host_write(int'(case_writes[i][130:128]), case_writes[i][119:112],
                   sweep_block(int'(case_writes[i][130:128]), case_writes[i][119:112], case_writes[i][111:0]));
    for (int c = 0; c < C; c++)
      for (int k = 0; k < STOPS; k++)
        host_write(k, ADDRESS_CONN + 8'(c), register_word(sweep_connection(k, c, rotation, limit)));
    sweep_best_effort_writes(rotation, best_effort_limit);
    host_drain();
    fence();
  endtask

  // Streams for every enabled connection and best-effort destination
  function automatic void streams_follow_model();
    for (int k = 0; k < STOPS; k++) begin
      for (int c = 0; c < C; c++) begin
        stream_on[k][c]   = model.conn[k][c].enable && model.conn[k][c].limit > 0;
        stream_dest[k][c] = stream_on[k][c] ? int'(model.conn[k][c].dest) : -1;
      end
      for (int t = 0; t < STOPS; t++) begin
        stream_on[k][8 + t]   = model.be[k][t].enable && model.be[k][t].limit > 0 && t != k;
        stream_dest[k][8 + t] = stream_on[k][8 + t] ? t : -1;
      end
    end
  endfunction

  // Connection or best-effort register read back against the model
  task automatic check_register(int stop, logic [7:0] address, bit open, bit idle, int credits = -1);
    logic [111:0]  value;
    logic [111:0]  fields;
    register_model expected;
    int            held;
    if (address >= ADDRESS_BE) expected = model.be[stop][address - ADDRESS_BE];
    else expected = model.conn[stop][address - ADDRESS_CONN];
    held = credits < 0 ? int'(expected.limit) : credits;
    if (address >= ADDRESS_BE) expected.dest = 3'd0;
    fields = register_word(expected);
    host_read(stop, address, value);
    if (value[15:0] !== fields[15:0] || value[111:23] !== '0
        || int'(value[19:16]) != held || value[20] !== open || value[21] !== 1'b0 || value[22] !== idle)
      fail($sformatf("stop %0d: register %h reads %h, expected fields %h, %0d credits, open %b, idle %b",
                     stop, address, value[23:0], fields[11:0], held, open, idle));
  endtask

  // Connection disabled in a step of a rotation, in its own order per stop
  function automatic int sweep_unit(int step, int rotation, int stop);
    return (step + rotation + 2 + stop) % C;
  endfunction

  // Best-effort streams keep their first packet open until it is cut
  function automatic void hold_best_effort();
    for (int k = 0; k < STOPS; k++)
      for (int t = 8; t < STREAMS; t++) stream_hold_last[k][t] = stream_on[k][t];
  endfunction

  // Every enabled register with its credits home once traffic stops
  task automatic check_registers_home();
    for (int k = 0; k < STOPS; k++) begin
      for (int c = 0; c < C; c++)
        if (model.conn[k][c].enable) check_register(k, ADDRESS_CONN + 8'(c), 1'b0, 1'b0);
      for (int t = 0; t < STOPS; t++)
        if (model.be[k][t].enable) check_register(k, ADDRESS_BE + 8'(t), 1'b0, 1'b0);
    end
  endtask

  // Every stream holds a packet open and stops. Each connection is
  // disabled, which closes its packet, and rewritten for the next
  // rotation. The first connections are disabled with flits queued, the
  // last ones drained. The rest of every cut packet must then be dropped
  // without a fault, although its TDEST value is enabled again.
  task automatic sweep_rotate(int rotation, int limit, int best_effort_limit = 1);
    bit active [STOPS][STREAMS];
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) begin
        active[k][t] = stream_on[k][t];
        if (active[k][t]) stream_hold_last[k][t] = 1'b1;
      end
    wait_ring(200);
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++)
        if (active[k][t]) begin
          stream_pause[k][t] = 1'b1;
          mark_lossy(k, t, -1);
        end

    // Disable, then rewrite three steps later, when the unit is idle.
    // The clusters take nothing during the first step, so the units
    // disabled first still hold queued flits.
    for (int k = 0; k < STOPS; k++) ready_percent[k] = 0;
    for (int step = 0; step < C + 3; step++) begin
      if (step == 1)
        for (int k = 0; k < STOPS; k++) ready_percent[k] = 100;
      for (int k = 0; k < STOPS; k++) begin
        int unit;
        unit = sweep_unit(step, rotation, k);
        if (step < C) begin
          register_model value;
          value = model.conn[k][unit];
          value.enable = 1'b0;
          host_write(k, ADDRESS_CONN + 8'(unit), register_word(value));
        end else if (step == C) begin
          for (int t = 0; t < STOPS; t++)
            if (active[k][8 + t]) begin
              register_model value;
              value = model.be[k][t];
              value.enable = 1'b0;
              host_write(k, ADDRESS_BE + 8'(t), register_word(value));
            end
        end
      end

      // Open packets seen in the registers of the last units, drained
      if (step == 2) begin
        for (int k = 0; k < STOPS; k++) begin
          int c;
          c = sweep_unit(C - 1 - k % 2, rotation, k);
          check_register(k, ADDRESS_CONN + 8'(c), packet_remaining[k][c] > 0 && !packet_first[k][c], 1'b0);
        end
      end

      // Disabled units read idle, closed and with every credit home
      if (step == C + 1) begin
        for (int k = 0; k < STOPS; k++) begin
          check_register(k, ADDRESS_CONN + 8'(sweep_unit(C - 1 - k % 2, rotation, k)), 1'b0, 1'b1);
          for (int t = 0; t < STOPS; t++)
            if (active[k][8 + t]) check_register(k, ADDRESS_BE + 8'(t), 1'b0, 1'b1);
        end
      end

      if (step >= 3)
        for (int k = 0; k < STOPS; k++) begin
          int c;
          c = sweep_unit(step - 3, rotation, k);
          host_write(k, ADDRESS_CONN + 8'(c), register_word(sweep_connection(k, c, rotation, limit)));
        end
    end
    sweep_best_effort_writes(rotation, best_effort_limit);
    host_drain();
    fence();
    for (int k = 0; k < STOPS; k++) check_register(k, ADDRESS_CONN + 8'(sweep_unit(k, rotation, k)), 1'b0, 1'b0);

    // Rest of the cut packets, then traffic to the new destinations
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) begin
        if (!active[k][t]) continue;
        stream_hold_last[k][t] = 1'b0;
        stream_lossy[k][t]     = 1'b0;
        if (packet_remaining[k][t] > 0) begin
          packet_cut[k][t]       = 1'b1;
          packet_remaining[k][t] = 1 + random_below(3);
        end
        if (t >= 8) stream_finish[k][t] = 1'b1;
        else stream_dest[k][t] = int'(model.conn[k][t].dest);
        stream_pause[k][t] = 1'b0;
      end
    wait_ring(150);
    for (int k = 0; k < STOPS; k++)
      for (int t = 8; t < STREAMS; t++)
        if (active[k][t]) begin
          if (packet_remaining[k][t] != 0) fail($sformatf("stop %0d: rest of the cut TDEST %0d packet not taken", k, t));
          stream_finish[k][t] = 1'b0;
          stream_on[k][t]     = 1'b0;
        end
    streams_follow_model();
    hold_best_effort();
  endtask

  // ===============================================================
  // Register interlock sweep
  // ===============================================================
  // Units 0 to C-1 are CONN[c], units C to C+7 are BE[t]
  function automatic logic [7:0] unit_address(int unit);
    return unit < C ? ADDRESS_CONN + 8'(unit) : ADDRESS_BE + 8'(unit - C);
  endfunction

  function automatic register_model unit_model(int stop, int unit);
    return unit < C ? model.conn[stop][unit] : model.be[stop][unit - C];
  endfunction

  function automatic bit unit_idle(int stop, int unit, int held);
    register_model value;
    value = unit_model(stop, unit);
    return !value.enable && held == int'(value.limit);
  endfunction

  function automatic register_model unit_pattern(int stop, int unit, int round);
    register_model value;
    int            key;
    key             = 3 * stop + 5 * unit + 11 * round;
    value.enable    = unit_model(stop, unit).enable;
    value.direction = key[1] ^ round[0];
    value.dest      = 3'(stop + 1 + (unit + round) % 7);
    value.limit     = 4'(1 + key % 8);
    if (value.direction == unit_model(stop, unit).direction && value.limit == unit_model(stop, unit).limit)
      value.limit = value.limit % 8 + 1;
    return value;
  endfunction

  // One field-changing write to every register. It is accepted only
  // where the register is idle and the limit is 0 to 8.
  task automatic rewrite_all(int round, ref int held [STOPS][C + 8], input int illegal);
    for (int k = 0; k < STOPS; k++)
      for (int unit = 0; unit < C + 8; unit++) begin
        register_model value;
        bit            accepted;
        value    = unit_pattern(k, unit, round);
        accepted = unit_idle(k, unit, held[k][unit]);
        if (unit == (k + round) % (C + 8) && illegal > 0) begin
          value.limit = 4'(9 + (k + round) % 7);
          accepted    = 1'b0;
        end
        host_write(k, unit_address(unit), register_word(value), accepted);
        if (accepted) held[k][unit] = int'(value.limit);
      end
  endtask

  task automatic toggle_all();
    for (int k = 0; k < STOPS; k++)
      for (int unit = 0; unit < C + 8; unit++) begin
        register_model value;
        value = unit_model(k, unit);
        value.enable = !value.enable;
        host_write(k, unit_address(unit), register_word(value));
      end
  endtask

  task automatic read_all(int held [STOPS][C + 8]);
    for (int k = 0; k < STOPS; k++)
      for (int unit = 0; unit < C + 8; unit++)
        check_register(k, unit_address(unit), 1'b0, unit_idle(k, unit, held[k][unit]), held[k][unit]);
  endtask

  task automatic config_fault_everywhere();
    logic [4:0] must [STOPS];
    logic [4:0] may  [STOPS];
    for (int k = 0; k < STOPS; k++) begin
      must[k] = 5'b10000;
      may[k]  = '0;
    end
    check_faults(must, may);
  endtask

  // Registers, unknown addresses and the table store, with no traffic
  task automatic register_sweep();
    int           held [STOPS][C + 8];
    int           ticket [STOPS];
    int           table_ticket [STOPS][8];
    logic [4:0]   must [STOPS];
    logic [4:0]   may  [STOPS];
    logic [111:0] value;
    logic [7:0]   unknown [STOPS];
    for (int k = 0; k < STOPS; k++) begin
      fault_allowed[k] = 5'b10000;
      for (int unit = 0; unit < C + 8; unit++) held[k][unit] = int'(unit_model(k, unit).limit);
    end

    // Refused while enabled, accepted while idle, enable alone always
    rewrite_all(1, held, 1);
    config_fault_everywhere();
    toggle_all();
    for (int k = 0; k < STOPS; k++) host_write(k, ADDRESS_ID, 112'h7ff, 1'b0);
    check_no_faults();
    rewrite_all(2, held, 0);
    config_fault_everywhere();
    read_all(held);

    // Unknown addresses, written and read, and FAULT written with zero
    unknown = '{8'h08, 8'h0c, 8'h15, 8'h1f, 8'h28, 8'h2f, 8'h32, 8'hff};
    for (int k = 0; k < STOPS; k++) host_write(k, unknown[k], 112'h1, 1'b0);
    for (int k = 0; k < STOPS; k++) ticket[k] = host_read_start(k, unknown[(k + 3) % STOPS]);
    for (int k = 0; k < STOPS; k++) begin
      host_read_wait(ticket[k], value);
      if (value !== '0) fail($sformatf("stop %0d: unknown address %h reads %h", k, unknown[(k + 3) % STOPS], value));
    end
    for (int k = 0; k < STOPS; k++) host_write(k, ADDRESS_FAULT, '0, 1'b0);
    config_fault_everywhere();
    check_no_faults();

    // Table store written inverted and read back. The inverted tables own
    // the configuration slot, so every stop that a request or answer
    // passes sets the schedule fault.
    for (int k = 0; k < STOPS; k++) begin
      fault_allowed[k] = 5'b00001;
      for (int block = 0; block < 8; block++)
        host_write(k, 8'(block), ~model.table_block(k, block / 4, block % 4));
    end
    for (int k = 0; k < STOPS; k++)
      for (int block = 0; block < 8; block++) table_ticket[k][block] = host_read_start(k, 8'(block));
    for (int k = 0; k < STOPS; k++)
      for (int block = 0; block < 8; block++) begin
        logic [111:0] expected;
        host_read_wait(table_ticket[k][block], value);
        expected = model.table_block(k, block / 4, block % 4);
        if (value !== expected)
          fail($sformatf("stop %0d: table block %0d reads %h, written %h", k, block, value, expected));
      end
    for (int k = 0; k < STOPS; k++) begin
      must[k] = 5'b00001;
      may[k]  = '0;
    end
    check_faults(must, may, 1'b0);
  endtask

  // Every cluster resets at once while each of its streams holds a
  // packet open, so every source closes every connection and
  // best-effort destination of the rotation.
  task automatic reset_clusters_open();
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) stream_hold_last[k][t] = stream_on[k][t];
    wait_ring(250);
    for (int k = 0; k < STOPS; k++) cluster_reset_begin(k);
    #(24.0 * slowest_period());
    for (int k = 0; k < STOPS; k++) begin
      cluster_reset_end(k);
      for (int t = 0; t < STREAMS; t++) stream_hold_last[k][t] = t >= 8 && stream_on[k][t];
    end
    wait_ring(200);
  endtask

  // Credit limit of a unit in the model
  function automatic int unit_limit(int stop, int t);
    return t < C ? int'(model.conn[stop][t].limit) : int'(model.be[stop][t - 8].limit);
  endfunction

  // With every queue empty and every credit home, each cluster stops
  // taking flits. Every unit then sends one flit fewer than its limit,
  // which fills the buffer and output queue of its destination (17
  // flits, from grants that add up to 24), and then one more, which is
  // dropped. Each unit loses exactly one credit and keeps the rest.
  task automatic overflow_buffers();
    for (int k = 0; k < STOPS; k++) driver_pause[k] = 1'b1;
    wait_ring(300);
    for (int k = 0; k < STOPS; k++) begin
      mark_dest_lossy(k);
      dest_lossy[k]    = 1'b1;
      ready_percent[k] = 0;
      driver_pause[k]  = 1'b0;
      for (int t = 0; t < STREAMS; t++)
        if (stream_on[k][t]) stream_quota[k][t] = unit_limit(k, t) - 1;
    end
    wait_ring(400);
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++)
        if (stream_on[k][t]) stream_quota[k][t] = 1;
    wait_ring(200);
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) stream_quota[k][t] = -1;
  endtask

  // ===============================================================
  // Run: sweep
  // ===============================================================
  task automatic run_sweep();
    int         strict;
    longint     settled_cycle;
    logic [4:0] must [STOPS];
    logic [4:0] may  [STOPS];
    watchdog_ns = 80000.0;
    load_case("full");
    power_on_reset();

    // Every TDEST value is blocked after reset, at every stop
    for (int k = 0; k < STOPS; k++) begin
      max_packet[k] = 3;
      must[k] = 5'b01000;
      may[k]  = '0;
      fault_allowed[k] = 5'b01000;
      for (int t = 0; t < STREAMS; t++) begin
        stream_on[k][t]       = 1'b1;
        stream_drop[k][t]     = 1'b1;
        stream_interval[k][t] = 40.0;
      end
    end
    wait_ring(120);
    for (int k = 0; k < STOPS; k++) driver_finish[k] = 1'b1;
    wait_ring(60);
    for (int k = 0; k < STOPS; k++) begin
      driver_finish[k] = 1'b0;
      for (int t = 0; t < STREAMS; t++) begin
        if (accepted_count[k][t] == 0) fail($sformatf("stop %0d: no transfer to blocked TDEST %0d taken", k, t));
        stream_on[k][t]       = 1'b0;
        stream_drop[k][t]     = 1'b0;
        stream_interval[k][t] = 0.0;
      end
    end
    check_faults(must, may);
    for (int k = 0; k < STOPS; k++) fault_allowed[k] = '0;

    sweep_load(0);
    streams_follow_model();
    hold_best_effort();
    for (int k = 0; k < STOPS; k++) max_packet[k] = 6;
    wait_ring(500);

    // Each cluster resets alone for 300 cycles while the others send
    for (int k = 0; k < STOPS; k++) begin
      cluster_reset_pulse(k, 300.0 * ring_period, 1'b1);
      for (int t = 8; t < STREAMS; t++) stream_hold_last[k][t] = stream_on[k][t];
      wait_ring(40);
    end
    wait_ring(200);

    // Two more rotations, the last with four credits per connection
    sweep_rotate(1, 1);
    wait_ring(700);
    sweep_rotate(2, 4, 2);
    wait_ring(400);
    reset_clusters_open();
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) stream_hold_last[k][t] = 1'b0;

    // Every packet closed, no fault so far
    finish_traffic();
    drain();
    board.check_closed();
    for (int k = 0; k < STOPS; k++) begin
      driver_finish[k] = 1'b0;
      must[k] = '0;
      may[k]  = '0;
    end
    check_faults(must, may, 1'b0);

    // Every unit overflows the buffer of its stopped destination by one
    // flit, and the packet rule holds through the drops. +drop_rule=0 only
    // counts broken packets.
    if (!$value$plusargs("drop_rule=%d", strict)) strict = 1;
    for (int k = 0; k < STOPS; k++) begin
      board.tolerate_broken[k] = strict == 0;
      fault_allowed[k][FAULT_CREDIT] = 1'b1;
      must[k][FAULT_CREDIT] = 1'b1;
    end
    overflow_buffers();
    for (int k = 0; k < STOPS; k++) begin
      ready_percent[k] = 100;
      max_packet[k]    = 2;
    end
    wait_ring(200);
    settled_cycle = ring_cycle;
    wait_ring(600);
    for (int k = 0; k < STOPS; k++) driver_pause[k] = 1'b1;
    wait_ring(300);
    check_faults(must, may, 1'b0);

    // Each unit lost the credit of its dropped flit and no other, and
    // delivered every packet that it began once the buffers had drained,
    // the first aside, which may still be discarded behind a dropped last.
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) begin
        int           missing;
        logic [111:0] value;
        if (!stream_on[k][t]) continue;
        missing = board.missing_after(k, t, settled_cycle);
        host_read(k, t < C ? ADDRESS_CONN + 8'(t) : ADDRESS_BE + 8'(t - 8), value);
        if (int'(value[19:16]) != unit_limit(k, t) - 1)
          fail($sformatf("stop %0d TDEST %0d: %0d credits held after one drop, limit %0d",
                         k, t, value[19:16], unit_limit(k, t)));
        if (missing > 0)
          fail($sformatf("stop %0d TDEST %0d: %0d flits begun after the drops never arrived", k, t, missing));
      end

    // Ring reset closes what the drops left open
    for (int k = 0; k < STOPS; k++) fault_allowed[k] = '1;
    ring_reset_begin();
    #(ring_reset_length());
    ring_reset_end();
    wait_ring(100);
    board.check_closed();
    note($sformatf("%0d broken packets at the stopped clusters", board.broken_seen));
  endtask

  // ===============================================================
  // Run: workload
  // ===============================================================
  task automatic run_workload();
    int  periods;
    int  lowest;
    int  fewest;
    real per_kcycle;
    periods = 64;
    watchdog_ns = 60000.0;
    load_case("full");
    power_on_reset();
    play_case();
    streams_from_model();
    for (int k = 0; k < STOPS; k++) max_packet[k] = 8;

    // Every queue of every stop takes part
    for (int k = 0; k < STOPS; k++) begin
      int best_effort;
      best_effort = 0;
      for (int c = 0; c < C; c++)
        if (!stream_on[k][c]) fail($sformatf("stop %0d: connection %0d not enabled at full load", k, c));
      for (int t = 8; t < STREAMS; t++) best_effort += stream_on[k][t];
      if (best_effort == 0) fail($sformatf("stop %0d: no best-effort destination at full load", k));
    end
    wait_ring(768);

    $display("FIGURE power_from_ns %0d", longint'($realtime));
    count_window(periods);
    $display("FIGURE power_to_ns %0d", longint'($realtime));

    finish_traffic();
    drain();
    board.check_closed();
    check_window(periods, 1);
    check_window_best_effort(periods, 1);

    // Every stream moves at both ends of the window
    fewest = SLOTS;
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) begin
        if (!stream_on[k][t]) continue;
        if (board.first_period[k][t] == 0 || board.last_period[k][t] == 0)
          fail($sformatf("stop %0d TDEST %0d: %0d flits in the first period of the window, %0d in the last",
                         k, t, board.first_period[k][t], board.last_period[k][t]));
        if (board.first_period[k][t] < fewest) fewest = board.first_period[k][t];
        if (board.last_period[k][t] < fewest) fewest = board.last_period[k][t];
      end
    note($sformatf("every stream delivered at least %0d flits in the first and in the last period", fewest));

    lowest = board.window_count[0] + board.window_best_effort[0];
    for (int k = 0; k < STOPS; k++) begin
      note($sformatf("stop %0d: %0d guaranteed and %0d best-effort flits in %0d periods", k,
                     board.window_count[k], board.window_best_effort[k], periods));
      if (board.window_count[k] + board.window_best_effort[k] < lowest)
        lowest = board.window_count[k] + board.window_best_effort[k];
    end
    per_kcycle = 1000.0 * lowest / (periods * SLOTS);
    $display("FIGURE stop_flits_per_kcycle %0.1f", per_kcycle);
    check_registers_home();
    check_no_faults();
  endtask

  // ===============================================================
  // Run: idle
  // ===============================================================
  task automatic run_idle();
    watchdog_ns = 100000.0;
    load_case("idle");
    power_on_reset();
    play_case();
    wait_ring(256);
    $display("FIGURE power_from_ns %0d", longint'($realtime));
    wait_ring(2048);
    $display("FIGURE power_to_ns %0d", longint'($realtime));
    for (int k = 0; k < STOPS; k++)
      if (board.delivered_guaranteed[k] + board.delivered_best_effort[k] + board.delivered_closing[k] > 0)
        fail($sformatf("cluster %0d: flits delivered with no traffic", k));
    check_no_faults();
    register_sweep();
  endtask

  // ===============================================================
  // Run: quarter
  // ===============================================================
  task automatic run_quarter();
    int  periods;
    int  guaranteed_owned [STOPS];
    int  best_effort_sources [STOPS];
    real guaranteed_rate [STOPS];
    real best_effort_rate [STOPS];
    periods = 32;
    watchdog_ns = 50000.0;
    load_case("quarter");
    power_on_reset();
    play_case();
    streams_from_model();

    // Each connection sends in one of four occurrences of its owned
    // indices, each best-effort source once per interval
    for (int k = 0; k < STOPS; k++) begin
      guaranteed_owned[k]    = 0;
      best_effort_sources[k] = 0;
    end
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) begin
        if (!stream_on[k][t]) continue;
        if (t < C) begin
          if (stream_owned[k][t] == 0) fail($sformatf("stop %0d: connection %0d owns no slot", k, t));
          stream_interval[k][t] = 4.0 * SLOTS / (stream_owned[k][t] > 0 ? stream_owned[k][t] : 1);
          guaranteed_owned[stream_dest[k][t]] += stream_owned[k][t];
        end else begin
          stream_interval[k][t] = QUARTER_BEST_EFFORT_INTERVAL;
          best_effort_sources[stream_dest[k][t]]++;
        end
        stream_next[k][t] = real'(ring_cycle) + random_below(int'(stream_interval[k][t]));
      end

    // The case file rounds the rates to whole flits per period, so the
    // counts are held to the exact rates, which must round to it.
    for (int k = 0; k < STOPS; k++) begin
      guaranteed_rate[k]  = guaranteed_owned[k] / 4.0;
      best_effort_rate[k] = real'(best_effort_sources[k] * SLOTS) / QUARTER_BEST_EFFORT_INTERVAL;
      if (int'($floor(guaranteed_rate[k] + 0.5)) != expected_per_period[k]
          || int'($floor(best_effort_rate[k] + 0.5)) != expected_best_effort[k])
        fail($sformatf("stop %0d: quarter load gives %0.2f guaranteed and %0.2f best-effort flits a period, expected.hex %0d and %0d",
                       k, guaranteed_rate[k], best_effort_rate[k], expected_per_period[k], expected_best_effort[k]));
    end
    wait_ring(512);

    $display("FIGURE power_from_ns %0d", longint'($realtime));
    count_window(periods);
    $display("FIGURE power_to_ns %0d", longint'($realtime));

    finish_traffic();
    drain();
    board.check_closed();

    // A best-effort source sends every 128 cycles and each flit arrives
    // well within that, so a window edge moves at most one flit per source.
    for (int k = 0; k < STOPS; k++) begin
      check_count(k, "guaranteed", board.window_count[k], int'(guaranteed_rate[k] * periods), periods, periods / 4 + 2);
      check_count(k, "best-effort", board.window_best_effort[k], int'(best_effort_rate[k] * periods), periods,
                  best_effort_sources[k]);
      note($sformatf("stop %0d: %0d guaranteed and %0d best-effort flits in %0d periods", k,
                     board.window_count[k], board.window_best_effort[k], periods));
    end
    check_no_faults();
  endtask

  // ===============================================================
  // Run: burst
  // ===============================================================
  task automatic run_burst();
    int periods;
    int watched;
    int watch_source;
    int watch_connection;
    int sink;
    periods          = 16;
    watched          = 0;
    watch_source     = 0;
    watch_connection = 0;
    sink             = -1;
    watchdog_ns = 40000.0;
    load_case("burst");

    // Credit-limit-1 connection owning the most slots, and its destination
    for (int i = 0; i < case_write_count; i++)
      model.write(int'(case_writes[i][130:128]), case_writes[i][119:112], case_writes[i][111:0]);
    for (int i = 0; i < case_connection_count; i++) begin
      int source;
      int connection;
      int owned;
      source     = int'(case_connections[i][15:13]);
      connection = int'(case_connections[i][12:10]);
      owned      = int'(case_connections[i][5:0]);
      if (connection < C && model.conn[source][connection].enable && model.conn[source][connection].limit == 1
          && owned > watched) begin
        watched          = owned;
        watch_source     = source;
        watch_connection = connection;
        sink             = int'(model.conn[source][connection].dest);
      end
    end
    if (watched > 0) begin
      board.loop_watch[watch_source][watch_connection] = 1'b1;
      note($sformatf("credit loop read from connection %0d of stop %0d to stop %0d, %0d owned slots",
                     watch_connection, watch_source, sink, watched));
    end
    model.clear();
    if (watched == 0) fail("schedule burst: no connection with credit limit 1");
    if (sink >= 0) begin
      cluster_locked[sink] = 1'b0;
      cluster_period[sink] = ring_period;
      cluster_phase[sink]  = 0.37 * ring_period;
    end

    power_on_reset();
    play_case();
    streams_from_model();
    for (int k = 0; k < STOPS; k++) max_packet[k] = 8;
    wait_ring(512);
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) board.loop_last_ns[k][t] = 0.0;
    board.loop_max_cycles = 0;
    board.loop_samples    = 0;
    count_window(periods);
    finish_traffic();
    drain();
    board.check_closed();
    check_window(periods, 1);
    if (board.loop_samples < 4) fail($sformatf("credit loop: only %0d intervals seen", board.loop_samples));
    note($sformatf("credit loop: %0d intervals, longest %0d cycles, shortest %0d", board.loop_samples,
                   board.loop_max_cycles, board.loop_shortest));
    $display("FIGURE credit_loop_max_cycles %0d", board.loop_max_cycles);
    if (board.loop_shortest < LOOP_SHORTEST)
      fail($sformatf("credit loop: an interval of %0d cycles, the budget gives at least %0d",
                     board.loop_shortest, LOOP_SHORTEST));
    check_registers_home();
    check_no_faults();
  endtask

  // ===============================================================
  // Run: besteffort
  // ===============================================================
  task automatic run_besteffort();
    int           periods;
    int           source;
    int           sink;
    int           t;
    logic [111:0] value;
    logic [4:0]   must [STOPS];
    logic [4:0]   may  [STOPS];
    register_model be_value;
    periods = 16;
    watchdog_ns = 60000.0;
    load_case("besteffort");
    power_on_reset();
    play_case();
    streams_from_model();
    for (int k = 0; k < STOPS; k++) max_packet[k] = 6;
    wait_ring(512);

    // Full guaranteed rate beside best-effort traffic
    count_window(periods);
    check_window(periods, 1);

    // Configuration with every best-effort queue backlogged
    for (int k = 0; k < STOPS; k += 3) begin
      logic [111:0] expected;
      host_read(k, ADDRESS_CW_TABLE + 8'(k % 4), value);
      expected = '0;
      expected = model.table_block(k, 0, k % 4);
      if (value !== expected) fail($sformatf("stop %0d: CW_TABLE[%0d] reads %h, written %h", k, k % 4, value, expected));
    end

    // Best-effort stream to disable
    source = -1;
    sink   = -1;
    for (int k = 0; k < STOPS && source < 0; k++)
      for (int d = 0; d < STOPS && source < 0; d++)
        if (stream_on[k][8 + d]) begin
          source = k;
          sink   = d;
        end
    if (source < 0) begin
      fail("schedule besteffort: no best-effort stream");
      return;
    end
    t = 8 + sink;
    note($sformatf("best-effort destination %0d disabled at stop %0d with a packet open", sink, source));
    fault_allowed[source][FAULT_TDEST] = 1'b1;

    // Open packet, backlog behind a stopped destination
    stream_hold_last[source][t] = 1'b1;
    wait_ring(200);
    ready_percent[sink] = 0;
    wait_ring(300);
    stream_pause[source][t] = 1'b1;
    wait_ring(20);
    mark_lossy(source, t, -1);
    stream_lossy[source][t] = 1'b1;
    be_value = model.be[source][sink];
    be_value.enable = 1'b0;
    host_write(source, ADDRESS_BE + 8'(sink), register_word(be_value));
    host_drain();
    wait_ring(150);
    ready_percent[sink] = 100;

    // Closing flit sent and credits home. The shared queue still holds
    // other destinations' flits, so the idle bit stays low here.
    for (int i = 0; i < 12; i++) begin
      host_read(source, ADDRESS_BE + 8'(sink), value);
      if (value[21:20] === 2'b00 && value[19:16] === model.be[source][sink].limit) break;
    end
    if (value[21:20] !== 2'b00 || value[19:16] !== model.be[source][sink].limit || value[0] !== 1'b0)
      fail($sformatf("stop %0d: BE[%0d] reads %h after disable", source, sink, value[23:0]));
    wait_ring(100);
    if (board.is_open(sink, source, t))
      fail($sformatf("cluster %0d: packet from stop %0d not closed after disable", sink, source));

    // Rest of the packet is dropped while disabled
    stream_hold_last[source][t] = 1'b0;
    packet_remaining[source][t] = 2;
    stream_drop[source][t]      = 1'b1;
    stream_lossy[source][t]     = 1'b0;
    stream_finish[source][t]    = 1'b1;
    stream_pause[source][t]     = 1'b0;
    wait_ring(150);
    if (packet_remaining[source][t] != 0)
      fail($sformatf("stop %0d: rest of the packet to a disabled destination not accepted", source));
    stream_pause[source][t]  = 1'b1;
    stream_finish[source][t] = 1'b0;

    // Enabled again, new packets arrive whole
    be_value.enable = 1'b1;
    host_write(source, ADDRESS_BE + 8'(sink), register_word(be_value));
    fence();
    stream_drop[source][t]  = 1'b0;
    stream_pause[source][t] = 1'b0;
    wait_ring(400);

    finish_traffic();
    drain();
    board.check_closed();
    if (accepted_count[source][t] < 4) fail("best-effort stream carried too little traffic");
    for (int k = 0; k < STOPS; k++) begin
      must[k] = '0;
      may[k]  = '0;
    end
    must[source][FAULT_TDEST] = 1'b1;
    check_registers_home();
    check_faults(must, may);

    owned_slots_behind_injections();
    credit_loop_alone();
    drop_beside_other_sources();
    best_effort_closings();
    check_no_faults();
  endtask

  // ===============================================================
  // Credit loop of a lone connection
  // ===============================================================
  // Connection 2 of stop 2 owns every cw index but the configuration
  // slot (index 6 there) and has one credit for the next stop. Nothing
  // else moves, so no read port waits and each interval between its
  // deliveries is one loop, or one cycle more where the credit meets
  // the configuration slot.
  task automatic credit_loop_alone();
    logic [111:0]  original [4];
    logic [111:0]  word;
    register_model value;

    // Tables and register
    for (int block = 0; block < 4; block++) begin
      original[block] = model.table_block(2, 0, block);
      for (int j = 0; j < 16; j++)
        word[7 * j +: 7] = 16 * block + j == 6 ? 7'b0_000_000 : 7'b1_010_000;
      host_write(2, ADDRESS_CW_TABLE + 8'(block), word);
    end
    value = register_model'{enable: 1'b1, direction: 1'b0, dest: 3'd3, limit: 4'd1};
    host_write(2, ADDRESS_CONN + 8'd2, register_word(value));
    host_drain();
    fence();

    // Measured at the destination port
    for (int k = 0; k < STOPS; k++) driver_finish[k] = 1'b0;
    stream_on[2][2]        = 1'b1;
    stream_dest[2][2]      = 3;
    board.loop_watch[2][2] = 1'b1;
    board.loop_last_ns[2][2] = 0.0;
    board.loop_max_cycles  = 0;
    board.loop_samples     = 0;
    wait_ring(400);
    board.loop_watch[2][2] = 1'b0;
    note($sformatf("lone credit loop: %0d intervals, %0d to %0d cycles",
                   board.loop_samples, board.loop_shortest, board.loop_longest));
    if (board.loop_samples < 8)
      fail($sformatf("lone credit loop: only %0d intervals seen", board.loop_samples));
    else if (board.loop_shortest != LOOP_SHORTEST || board.loop_longest > LOOP_SHORTEST + 1)
      fail($sformatf("lone credit loop: %0d to %0d cycles with no wait at the read port, the budget gives %0d",
                     board.loop_shortest, board.loop_longest, LOOP_SHORTEST));

    // Back as before
    finish_traffic();
    drain();
    stream_on[2][2] = 1'b0;
    value.enable = 1'b0;
    host_write(2, ADDRESS_CONN + 8'd2, register_word(value));
    for (int block = 0; block < 4; block++) host_write(2, ADDRESS_CW_TABLE + 8'(block), original[block]);
    host_drain();
    fence();
  endtask

  // ===============================================================
  // Drop beside other sources
  // ===============================================================
  // Every connection and best-effort destination into the stop that
  // connection 0 of stop 2 reaches fills its buffer, output register
  // and output queue (17 flits) behind a stopped cluster, and one
  // more flit of the other connection is dropped. Only that source and
  // class is marked. While the mark stands, every class of stop 2 sends
  // packets of one flit to that stop, the connections on the owned
  // entries of connection 0 in turn, and every flit must arrive.
  task automatic drop_beside_other_sources();
    int            sink;
    int            other_stop;
    int            other_connection;
    int            fill;
    longint        settled_cycle;
    int            missing;
    int            packet_length;
    int            direction;
    int            owned;
    logic [111:0]  original [4];
    logic [111:0]  word;
    register_model value;
    logic [4:0]    must [STOPS];
    logic [4:0]    may  [STOPS];
    sink             = int'(model.conn[2][0].dest);
    other_stop       = -1;
    other_connection = -1;
    for (int i = 0; i < case_connection_count; i++) begin
      int source;
      int connection;
      source     = int'(case_connections[i][15:13]);
      connection = int'(case_connections[i][12:10]);
      if (source != 2 && connection < C && int'(case_connections[i][9:7]) == sink && other_stop < 0) begin
        other_stop       = source;
        other_connection = connection;
      end
    end
    fill = 17 - 8;
    for (int k = 0; k < STOPS; k++)
      if (model.be[k][sink].enable && k != sink) fill -= int'(model.be[k][sink].limit);
    if (other_stop < 0 || fill < 1 || fill > 7) begin
      fail($sformatf("schedule besteffort: no second connection into stop %0d, or %0d flits left for it", sink, fill));
      return;
    end
    note($sformatf("stop %0d: drop from connection %0d of stop %0d beside every class of stop 2",
                   sink, other_connection, other_stop));

    // Both connections with eight credits
    value = model.conn[2][0];
    value.enable = 1'b1;
    value.limit  = 4'd8;
    host_write(2, ADDRESS_CONN, register_word(value));
    value = model.conn[other_stop][other_connection];
    value.enable = 1'b1;
    value.limit  = 4'd8;
    host_write(other_stop, ADDRESS_CONN + 8'(other_connection), register_word(value));
    host_drain();
    fence();

    // Fill behind the stopped cluster
    for (int k = 0; k < STOPS; k++) driver_finish[k] = 1'b0;
    packet_length = max_packet[2];
    max_packet[2] = 1;
    fault_allowed[sink][FAULT_CREDIT] = 1'b1;
    ready_percent[sink] = 0;
    mark_dest_lossy(sink);
    dest_lossy[sink] = 1'b1;
    stream_on[2][0]       = 1'b1;
    stream_dest[2][0]     = sink;
    stream_quota[2][0]    = 8;
    stream_on[other_stop][other_connection]    = 1'b1;
    stream_dest[other_stop][other_connection]  = sink;
    stream_quota[other_stop][other_connection] = fill;
    for (int k = 0; k < STOPS; k++)
      if (model.be[k][sink].enable && k != sink) begin
        stream_on[k][8 + sink]    = 1'b1;
        stream_dest[k][8 + sink]  = sink;
        stream_quota[k][8 + sink] = int'(model.be[k][sink].limit);
      end
    wait_ring(500);

    // One flit over, which is dropped and marks its source and class
    stream_quota[other_stop][other_connection] = 1;
    wait_ring(200);
    mark_lossy(other_stop, other_connection, -1);
    stream_lossy[other_stop][other_connection] = 1'b1;
    stream_pause[other_stop][other_connection] = 1'b1;
    for (int k = 0; k < STOPS; k++) stream_pause[k][8 + sink] = stream_on[k][8 + sink];

    // Stop 2 sends on once the buffer has drained, with the mark standing
    stream_pause[2][0]  = 1'b1;
    stream_quota[2][0]  = -1;
    ready_percent[sink] = 100;
    wait_ring(60);
    dest_lossy[sink]   = 1'b0;

    // Other connections of stop 2 share the owned entries of connection 0
    direction = int'(model.conn[2][0].direction);
    owned     = 0;
    for (int block = 0; block < 4; block++) begin
      original[block] = model.table_block(2, direction, block);
      word = original[block];
      for (int j = 0; j < 16; j++)
        if (word[7 * j + 6] && word[7 * j + 3 +: 3] == 3'd0) begin
          word[7 * j + 3 +: 3] = 3'(owned % C);
          owned++;
        end
      if (word !== original[block])
        host_write(2, (direction == 0 ? ADDRESS_CW_TABLE : ADDRESS_CCW_TABLE) + 8'(block), word);
    end
    for (int c = 1; c < C; c++) begin
      value = register_model'{enable: 1'b1, direction: model.conn[2][0].direction, dest: 3'(sink), limit: 4'd2};
      host_write(2, ADDRESS_CONN + 8'(c), register_word(value));
      stream_on[2][c]    = 1'b1;
      stream_dest[2][c]  = sink;
      stream_pause[2][c] = 1'b1;
      stream_quota[2][c] = -1;
    end
    host_drain();
    fence();
    if (owned < C)
      fail($sformatf("schedule besteffort: connection 0 of stop 2 owns %0d entries, fewer than %0d", owned, C));

    // Every class of stop 2 into the stop
    settled_cycle = ring_cycle;
    for (int c = 0; c < C; c++) stream_pause[2][c] = 1'b0;
    stream_pause[2][8 + sink] = 1'b0;
    stream_quota[2][8 + sink] = -1;
    wait_ring(600);
    for (int c = 0; c < C; c++) stream_pause[2][c] = 1'b1;
    stream_pause[2][8 + sink] = 1'b1;
    wait_ring(200);
    for (int c = 0; c < C; c++) begin
      missing = board.missing_since(2, c, settled_cycle);
      if (missing > 0)
        fail($sformatf("stop %0d: %0d flits of connection %0d of stop 2 lost behind another source's drop",
                       sink, missing, c));
    end
    missing = board.missing_since(2, 8 + sink, settled_cycle);
    if (missing > 0)
      fail($sformatf("stop %0d: %0d best-effort flits of stop 2 lost behind another source's drop", sink, missing));

    // A dropped last leaves its packet open until the next packet of
    // that connection, whose first flit closes it, so every stream sends
    // on for a while before it finishes.
    max_packet[2]      = packet_length;
    stream_pause[2][0] = 1'b0;
    stream_pause[other_stop][other_connection] = 1'b0;
    stream_quota[other_stop][other_connection] = -1;
    for (int k = 0; k < STOPS; k++) begin
      stream_pause[k][8 + sink] = 1'b0;
      stream_quota[k][8 + sink] = -1;
    end
    wait_ring(300);
    finish_traffic();
    drain();
    board.check_closed();
    for (int k = 0; k < STOPS; k++) begin
      must[k] = '0;
      may[k]  = '0;
      for (int t = 0; t < STREAMS; t++) stream_on[k][t] = 1'b0;
    end
    must[sink][FAULT_CREDIT] = 1'b1;
    check_faults(must, may);
    fault_allowed[sink] = '0;
    stream_lossy[other_stop][other_connection] = 1'b0;

    // Connections off again, table back
    for (int c = 0; c < C; c++) begin
      stream_pause[2][c] = 1'b0;
      value = model.conn[2][c];
      value.enable = 1'b0;
      host_write(2, ADDRESS_CONN + 8'(c), register_word(value));
    end
    value = model.conn[other_stop][other_connection];
    value.enable = 1'b0;
    host_write(other_stop, ADDRESS_CONN + 8'(other_connection), register_word(value));
    for (int block = 0; block < 4; block++)
      if (model.table_block(2, direction, block) !== original[block])
        host_write(2, (direction == 0 ? ADDRESS_CW_TABLE : ADDRESS_CCW_TABLE) + 8'(block), original[block]);
    host_drain();
    fence();
  endtask

  // ===============================================================
  // Owned slots right behind another injection
  // ===============================================================
  // Ownership of the indices 7 mod 8 of one table of stop 0, as entry
  // 7'b1_000_111 (connection 0, reach 7). No flit of another stop meets
  // those slots while every other connection is disabled and best-effort
  // traffic has stopped.
  task automatic own_sevens(int direction, output logic [111:0] original [4]);
    logic [111:0] word;
    for (int block = 0; block < 4; block++) begin
      original[block] = model.table_block(0, direction, block);
      word = original[block];
      for (int j = 7; j < 16; j += 8) word[7 * j +: 7] = 7'b1_000_111;
      host_write(0, 8'(4 * direction + block), word);
    end
  endtask

  // Connection 0 of stop 0 owns the cw indices 0 mod 8. Given the indices
  // 7 mod 8 as well, it sends two flits back to back whenever it holds
  // two credits, and the second must be the next in its queue.
  //
  // Connection 1 of stop 0 owns the ccw indices 0 mod 8. Connection 0 then
  // takes the ccw indices 7 mod 8 with five credits for one hop, which
  // covers its credit loop, so every owned slot of connection 1 follows
  // one that was just filled.
  task automatic owned_slots_behind_injections();
    register_model value;
    logic [111:0]  original [4];
    logic [111:0]  word;

    // Connection 0 alone on two slots in a row
    for (int k = 0; k < STOPS; k++) fault_allowed[k] = '0;
    for (int k = 0; k < STOPS; k++)
      for (int c = 0; c < C; c++)
        if (model.conn[k][c].enable && k != 0) begin
          value = model.conn[k][c];
          value.enable = 1'b0;
          host_write(k, ADDRESS_CONN + 8'(c), register_word(value));
        end
    own_sevens(0, original);
    host_drain();
    fence();
    for (int k = 0; k < STOPS; k++) begin
      driver_finish[k] = 1'b0;
      for (int t = 0; t < STREAMS; t++) stream_on[k][t] = 1'b0;
    end
    stream_on[0][0]   = 1'b1;
    stream_dest[0][0] = int'(model.conn[0][0].dest);
    wait_ring(400);
    finish_traffic();
    drain();
    stream_on[0][0] = 1'b0;
    for (int block = 0; block < 4; block++) host_write(0, ADDRESS_CW_TABLE + 8'(block), original[block]);

    // Neighbour on the indices before the owned ones
    value = model.conn[0][0];
    value.enable = 1'b0;
    host_write(0, ADDRESS_CONN, register_word(value));
    host_write(0, ADDRESS_CONN, register_word(register_model'{enable: 1'b1, direction: 1'b1, dest: 3'd7, limit: 4'd5}));
    own_sevens(1, original);
    host_drain();
    fence();

    // Both connections busy, connection 1 with a packet open
    for (int k = 0; k < STOPS; k++) begin
      driver_finish[k] = 1'b0;
      for (int t = 0; t < STREAMS; t++) stream_on[k][t] = 1'b0;
    end
    stream_on[0][0]        = 1'b1;
    stream_dest[0][0]      = 7;
    stream_on[0][1]        = 1'b1;
    stream_dest[0][1]      = int'(model.conn[0][1].dest);
    stream_hold_last[0][1] = 1'b1;
    wait_ring(300);

    // Disabled while its neighbour keeps sending. The closing flit must
    // leave in the next owned slot with a credit.
    stream_pause[0][1] = 1'b1;
    wait_ring(100);
    mark_lossy(0, 1, -1);
    stream_lossy[0][1] = 1'b1;
    value = model.conn[0][1];
    value.enable = 1'b0;
    host_write(0, ADDRESS_CONN + 8'd1, register_word(value));
    for (int i = 0; i < 12; i++) begin
      host_read(0, ADDRESS_CONN + 8'd1, word);
      if (word[22] === 1'b1) break;
    end
    if (word[22] !== 1'b1 || word[21:20] !== 2'b00 || word[19:16] !== value.limit)
      fail($sformatf("stop 0: CONN[1] reads %h, its closing flit did not leave beside connection 0", word[23:0]));
    wait_ring(100);
    if (board.is_open(int'(value.dest), 0, 1))
      fail($sformatf("cluster %0d: packet from stop 0 not closed after disable", value.dest));

    // Neighbour off, tables back
    finish_traffic();
    drain();
    for (int t = 0; t < 2; t++) begin
      stream_on[0][t]        = 1'b0;
      stream_pause[0][t]     = 1'b0;
      stream_lossy[0][t]     = 1'b0;
      stream_hold_last[0][t] = 1'b0;
    end
    value = model.conn[0][0];
    value.enable = 1'b0;
    host_write(0, ADDRESS_CONN, register_word(value));
    for (int block = 0; block < 4; block++) host_write(0, ADDRESS_CCW_TABLE + 8'(block), original[block]);
    host_drain();
    fence();
  endtask

  // Each ring's closing flits from stop k leave in consecutive slots.
  // A departure is taken as the arrival at the destination port less
  // three cycles a hop, since every destination is idle and locked to
  // the ring clock, so the rest of its path takes the same time.
  task automatic check_closings_together(int k);
    for (int direction = 0; direction < 2; direction++) begin
      int departure [$];
      for (int h = 1; h <= 3; h++) begin
        int d;
        d = direction == 0 ? (k + h) % STOPS : (k - h + STOPS) % STOPS;
        if (closing_ns[d][k] > 0.0)
          departure.push_back(int'((closing_ns[d][k] - cluster_reset_at[k]) / ring_period) - 3 * h);
      end
      departure.sort();
      for (int i = 1; i < departure.size(); i++)
        if (departure[i] != departure[i - 1] + 1)
          fail($sformatf("stop %0d: %s closing flits leave %0d cycles apart, not in consecutive slots",
                         k, direction == 0 ? "cw" : "ccw", departure[i] - departure[i - 1]));
    end
  endtask

  // Best-effort to the three nearest stops on each ring, with two credits
  // to the nearest on ccw, so flits to it leave back to back. Then each
  // cluster resets alone with its six packets open and every credit home,
  // and its closing flits leave in consecutive slots.
  task automatic best_effort_closings();
    for (int k = 0; k < STOPS; k++)
      for (int h = 1; h <= 3; h++) begin
        register_model cw_value;
        register_model ccw_value;
        int            cw_dest;
        int            ccw_dest;
        cw_value  = register_model'{enable: 1'b1, direction: 1'b0, dest: 3'd0, limit: 4'd1};
        ccw_value = register_model'{enable: 1'b1, direction: 1'b1, dest: 3'd0, limit: h == 1 ? 4'd2 : 4'd1};
        cw_dest   = (k + h) % STOPS;
        ccw_dest  = (k - h + STOPS) % STOPS;
        if (register_word(model.be[k][cw_dest]) != register_word(cw_value))
          host_write(k, ADDRESS_BE + 8'(cw_dest), register_word(cw_value));
        if (register_word(model.be[k][ccw_dest]) != register_word(ccw_value))
          host_write(k, ADDRESS_BE + 8'(ccw_dest), register_word(ccw_value));
      end
    host_drain();
    fence();

    streams_follow_model();
    hold_best_effort();
    for (int k = 0; k < STOPS; k++) driver_finish[k] = 1'b0;
    wait_ring(400);
    for (int k = 0; k < STOPS; k++)
      for (int t = 8; t < STREAMS; t++) stream_pause[k][t] = stream_on[k][t];
    wait_ring(200);

    for (int k = 0; k < STOPS; k++) begin
      for (int d = 0; d < STOPS; d++) closing_ns[d][k] = 0.0;
      cluster_reset_pulse(k, cluster_reset_length(k));
      wait_ring(100);
      for (int d = 0; d < STOPS; d++)
        if (stream_on[k][8 + d] && board.is_open(d, k, 8 + d))
          fail($sformatf("cluster %0d: packet from stop %0d not closed after its cluster reset", d, k));
      check_closings_together(k);
    end
    for (int k = 0; k < STOPS; k++)
      for (int t = 8; t < STREAMS; t++) begin
        stream_hold_last[k][t] = 1'b0;
        stream_pause[k][t]     = 1'b0;
      end
    wait_ring(200);
    finish_traffic();
    drain();
    board.check_closed();
  endtask

  // ===============================================================
  // Disable against a full queue
  // ===============================================================
  // Stop k owns the entries 3k-1, 3k+1 and 3k+2 around its configuration
  // slot, for connection 0 on cw and connection 1 on ccw, each sending one
  // hop. A cluster that keeps to s_tspace leaves three flits on the
  // queue's ring side, so two are still queued at 3k+1. A cw flit lands in
  // an entry that its destination owns as well and is taken off there, so
  // no flit meets an owned slot that it must pass.
  function automatic bit disable_entry(int k, int index);
    int offset;
    offset = (index - 3 * k + SLOTS + 1) % SLOTS;
    return offset == 0 || offset == 2 || offset == 3;
  endfunction

  // Arrivals of the connection's flits, all at an idle destination that
  // is locked to the ring clock, keep the spacing of their departures. A
  // run of three with one gap marks the configuration slot, and every
  // arrival maps to its owned entry and its period. The disable lands at
  // index 3k of the last period that carries flits, which must hold the
  // entry before it, and only the staged flit at 3k+1 may follow.
  function automatic int slot_period(longint cycles);
    longint shifted;
    shifted = cycles + SLOTS / 2;
    return int'(shifted >= 0 ? shifted / SLOTS : -((SLOTS - 1 - shifted) / SLOTS));
  endfunction

  function automatic void check_disable_departures(int k, int direction);
    longint arrival [$];
    longint image;
    bit     found;
    int     last_period;
    bit     seen [4];
    arrival = departure_arrivals[k][direction];
    found   = 1'b0;
    for (int i = 0; i + 2 < arrival.size() && !found; i++)
      if (arrival[i + 1] == arrival[i] + 2 && arrival[i + 2] == arrival[i] + 3) begin
        image = arrival[i] + 1;
        found = 1'b1;
      end
    if (!found) begin
      fail($sformatf("stop %0d: connection %0d never used its three entries, disable timing not checked", k, direction));
      return;
    end

    last_period = slot_period(arrival[0] - image);
    foreach (arrival[i])
      if (slot_period(arrival[i] - image) > last_period) last_period = slot_period(arrival[i] - image);
    foreach (seen[i]) seen[i] = 1'b0;
    foreach (arrival[i]) begin
      int period;
      int offset;
      period = slot_period(arrival[i] - image);
      offset = int'(arrival[i] - image) - SLOTS * period;
      if (offset < -1 || offset > 2 || offset == 0)
        fail($sformatf("stop %0d: flit of connection %0d arrived %0d cycles from its slot pattern", k, direction, offset));
      else if (period == last_period)
        seen[offset + 1] = 1'b1;
    end
    if (!seen[0])
      fail($sformatf("stop %0d: connection %0d sent nothing before the slot of its disable, disable timing not checked",
                     k, direction));
    if (seen[3])
      fail($sformatf("stop %0d: connection %0d sent a flit at index %0d, after the staged flit that its disable allows",
                     k, direction, (3 * k + 2) % SLOTS));
  endfunction

  task automatic disable_timing();
    register_model value;
    logic [111:0]  word;

    // Everything off, then the test entries and connections
    for (int k = 0; k < STOPS; k++) begin
      for (int c = 0; c < C; c++)
        if (model.conn[k][c].enable) begin
          value = model.conn[k][c];
          value.enable = 1'b0;
          host_write(k, ADDRESS_CONN + 8'(c), register_word(value));
        end
      for (int t = 0; t < STOPS; t++)
        if (model.be[k][t].enable) begin
          value = model.be[k][t];
          value.enable = 1'b0;
          host_write(k, ADDRESS_BE + 8'(t), register_word(value));
        end
    end
    host_drain();
    fence();
    for (int k = 0; k < STOPS; k++)
      for (int direction = 0; direction < 2; direction++)
        for (int block = 0; block < 4; block++) begin
          word = model.table_block(k, direction, block);
          for (int j = 0; j < 16; j++) begin
            if (word[7 * j + 6] && int'(word[7 * j + 3 +: 3]) == direction) word[7 * j +: 7] = '0;
            if (disable_entry(k, 16 * block + j)) word[7 * j +: 7] = {1'b1, 3'(direction), 3'd0};
          end
          if (word != model.table_block(k, direction, block))
            host_write(k, 8'(4 * direction + block), word);
        end
    for (int k = 0; k < STOPS; k++) begin
      host_write(k, ADDRESS_CONN, register_word(register_model'{enable: 1'b1, direction: 1'b0,
                                                                dest: 3'((k + 1) % STOPS), limit: 4'd4}));
      host_write(k, ADDRESS_CONN + 8'd1, register_word(register_model'{enable: 1'b1, direction: 1'b1,
                                                                       dest: 3'((k + STOPS - 1) % STOPS), limit: 4'd4}));
    end
    host_drain();
    fence();

    // Single-flit packets keep every queue full
    for (int k = 0; k < STOPS; k++) begin
      for (int t = 0; t < STREAMS; t++) begin
        stream_on[k][t]    = 1'b0;
        stream_pause[k][t] = 1'b0;
      end
      for (int t = 0; t < 2; t++) begin
        stream_on[k][t]       = 1'b1;
        stream_dest[k][t]     = int'(model.conn[k][t].dest);
        stream_lossy[k][t]    = 1'b0;
        stream_interval[k][t] = 0.0;
      end
      max_packet[k]    = 1;
      driver_finish[k] = 1'b0;
    end
    wait_ring(200);
    for (int k = 0; k < STOPS; k++)
      for (int direction = 0; direction < 2; direction++) departure_arrivals[k][direction].delete();
    departure_watch = 1'b1;
    wait_ring(192);

    // One disable per request slot. The cluster stops once the request
    // has left the gateway, which is before it lands, so the queue is
    // still full and no transfer meets the disabled TDEST.
    for (int direction = 0; direction < 2; direction++)
      for (int k = 0; k < STOPS; k++) begin
        mark_lossy(k, direction, -1);
        stream_lossy[k][direction] = 1'b1;
        value = model.conn[k][direction];
        value.enable = 1'b0;
        host_write(k, ADDRESS_CONN + 8'(direction), register_word(value));
        host_drain();
        @(posedge ring_clk);
        while (host_s_tready !== 1'b1) @(posedge ring_clk);
        stream_pause[k][direction] = 1'b1;
      end
    wait_ring(200);
    departure_watch = 1'b0;
    for (int k = 0; k < STOPS; k++)
      for (int direction = 0; direction < 2; direction++) check_disable_departures(k, direction);

    for (int k = 0; k < STOPS; k++) begin
      for (int t = 0; t < 2; t++) begin
        stream_on[k][t]    = 1'b0;
        stream_pause[k][t] = 1'b0;
        stream_lossy[k][t] = 1'b0;
      end
      max_packet[k] = 4;
    end
    drain();
    board.check_closed();
  endtask

  // ===============================================================
  // Transfers held in the input port across a live change
  // ===============================================================
  // Stop k sends to stop k+1 on cw, and its cluster ignores s_tspace.
  // Connection 0 owns no slot, so four single-flit packets fill its queue
  // and a fifth waits in the port's two-entry buffer. The next transfer,
  // on the value under test, is taken into the buffer behind it and waits
  // there while its register is disabled, read back idle and enabled
  // again. Connection 0 is then given entry 3k+1 of the cw table, the port
  // drains, and the held transfer must be discarded with the rest of its
  // packet, without a fault. The value under test is the second flit of
  // a best-effort packet, or at stop 2 of a packet on connection 1, which
  // owns entry 3k+2, and then the first flit of a best-effort packet at
  // every stop. The table blocks that hold the entries 3k-1 to 3k+2 reach
  // one hop in every entry but the configuration slot.
  localparam int HELD_STOP = 2;

  function automatic bit held_block_used(int k, int block);
    return block == ((3 * k + SLOTS - 1) % SLOTS) / 16 || block == (3 * k + 2) / 16;
  endfunction

  function automatic logic [111:0] held_block(int k, int block, bit first_owned, bit second_owned);
    logic [111:0] word;
    for (int j = 0; j < 16; j++) begin
      int index;
      index = 16 * block + j;
      word[7 * j +: 7] = 7'b0_000_001;
      if (index == 3 * k) word[7 * j +: 7] = '0;
      if (index == 3 * k + 1 && first_owned) word[7 * j +: 7] = 7'b1_000_001;
      if (index == 3 * k + 2 && second_owned) word[7 * j +: 7] = 7'b1_001_001;
    end
    return word;
  endfunction

  task automatic held_tables(bit on [STOPS], bit first_owned, bit second_owned [STOPS]);
    for (int k = 0; k < STOPS; k++)
      for (int block = 0; block < 4; block++)
        if (on[k] && held_block_used(k, block))
          host_write(k, ADDRESS_CW_TABLE + 8'(block), held_block(k, block, first_owned, second_owned[k]));
  endtask

  function automatic logic [7:0] unit_register(int t);
    return t < 8 ? ADDRESS_CONN + 8'(t) : ADDRESS_BE + 8'(t - 8);
  endfunction

  task automatic wait_held_accepted(bit on [STOPS], int t [STOPS], int count [STOPS], string what);
    real limit;
    bit  busy;
    limit = $realtime + 800.0 * ring_period;
    do begin
      wait_ring(1);
      busy = 1'b0;
      for (int k = 0; k < STOPS; k++) if (on[k] && accepted_count[k][t[k]] < count[k]) busy = 1'b1;
    end while (busy && $realtime < limit);
    for (int k = 0; k < STOPS; k++)
      if (on[k] && accepted_count[k][t[k]] < count[k])
        fail($sformatf("stop %0d: %s on TDEST %0d not taken", k, what, t[k]));
  endtask

  task automatic held_transfer(bit on [STOPS], bit second [STOPS], bit head_held);
    int            t     [STOPS];
    int            d     [STOPS];
    int            held  [STOPS];
    int            taken [STOPS];
    logic [111:0]  value;
    register_model unit  [STOPS];

    // Units under test enabled
    for (int k = 0; k < STOPS; k++) begin
      d[k] = (k + 1) % STOPS;
      t[k] = second[k] ? 1 : 8 + d[k];
      if (!on[k]) continue;
      unit[k] = register_model'{enable: 1'b1, direction: 1'b0, dest: second[k] ? 3'(d[k]) : 3'd0, limit: 4'd1};
      host_write(k, unit_register(t[k]), register_word(unit[k]));
    end
    held_tables(on, 1'b0, second);
    host_drain();
    fence();
    for (int k = 0; k < STOPS; k++) begin
      if (!on[k]) continue;
      stream_on[k][t[k]]        = 1'b1;
      stream_dest[k][t[k]]      = d[k];
      stream_quota[k][t[k]]     = 0;
      stream_hold_last[k][t[k]] = 1'b1;
      taken[k] = accepted_count[k][t[k]];
    end

    // First flit delivered, unless the held transfer is the first
    if (!head_held) begin
      for (int k = 0; k < STOPS; k++)
        if (on[k]) begin
          stream_quota[k][t[k]] = 1;
          taken[k]++;
        end
      wait_held_accepted(on, t, taken, "first flit");
      wait_ring(150);
      for (int k = 0; k < STOPS; k++)
        if (on[k] && !board.is_open(d[k], k, t[k]))
          fail($sformatf("cluster %0d: first flit from stop %0d TDEST %0d not delivered", d[k], k, t[k]));
    end

    // Five packets for the full queue, then the transfer that waits
    for (int k = 0; k < STOPS; k++)
      if (on[k]) begin
        force_tdest[k]        = 0;
        force_count[k]        = 5;
        stream_quota[k][t[k]] = 1;
        taken[k]++;
      end
    wait_held_accepted(on, t, taken, "transfer behind the stalled one");
    wait_ring(20);

    // Live change while it waits
    for (int k = 0; k < STOPS; k++)
      if (on[k]) begin
        held[k] = board.next_index(k, t[k]) - 1;
        board.mark_dropped(k, t[k], held[k]);
        packet_cut[k][t[k]] = 1'b1;
        unit[k].enable = 1'b0;
        host_write(k, unit_register(t[k]), register_word(unit[k]));
      end
    for (int k = 0; k < STOPS; k++)
      if (on[k]) begin
        for (int i = 0; i < 12; i++) begin
          host_read(k, unit_register(t[k]), value);
          if (value[22] === 1'b1) break;
        end
        if (value[22] !== 1'b1 || value[21:20] !== 2'b00)
          fail($sformatf("stop %0d: register %h not idle after disable (%h)", k, unit_register(t[k]), value[23:0]));
      end
    for (int k = 0; k < STOPS; k++)
      if (on[k]) begin
        unit[k].enable = 1'b1;
        host_write(k, unit_register(t[k]), register_word(unit[k]));
      end
    fence();
    for (int k = 0; k < STOPS; k++)
      if (on[k] && board.is_open(d[k], k, t[k]))
        fail($sformatf("cluster %0d: packet from stop %0d TDEST %0d not closed after disable", d[k], k, t[k]));

    // Port drains, the rest of the cut packet is dropped, and three whole
    // packets follow. The odd count puts the held transfer of the next
    // case into the other entry of the buffer.
    for (int k = 0; k < STOPS; k++)
      if (on[k]) begin
        stream_hold_last[k][t[k]] = 1'b0;
        packet_remaining[k][t[k]] = 2;
        stream_quota[k][t[k]]     = 2;
        taken[k] += 2;
      end
    held_tables(on, 1'b1, second);
    fence();
    wait_held_accepted(on, t, taken, "rest of the cut packet");
    for (int k = 0; k < STOPS; k++)
      if (on[k]) begin
        force_tdest[k] = t[k];
        force_count[k] = 3;
      end
    wait_ring(200);
    drain();
    for (int k = 0; k < STOPS; k++)
      if (on[k] && board.is_open(d[k], k, t[k]))
        fail($sformatf("cluster %0d: packet from stop %0d TDEST %0d left open after a live change", d[k], k, t[k]));

    // Units off, connection 0 without its slot
    for (int k = 0; k < STOPS; k++)
      if (on[k]) begin
        stream_on[k][t[k]]    = 1'b0;
        stream_quota[k][t[k]] = -1;
        unit[k].enable = 1'b0;
        host_write(k, unit_register(t[k]), register_word(unit[k]));
      end
    held_tables(on, 1'b0, '{default: 1'b0});
    host_drain();
    fence();
  endtask

  task automatic held_transfers();
    bit every [STOPS];
    bit second [STOPS];
    bit none [STOPS];
    for (int k = 0; k < STOPS; k++) begin
      every[k]  = 1'b1;
      second[k] = k == HELD_STOP;
      none[k]   = 1'b0;
      host_write(k, ADDRESS_CONN, register_word(register_model'{enable: 1'b1, direction: 1'b0,
                                                                dest: 3'((k + 1) % STOPS), limit: 4'd1}));
      for (int t = 0; t < STREAMS; t++) begin
        stream_on[k][t]        = 1'b0;
        stream_pause[k][t]     = 1'b0;
        stream_lossy[k][t]     = 1'b0;
        packet_remaining[k][t] = 0;
        packet_cut[k][t]       = 1'b0;
      end
      stream_on[k][0]    = 1'b1;
      stream_dest[k][0]  = (k + 1) % STOPS;
      stream_quota[k][0] = 0;
      driver_finish[k]   = 1'b0;
      use_space[k]       = 1'b0;
    end

    held_transfer(every, second, 1'b0);
    held_transfer(every, none, 1'b1);

    for (int k = 0; k < STOPS; k++) begin
      register_model value;
      stream_on[k][0]    = 1'b0;
      stream_quota[k][0] = -1;
      use_space[k]       = 1'b1;
      value = model.conn[k][0];
      value.enable = 1'b0;
      host_write(k, ADDRESS_CONN, register_word(value));
    end
    host_drain();
    fence();
    board.check_closed();
  endtask

  // ===============================================================
  // Run: reconfig
  // ===============================================================
  task automatic run_reconfig();
    int            source;
    int            connection;
    int            old_dest;
    int            new_dest;
    int            new_limit;
    int            spare_stop;
    int            spare_connection;
    int            ticket;
    register_model old_value;
    register_model new_value;
    logic [111:0]  value;
    logic [4:0]    must [STOPS];
    logic [4:0]    may  [STOPS];
    watchdog_ns = 60000.0;
    load_case("reconfig");
    power_on_reset();
    play_case();
    streams_from_model();
    for (int k = 0; k < STOPS; k++) max_packet[k] = 4;
    wait_ring(300);

    // Connection to retarget, nearer on its own direction
    source     = -1;
    connection = -1;
    new_dest   = -1;
    new_limit  = 0;
    for (int k = 0; k < STOPS && source < 0; k++)
      for (int c = 0; c < C && source < 0; c++) begin
        register_model here;
        here = model.conn[k][c];
        if (!here.enable || here.limit == 0) continue;
        for (int h = 1; h < configuration_model::hops(k, int'(here.dest), here.direction) && source < 0; h++) begin
          int candidate;
          int room;
          candidate = here.direction == 0 ? (k + h) % STOPS : (k - h + STOPS) % STOPS;
          room = 8 - model.credits_into(candidate);
          if (room > 0) begin
            source     = k;
            connection = c;
            new_dest   = candidate;
            new_limit  = room < int'(here.limit) ? room : int'(here.limit);
          end
        end
      end
    if (source < 0) begin
      fail("schedule reconfig: no connection can be retargeted to a nearer stop");
      return;
    end
    old_value = model.conn[source][connection];
    old_dest  = int'(old_value.dest);
    note($sformatf("connection %0d of stop %0d moves from stop %0d to stop %0d, limit %0d",
                   connection, source, old_dest, new_dest, new_limit));

    // Answers held, writes still pass
    spare_stop = -1;
    spare_connection = -1;
    for (int k = 0; k < STOPS && spare_stop < 0; k++)
      for (int c = 0; c < C && spare_stop < 0; c++)
        if (!model.conn[k][c].enable && k != source) begin
          spare_stop = k;
          spare_connection = c;
        end
    if (spare_stop >= 0) begin
      host_hold_answers = 1'b1;
      ticket = host_read_start(old_dest, ADDRESS_ID);
      wait_ring(200);
      host_write(spare_stop, ADDRESS_CONN + 8'(spare_connection),
                 register_word(register_model'{enable: 1'b0, direction: 1'b1, dest: 3'(spare_stop ^ 1), limit: 4'd2}));
      host_drain();
      if (answers_received != ticket) fail("host: answer taken while host_m_tready was low");
      host_hold_answers = 1'b0;
      host_read_wait(ticket, value);
      if (value[2:0] !== 3'(old_dest)) fail($sformatf("stop %0d: ID reads %h", old_dest, value[15:0]));
      host_read(spare_stop, ADDRESS_CONN + 8'(spare_connection), value);
      if (value[4:0] !== {3'(spare_stop ^ 1), 2'b10} || value[11:8] !== 4'd2 || value[19:16] !== 4'd2 || value[22] !== 1'b1)
        fail($sformatf("stop %0d: CONN[%0d] reads %h after a write behind a held answer",
                       spare_stop, spare_connection, value[23:0]));
      host_write(spare_stop, ADDRESS_CONN + 8'(spare_connection), '0);
    end else begin
      note("no disabled connection, held-answer case not run");
    end

    // Open packet, destination stopped
    stream_hold_last[source][connection] = 1'b1;
    wait_ring(150);
    ready_percent[old_dest] = 0;
    wait_ring(250);
    stream_pause[source][connection] = 1'b1;
    wait_ring(20);

    // Disable, then a retarget that must be refused
    fault_allowed[source][FAULT_CONFIG] = 1'b1;
    mark_lossy(source, connection, -1);
    stream_lossy[source][connection] = 1'b1;
    new_value = old_value;
    new_value.enable = 1'b0;
    host_write(source, ADDRESS_CONN + 8'(connection), register_word(new_value));
    new_value.dest  = 3'(new_dest);
    new_value.limit = 4'(new_limit);
    host_write(source, ADDRESS_CONN + 8'(connection), register_word(new_value), 1'b0);
    host_read(source, ADDRESS_CONN + 8'(connection), value);
    if (value[0] !== 1'b0 || int'(value[4:2]) != old_dest || value[11:8] !== old_value.limit || value[22] !== 1'b0)
      fail($sformatf("stop %0d: CONN[%0d] reads %h after a refused retarget", source, connection, value[23:0]));

    // Destination drains, connection goes idle
    ready_percent[old_dest] = 100;
    for (int i = 0; i < 12; i++) begin
      host_read(source, ADDRESS_CONN + 8'(connection), value);
      if (value[22] === 1'b1) break;
    end
    if (value[22] !== 1'b1 || value[19:16] !== old_value.limit || value[21:20] !== 2'b00)
      fail($sformatf("stop %0d: CONN[%0d] not idle after disable (%h)", source, connection, value[23:0]));
    wait_ring(100);
    if (board.is_open(old_dest, source, connection))
      fail($sformatf("cluster %0d: packet from stop %0d not closed after disable", old_dest, source));

    // Rewrite, read back, enable
    host_write(source, ADDRESS_CONN + 8'(connection), register_word(new_value));
    host_read(source, ADDRESS_CONN + 8'(connection), value);
    if (value[0] !== 1'b0 || int'(value[4:2]) != new_dest || int'(value[11:8]) != new_limit
        || int'(value[19:16]) != new_limit || value[22] !== 1'b1)
      fail($sformatf("stop %0d: CONN[%0d] reads %h after retarget", source, connection, value[23:0]));
    new_value.enable = 1'b1;
    host_write(source, ADDRESS_CONN + 8'(connection), register_word(new_value));
    fence();

    // Rest of the cut packet is dropped, new packets go to the new stop
    stream_dest[source][connection]      = new_dest;
    stream_lossy[source][connection]     = 1'b0;
    stream_hold_last[source][connection] = 1'b0;
    packet_remaining[source][connection] = 2;
    packet_cut[source][connection]       = 1'b1;
    stream_pause[source][connection]     = 1'b0;
    wait_ring(600);

    finish_traffic();
    drain();
    board.check_closed();
    if (accepted_count[source][connection] < 8) fail("retargeted connection carried too little traffic");
    for (int k = 0; k < STOPS; k++) begin
      must[k] = '0;
      may[k]  = '0;
    end
    must[source][FAULT_CONFIG] = 1'b1;
    check_faults(must, may);

    disable_timing();
    held_transfers();
    check_no_faults();
  endtask

  // ===============================================================
  // Run: ring_reset
  // ===============================================================
  task automatic run_ring_reset();
    int           probe;
    int           held;
    logic [4:0]   must [STOPS];
    logic [4:0]   may  [STOPS];
    real          release_time;
    watchdog_ns = 60000.0;
    probe = 5;
    load_case("full");
    power_on_reset();
    sweep_load(3);
    streams_follow_model();
    clocks_free(1.0, 0.001);
    for (int k = 0; k < STOPS; k++) max_packet[k] = 2;
    hold_best_effort();
    reset_clusters_open();

    // Probe cluster idle, every output stream holding a transfer and
    // every input stream a packet open
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++) stream_hold_last[k][t] = stream_on[k][t] && (k != probe || t >= 8);
    wait_ring(350);
    driver_finish[probe] = 1'b1;
    for (int t = 8; t < STREAMS; t++) stream_pause[probe][t] = stream_on[probe][t];
    for (int k = 0; k < STOPS; k++) ready_percent[k] = 0;
    wait_ring(100);
    held = 0;
    for (int k = 0; k < STOPS; k++) if (m_tvalid[k] === 1'b1) held++;
    note($sformatf("%0d output streams hold a transfer at the ring reset", held));

    // Minimum-length ring reset
    for (int k = 0; k < STOPS; k++) fault_allowed[k] = '1;
    ring_reset_begin();
    #(ring_reset_length());
    force_tdest[probe] = 0;
    while (!stream_on[probe][force_tdest[probe]] && force_tdest[probe] < C - 1) force_tdest[probe]++;
    force_count[probe] = 1;
    for (int k = 0; k < STOPS; k++)
      for (int t = 0; t < STREAMS; t++)
        if (stream_hold_last[k][t]) begin
          stream_hold_last[k][t] = 1'b0;
          stream_pause[k][t]     = 1'b0;
          if (packet_remaining[k][t] > 0) packet_remaining[k][t] = 1 + random_below(2);
        end
    ring_reset_end();
    release_time = $realtime;
    wait_ring(30);
    for (int k = 0; k < STOPS; k++) ready_percent[k] = 100;
    wait_ring(300);
    if (force_count[probe] != 0 || force_accepted[probe] - release_time > 200.0)
      fail($sformatf("cluster %0d: transfer after the ring reset not accepted in time", probe));
    board.check_closed();

    // Tables back, faults from blocked transfers cleared
    clocks_locked();
    sweep_load(3);
    all_blocked = 1'b0;
    for (int k = 0; k < STOPS; k++) begin
      must[k] = '0;
      may[k]  = 5'b01000;
    end
    must[probe][FAULT_TDEST] = 1'b1;
    check_faults(must, may);
    wait_ring(20);
    for (int k = 0; k < STOPS; k++) fault_allowed[k] = '0;

    // Traffic again, cut input packets drop their rest
    clocks_free(1.0, 0.001);
    for (int k = 0; k < STOPS; k++) begin
      driver_pause[k]  = 1'b0;
      driver_finish[k] = 1'b0;
    end
    wait_ring(500);
    finish_traffic();
    drain();
    board.check_closed();
    check_no_faults();
  endtask

  // ===============================================================
  // Run: cluster_reset
  // ===============================================================
  task automatic run_cluster_reset();
    int           target;
    int           held_targets [3];
    int           accepted_before [STOPS][STREAMS];
    logic [111:0] value;
    watchdog_ns = 60000.0;
    load_case("full");
    power_on_reset();
    loopback_stop       = 0;
    loopback_connection = 1;
    sweep_load(4);
    streams_follow_model();
    clocks_free(1.0, 0.001);
    for (int k = 0; k < STOPS; k++) max_packet[k] = 2;
    wait_ring(300);

    // Each cluster alone. In the first round every stream of the cluster
    // holds a packet open and the reset has the minimum length. In the
    // second short packets leave one open at most resets, and each reset
    // lasts 300 cycles, so a flit of every flow into the cluster arrives
    // during it.
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < STOPS; k++) begin
        for (int t = 0; t < STREAMS; t++) stream_hold_last[k][t] = stream_on[k][t] && round == 0;
        wait_ring(70 * (1 - round));
        if (round == 0) cluster_reset_pulse(k, cluster_reset_length(k));
        else cluster_reset_pulse(k, 300.0 * ring_period, 1'b1);
        for (int t = 0; t < STREAMS; t++) stream_hold_last[k][t] = 1'b0;
        wait_ring(70 + 23 * round);
      end
    for (int k = 0; k < STOPS; k++) max_packet[k] = 4;

    // Long reset with configuration served and credits returned
    target = 3;
    cluster_reset_begin(target);
    for (int s = 0; s < STOPS; s++)
      for (int t = 0; t < STREAMS; t++) accepted_before[s][t] = accepted_count[s][t];
    host_write(target, ADDRESS_BE + 8'(target),
               register_word(register_model'{enable: 1'b0, direction: 1'b1, dest: 3'd0, limit: 4'd3}));
    host_read(target, ADDRESS_BE + 8'(target), value);
    if (value[1] !== 1'b1 || value[11:8] !== 4'd3)
      fail($sformatf("stop %0d: BE[%0d] reads %h, written during cluster reset", target, target, value[23:0]));
    host_write(target, ADDRESS_BE + 8'(target), '0);
    host_read(target, ADDRESS_ID, value);
    if (value[2:0] !== 3'(target)) fail($sformatf("stop %0d: ID reads %h during cluster reset", target, value[15:0]));
    wait_ring(64);
    for (int s = 0; s < STOPS; s++)
      for (int t = 0; t < STREAMS; t++)
        if (stream_on[s][t] && stream_dest[s][t] == target && t < C && accepted_count[s][t] - accepted_before[s][t] < 3)
          fail($sformatf("stop %0d TDEST %0d: stalled while stop %0d was in cluster reset", s, t, target));
    cluster_reset_end(target);
    wait_ring(300);

    // Packets held open into one cluster at a time, with none of their
    // flits in flight when it resets. The rest of each must be discarded.
    // Cluster 0 also takes its own loopback connection, which ends its
    // packet before the others open theirs and sends again before they
    // resume. Drop state belongs to each source and class, so those
    // packets arrive whole.
    held_targets = '{6, 2, loopback_stop};
    foreach (held_targets[i]) begin
      target = held_targets[i];
      if (target == loopback_stop) begin
        stream_finish[target][loopback_connection] = 1'b1;
        while (packet_remaining[target][loopback_connection] > 0 || !board.stream_settled(target, loopback_connection))
          wait_ring(16);
        stream_pause[target][loopback_connection]  = 1'b1;
        stream_finish[target][loopback_connection] = 1'b0;
      end
      for (int s = 0; s < STOPS; s++)
        for (int t = 0; t < STREAMS; t++)
          if (stream_on[s][t] && stream_dest[s][t] == target && s != target) stream_hold_last[s][t] = 1'b1;
      wait_ring(200);
      for (int s = 0; s < STOPS; s++)
        for (int t = 0; t < STREAMS; t++)
          if (stream_on[s][t] && stream_dest[s][t] == target && s != target) stream_pause[s][t] = 1'b1;
      wait_ring(450);
      cluster_reset_pulse(target, cluster_reset_length(target));
      wait_ring(60);
      if (target == loopback_stop) begin
        stream_pause[target][loopback_connection] = 1'b0;
        wait_ring(300);
      end
      for (int s = 0; s < STOPS; s++)
        for (int t = 0; t < STREAMS; t++)
          if (stream_on[s][t] && stream_dest[s][t] == target && s != target) begin
            stream_hold_last[s][t] = 1'b0;
            if (packet_remaining[s][t] > 0) packet_remaining[s][t] = 1 + random_below(2);
            stream_pause[s][t] = 1'b0;
          end
      wait_ring(300);
    end

    finish_traffic();
    drain();
    board.check_closed();
    check_no_faults();
  endtask

  // ===============================================================
  // Run: resets
  // ===============================================================
  task automatic run_resets();
    logic [4:0] must [STOPS];
    logic [4:0] may  [STOPS];
    watchdog_ns = 80000.0;
    for (int k = 0; k < STOPS; k++) cluster_phase[k] = 0.001 * random_below(1000);
    load_case("full");
    power_on_reset();
    sweep_load(5, 4, 2);
    streams_follow_model();
    for (int k = 0; k < STOPS; k++) begin
      cluster_locked[k] = 1'b0;
      cluster_period[k] = 1.0 + 0.001 * random_below(8);
    end

    // Random state
    for (int k = 0; k < STOPS; k++) begin
      max_packet[k]    = 1 + random_below(8);
      ready_percent[k] = 40 + random_below(61);
    end
    wait_ring(200 + random_below(500));
    for (int k = 0; k < STOPS; k++) fault_allowed[k] = '1;

    // Buffers overflow, and the packet rule holds through the drops
    overflow_buffers();
    for (int k = 0; k < STOPS; k++) ready_percent[k] = 40 + random_below(61);
    wait_ring(300);

    // Both resets together
    ring_reset_begin();
    for (int k = 0; k < STOPS; k++) cluster_reset_begin(k);
    #(ring_reset_length());
    for (int k = 0; k < STOPS; k++) cluster_reset_end(k);
    ring_reset_end();
    wait_ring(100);
    board.check_closed();

    // Overlapping resets
    cluster_reset_begin(1);
    #(10.0 + 0.1 * random_below(20));
    ring_reset_begin();
    #(cluster_reset_length(1));
    cluster_reset_end(1);
    cluster_reset_begin(6);
    #(ring_reset_length() - cluster_reset_length(1) + 1.0);
    ring_reset_end();
    #(cluster_reset_length(6));
    cluster_reset_end(6);
    wait_ring(100);
    board.check_closed();

    // Tables back
    clocks_locked();
    sweep_load(5);
    all_blocked = 1'b0;
    for (int k = 0; k < STOPS; k++) begin
      must[k] = '0;
      may[k]  = 5'b01000;
    end
    check_faults(must, may);
    wait_ring(20);
    for (int k = 0; k < STOPS; k++) begin
      fault_allowed[k] = '0;
      driver_pause[k]  = 1'b0;
    end
    wait_ring(200);

    // Cluster reset release swept across the cluster clock
    clocks_free(1.0, 0.001);
    for (int i = 0; i < 8; i++) begin
      int k;
      k = (i * 3) % STOPS;
      cluster_reset_begin(k);
      #(cluster_reset_length(k));
      @(posedge clu_clk[k]);
      #(cluster_period[k] * i / 8.0);
      for (int c = 0; c < C; c++)
        if (stream_on[k][c]) begin
          force_tdest[k] = c;
          force_count[k] = 1;
          break;
        end
      cluster_reset_end(k);
      wait_ring(120);
      if (force_count[k] != 0) fail($sformatf("cluster %0d: transfer after its reset not accepted", k));
      force_count[k] = 0;
    end

    finish_traffic();
    drain();
    board.check_closed();
    check_no_faults();
  endtask

  // ===============================================================
  // TDEST faults from a cluster clock faster than the ring clock
  // ===============================================================
  // Every TDEST value is blocked after a ring reset. Each cluster sends
  // two single-flit transfers on one value in consecutive cycles of its
  // clock, both dropped, and every stop must then show the TDEST fault.
  // The ring clock runs at 1.10 to 1.50 ns and the cluster clocks at 1.00
  // to 1.07 ns, so the two drops of a pair can fall within one ring cycle.
  // Cluster k starts its pair (k + 0.5) / 8 of a ring cycle after a ring
  // edge, so the pairs of a round cover the whole ring cycle. The last
  // round runs the ring clock at the run's own period.
  function automatic real ring_phase(real at);
    real offset;
    offset = at - ring_rise_ns;
    return offset - ring_period * $floor(offset / ring_period);
  endfunction

  task automatic start_pair(int k, int t);
    real target;
    real offset;
    target = (k + 0.5) * ring_period / STOPS;
    @(posedge clu_clk[k]);
    offset = target - ring_phase($realtime + cluster_period[k]);
    cluster_delay[k] = offset - ring_period * $floor(offset / ring_period);
    @(posedge clu_clk[k]);
    packet_remaining[k][t] = 0;
    packet_cut[k][t]       = 1'b0;
    stream_hold_last[k][t] = 1'b0;
    force_tdest[k] = t;
    force_count[k] = 2;
    pairs_started++;
  endtask

  for (genvar k = 0; k < STOPS; k++) begin : pair_start
    initial begin
      wait (clocks_running);
      forever begin
        wait (pair_request[k]);
        start_pair(k, pair_tdest[k]);
        pair_request[k] = 1'b0;
      end
    end
  end

  task automatic tdest_fault_pairs();
    real        base;
    real        periods [4];
    real        limit;
    bit         busy;
    logic [4:0] must [STOPS];
    logic [4:0] may  [STOPS];
    base    = ring_period;
    periods = '{1.10, 1.30, 1.50, base};
    for (int k = 0; k < STOPS; k++) begin
      host_write(k, ADDRESS_FAULT, 112'h1f, 1'b0);
      must[k] = 5'b01000;
      may[k]  = '0;
      fault_allowed[k] = 5'b01000;
    end
    fence();

    foreach (periods[round]) begin
      ring_period = periods[round];
      for (int k = 0; k < STOPS; k++) begin
        cluster_locked[k] = 1'b0;
        cluster_period[k] = 1.0 + 0.01 * ((k + 3 * round) % 8);
      end
      wait_ring(40);
      note($sformatf("TDEST fault pairs with the ring clock at %0.3f ns", ring_period));

      // Two transfers a cluster on a value that holds no open packet
      pairs_started = 0;
      for (int k = 0; k < STOPS; k++) begin
        pair_tdest[k]   = round % 2 == 0 ? 8 + k : 7;
        pair_request[k] = 1'b1;
      end
      limit = $realtime + 200.0 * ring_period;
      do begin
        wait_ring(1);
        busy = pairs_started < STOPS;
        for (int k = 0; k < STOPS; k++) if (force_count[k] != 0) busy = 1'b1;
      end while (busy && $realtime < limit);
      for (int k = 0; k < STOPS; k++) begin
        if (force_count[k] != 0)
          fail($sformatf("cluster %0d: transfer to a blocked TDEST not accepted", k));
        else if (force_gap[k] > 1.5 * cluster_period[k])
          fail($sformatf("cluster %0d: blocked transfers taken %0.3f ns apart, not in consecutive cycles", k, force_gap[k]));
        force_count[k] = 0;
      end

      // stop_fault 60 ring cycles later, then FAULT read and cleared on
      // locked clocks, which simulate faster
      wait_ring(60);
      for (int k = 0; k < STOPS; k++)
        if (stop_fault[k] !== 1'b1)
          fail($sformatf("stop %0d: stop_fault low after two TDEST faults, ring clock %0.3f ns, cluster clock %0.3f ns",
                         k, ring_period, cluster_period[k]));
      clocks_locked();
      check_faults(must, may);
    end
    ring_period = base;
    clocks_locked();
  endtask

  // ===============================================================
  // Run: clocks
  // ===============================================================
  task automatic run_clocks();
    logic [111:0] value;
    logic [4:0]   must [STOPS];
    logic [4:0]   may  [STOPS];
    watchdog_ns = 80000.0;
    load_case("full");
    power_on_reset();
    sweep_load(6);
    streams_follow_model();
    for (int k = 0; k < STOPS; k++) begin
      cluster_locked[k] = 1'b0;
      cluster_period[k] = (k % 2 == 0) ? 4.0 : 1.0;
    end
    for (int k = 0; k < STOPS; k++) max_packet[k] = 4;
    wait_ring(1200);

    // Cluster resets at the minimum length of each clock
    cluster_reset_pulse(0, cluster_reset_length(0));
    wait_ring(100);
    cluster_reset_pulse(1, cluster_reset_length(1));
    wait_ring(400);
    finish_traffic(6000);
    drain(6000);
    board.check_closed();
    check_no_faults();

    // Ring reset counted in the slow cluster clock
    for (int k = 0; k < STOPS; k++) begin
      driver_finish[k] = k < 2;
      fault_allowed[k] = '1;
    end
    wait_ring(300);
    ring_reset_begin();
    #(ring_reset_length());
    force_tdest[0] = 0;
    force_count[0] = 1;
    force_tdest[1] = 0;
    force_count[1] = 1;
    ring_reset_end();
    wait_ring(400);
    if (force_count[0] != 0 || force_count[1] != 0) fail("transfer after the ring reset not accepted");
    board.check_closed();
    host_read(0, ADDRESS_CONN, value);
    if (value !== 112'h40_0000) fail($sformatf("stop 0: CONN[0] reads %h after ring reset", value[23:0]));
    for (int k = 0; k < STOPS; k++) begin
      must[k] = '0;
      may[k]  = 5'b01000;
    end
    must[0][FAULT_TDEST] = 1'b1;
    must[1][FAULT_TDEST] = 1'b1;
    check_faults(must, may, 1'b0);
    tdest_fault_pairs();
  endtask

  // ===============================================================
  // Best-effort values blocked by their register
  // ===============================================================
  // Stop 0 sends to BE[1], enabled with a zero limit, and stop 3 to BE[7],
  // disabled with a limit of 2. Other registers of both stops are written
  // with their own values after the blocking writes and again during the
  // traffic. A flit queued for a disabled destination is also discarded
  // with the TDEST fault, so stop 3 holds its packet open across a FAULT
  // clear, and the rest of the packet must not set the fault again.
  localparam int ZERO_LIMIT_STOP        = 0;
  localparam int ZERO_LIMIT_DESTINATION = 1;
  localparam int DISABLED_STOP          = 3;
  localparam int DISABLED_DESTINATION   = 7;
  localparam int DISABLED_LIMIT         = 2;

  // Fields written back unchanged, always accepted
  task automatic rewrite_unchanged(int stop, logic [7:0] address);
    register_model value;
    if (address >= ADDRESS_BE) value = model.be[stop][address - ADDRESS_BE];
    else value = model.conn[stop][address - ADDRESS_CONN];
    host_write(stop, address, register_word(value));
  endtask

  task automatic wait_accepted(int k, int t, int count, string what);
    real limit;
    limit = $realtime + 400.0 * ring_period;
    while (accepted_count[k][t] < count && $realtime < limit) wait_ring(1);
    if (accepted_count[k][t] < count) fail($sformatf("stop %0d: %s on TDEST %0d not taken", k, what, t));
  endtask

  task automatic block_best_effort();
    register_model value;
    value = model.be[ZERO_LIMIT_STOP][ZERO_LIMIT_DESTINATION];
    value.enable = 1'b1;
    value.limit  = 4'd0;
    host_write(ZERO_LIMIT_STOP, ADDRESS_BE + 8'(ZERO_LIMIT_DESTINATION), register_word(value));
    value = model.be[DISABLED_STOP][DISABLED_DESTINATION];
    value.enable = 1'b0;
    value.limit  = 4'(DISABLED_LIMIT);
    host_write(DISABLED_STOP, ADDRESS_BE + 8'(DISABLED_DESTINATION), register_word(value));
    rewrite_unchanged(ZERO_LIMIT_STOP, ADDRESS_CONN);
    rewrite_unchanged(DISABLED_STOP, ADDRESS_CONN);
  endtask

  function automatic void blocked_best_effort_streams();
    int t;
    t = 8 + ZERO_LIMIT_DESTINATION;
    stream_on[ZERO_LIMIT_STOP][t]       = 1'b1;
    stream_drop[ZERO_LIMIT_STOP][t]     = 1'b1;
    stream_interval[ZERO_LIMIT_STOP][t] = 40.0;
    t = 8 + DISABLED_DESTINATION;
    stream_on[DISABLED_STOP][t]        = 1'b1;
    stream_drop[DISABLED_STOP][t]      = 1'b1;
    stream_hold_last[DISABLED_STOP][t] = 1'b1;
    stream_interval[DISABLED_STOP][t]  = 16.0;
  endfunction

  task automatic blocked_best_effort_traffic();
    int           t;
    int           taken;
    logic [111:0] value;
    t = 8 + DISABLED_DESTINATION;
    taken = accepted_count[DISABLED_STOP][t];

    // Zero limit
    rewrite_unchanged(ZERO_LIMIT_STOP, ADDRESS_BE + 8'(ZERO_LIMIT_DESTINATION + 1));
    check_register(ZERO_LIMIT_STOP, ADDRESS_BE + 8'(ZERO_LIMIT_DESTINATION), 1'b0, 1'b0);

    // Disabled with a limit, one fault per packet
    wait_accepted(DISABLED_STOP, t, taken + 2, "packet to a disabled destination");
    host_write(DISABLED_STOP, ADDRESS_FAULT, 112'(1) << FAULT_TDEST, 1'b0);
    rewrite_unchanged(DISABLED_STOP, ADDRESS_BE + 8'(DISABLED_DESTINATION - 1));
    check_register(DISABLED_STOP, ADDRESS_BE + 8'(DISABLED_DESTINATION), 1'b0, 1'b1);
    host_read(DISABLED_STOP, ADDRESS_FAULT, value);
    if (value[FAULT_TDEST] !== 1'b0)
      fail($sformatf("stop %0d: rest of a packet to BE[%0d], disabled with limit %0d, set the TDEST fault again",
                     DISABLED_STOP, DISABLED_DESTINATION, DISABLED_LIMIT));

    // Packet ended, and the next one flagged
    while (presenting[DISABLED_STOP] && present_tdest[DISABLED_STOP] == t) wait_ring(1);
    stream_hold_last[DISABLED_STOP][t] = 1'b0;
    packet_remaining[DISABLED_STOP][t] = 1;
    wait_accepted(DISABLED_STOP, t, accepted_count[DISABLED_STOP][t] + 2, "packet after the held one");
    wait_ring(20);
    if (stop_fault[ZERO_LIMIT_STOP] !== 1'b1)
      fail($sformatf("stop %0d: transfers to BE[%0d], enabled with a zero limit, set no TDEST fault",
                     ZERO_LIMIT_STOP, ZERO_LIMIT_DESTINATION));
  endtask

  // ===============================================================
  // Run: faults
  // ===============================================================
  task automatic run_faults();
    int           conflicts [STOPS];
    logic [111:0] value;
    logic [4:0]   must [STOPS];
    logic [4:0]   may  [STOPS];
    int           blocked_tdest;
    int           zero_limit;
    int           accepted_before [STOPS][STREAMS];
    int           sink;
    logic [111:0] saved_tables [4];
    register_model be_value;
    watchdog_ns = 80000.0;
    load_case("faults");
    power_on_reset();
    play_case();
    streams_from_model();
    for (int k = 0; k < STOPS; k++) begin
      max_packet[k] = 4;
      must[k] = '0;
      may[k]  = '0;
      conflicts[k] = 0;
    end

    // Owned slots that meet a passing guaranteed flit
    for (int k = 0; k < STOPS; k++) conflicts[k] = model.conflicts(k);
    for (int k = 0; k < STOPS; k++)
      if (conflicts[k] > 0) begin
        must[k][FAULT_SCHEDULE] = 1'b1;
        fault_allowed[k][FAULT_SCHEDULE] = 1'b1;
        note($sformatf("stop %0d: %0d owned slots meet passing flits", k, conflicts[k]));
      end
    wait_ring(300);

    // Identity of every stop
    for (int k = 0; k < STOPS; k++) begin
      host_read(k, ADDRESS_ID, value);
      if (value[2:0] !== 3'(k) || value[10:8] !== 3'(C) || value[111:11] !== '0 || value[7:3] !== '0)
        fail($sformatf("stop %0d: ID reads %h", k, value[15:0]));
    end

    // Best-effort destinations blocked, other registers written after them
    block_best_effort();

    // Best-effort destination enabled with a zero limit
    zero_limit = -1;
    for (int d = 0; d < STOPS; d++)
      if (d != 4 && model.be[4][d].limit == 0) zero_limit = d;
    if (zero_limit >= 0) begin
      be_value = model.be[4][zero_limit];
      be_value.enable = 1'b1;
      host_write(4, ADDRESS_BE + 8'(zero_limit), register_word(be_value));
    end
    fence();

    // TDEST faults in mid-traffic, the stream keeps moving
    for (int s = 0; s < STOPS; s++)
      for (int t = 0; t < STREAMS; t++) accepted_before[s][t] = accepted_count[s][t];
    blocked_tdest = C;
    must[1][FAULT_TDEST] = 1'b1;
    must[2][FAULT_TDEST] = 1'b1;
    if (zero_limit >= 0) must[4][FAULT_TDEST] = 1'b1;
    must[6][FAULT_TDEST] = 1'b1;
    must[ZERO_LIMIT_STOP][FAULT_TDEST] = 1'b1;
    must[DISABLED_STOP][FAULT_TDEST]   = 1'b1;
    for (int k = 0; k < STOPS; k++) fault_allowed[k] |= must[k];
    stream_on[1][blocked_tdest]   = 1'b1;
    stream_drop[1][blocked_tdest] = 1'b1;
    stream_interval[1][blocked_tdest] = 40.0;
    stream_on[2][8 + 2]   = 1'b1;
    stream_drop[2][8 + 2] = 1'b1;
    stream_interval[2][8 + 2] = 40.0;
    if (zero_limit >= 0) begin
      stream_on[4][8 + zero_limit]   = 1'b1;
      stream_drop[4][8 + zero_limit] = 1'b1;
      stream_interval[4][8 + zero_limit] = 40.0;
    end
    for (int c = 0; c < C; c++)
      if (!model.conn[6][c].enable) begin
        stream_on[6][c]   = 1'b1;
        stream_drop[6][c] = 1'b1;
        stream_interval[6][c] = 40.0;
        break;
      end
    blocked_best_effort_streams();
    fork
      wait_ring(500);
      blocked_best_effort_traffic();
    join
    for (int s = 0; s < STOPS; s++)
      for (int t = 0; t < STREAMS; t++) begin
        if (!stream_on[s][t]) continue;
        if (accepted_count[s][t] - accepted_before[s][t] < 3)
          fail($sformatf("stop %0d TDEST %0d: too few transfers beside TDEST faults", s, t));
      end
    for (int s = 0; s < STOPS; s++)
      for (int t = 0; t < STREAMS; t++)
        if (stream_drop[s][t]) stream_on[s][t] = 1'b0;

    // Configuration faults: unknown address, limit 9
    must[3][FAULT_CONFIG] = 1'b1;
    must[5][FAULT_CONFIG] = 1'b1;
    fault_allowed[3][FAULT_CONFIG] = 1'b1;
    fault_allowed[5][FAULT_CONFIG] = 1'b1;
    host_write(3, 8'h08, 112'h1);
    host_write(5, ADDRESS_BE + 8'd5, 112'h900, 1'b0);
    host_read(5, ADDRESS_BE + 8'd5, value);
    if (value[11:8] !== 4'd0) fail($sformatf("stop 5: BE[5] took limit %0d", value[11:8]));

    // Connection addresses from C on are not in the map
    must[7][FAULT_CONFIG] = 1'b1;
    fault_allowed[7][FAULT_CONFIG] = 1'b1;
    for (int c = C; c < 8; c++) begin
      host_read(7, ADDRESS_CONN + 8'(c), value);
      if (value !== '0) fail($sformatf("stop 7: CONN[%0d], not in the map, reads %h", c, value[23:0]));
      if (c == C) begin
        host_read(7, ADDRESS_FAULT, value);
        if (value[FAULT_CONFIG] !== 1'b1) fail($sformatf("stop 7: read of CONN[%0d] set no configuration fault", c));
      end
    end

    // A best-effort queue that cannot drain, since stop 7's ccw table
    // gives no reach. Its space bit must fall, so the cluster, which
    // keeps to the bits, is never stalled.
    for (int block = 0; block < 4; block++) begin
      saved_tables[block] = model.table_block(7, 1, block);
      host_write(7, ADDRESS_CCW_TABLE + 8'(block), '0);
    end
    host_write(7, ADDRESS_BE + 8'd6, register_word(register_model'{enable: 1'b1, direction: 1'b1, dest: 3'd0, limit: 4'd1}));
    fence();
    stream_on[7][8 + 6]   = 1'b1;
    stream_dest[7][8 + 6] = 6;
    wait_ring(300);
    if (accepted_count[7][8 + 6] == 0) fail("stop 7: no best-effort transfer taken");
    if (s_tspace[7][C] !== 1'b0)
      fail($sformatf("cluster 7: s_tspace[%0d] set after %0d best-effort transfers with no reach",
                     C, accepted_count[7][8 + 6]));
    note($sformatf("cluster 7: %0d best-effort transfers taken with no reach", accepted_count[7][8 + 6]));
    for (int block = 0; block < 4; block++) host_write(7, ADDRESS_CCW_TABLE + 8'(block), saved_tables[block]);
    fence();

    // One stopped destination does not block other queues
    sink = 0;
    for (int k = STOPS - 1; k >= 0; k--)
      for (int c = 0; c < C; c++)
        if (model.conn[k][c].enable) sink = int'(model.conn[k][c].dest);
    ready_percent[sink] = 0;
    wait_ring(500);
    ready_percent[sink] = 100;
    wait_ring(200);

    // Flags read back, cleared, and gone
    for (int k = 0; k < STOPS; k++)
      if (must[k] != '0 && stop_fault[k] !== 1'b1) fail($sformatf("stop %0d: stop_fault low with a fault set", k));
    check_faults(must, may);
    for (int k = 0; k < STOPS; k++) begin
      may[k]  = must[k] & 5'b00001;
      must[k] = '0;
      fault_allowed[k] = may[k];
    end
    wait_ring(8);
    for (int k = 0; k < STOPS; k++)
      if (conflicts[k] == 0 && stop_fault[k] !== 1'b0) fail($sformatf("stop %0d: stop_fault still high after clear", k));
    finish_traffic();
    drain();
    board.check_closed();
    check_faults(must, may, 1'b0);
  endtask

  // ===============================================================
  // Run processes
  // ===============================================================
  // Each run has a process of its own, which keeps every process short
  // enough to compile quickly.
  initial begin
    wait (run_selected);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "idle") begin
      run_idle();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "quarter") begin
      run_quarter();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "burst") begin
      run_burst();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "besteffort") begin
      run_besteffort();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "reconfig") begin
      run_reconfig();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "cluster_reset") begin
      run_cluster_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "clocks") begin
      run_clocks();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "faults") begin
      run_faults();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "sweep") begin
      run_sweep();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_selected);
    if (!(test_name inside {"workload", "idle", "quarter", "burst", "besteffort", "reconfig", "ring_reset", "cluster_reset", "resets", "clocks", "faults", "sweep"})) begin
      fail({"no run named ", test_name});
      run_done = 1'b1;
    end
  end

  // ===============================================================
  // Main
  // ===============================================================
  initial begin : main
    real period_ns;
    $timeformat(-9, 1, "", 10);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_stop)) trace_stop = -1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("cluster_period_ns=%f", power_cluster_period)) power_cluster_period = 0.0;
    ring_period = period_ns;
    watchdog_ns = 100000.0;
    init_bench();
    board.reset_rule = 1'b1;
    clocks_running = 1'b1;
    note($sformatf("run %s, seed %0d, ring period %0.3f ns", test_name, seed, ring_period));

    run_selected = 1'b1;
    wait (run_done);

    note($sformatf("%0d ring cycles, %0d flits delivered", ring_cycle, board.total_delivered()));
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", board.errors);
    $finish;
  end

endmodule
