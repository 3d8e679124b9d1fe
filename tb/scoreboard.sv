// ---------------------------------------------------------------
// scoreboard.sv  Flit records, packet rules and delivery counts
// ---------------------------------------------------------------
`timescale 1ns/1ps

package scoreboard_pkg;
  import bench_pkg::*;

  class scoreboard;

    // ===============================================================
    // State
    // ===============================================================
    sent_record sent    [STOPS][STREAMS][$];
    bit         rx_open [STOPS][STOPS][STREAMS];
    int         rx_last [STOPS][STOPS][STREAMS];
    int         rx_next [STOPS][STOPS][STREAMS];
    int         settled [STOPS][STREAMS];
    int         outstanding;
    int         errors;
    bit         tolerate_broken [STOPS];
    int         broken_seen;
    bit         reset_rule;
    bit         headless_allowed [STOPS][STOPS][STREAMS];

    int         delivered_guaranteed  [STOPS];
    int         delivered_best_effort [STOPS];
    int         delivered_closing     [STOPS];
    bit         counting;
    int         window_period;
    int         window_periods;
    int         window_count       [STOPS];
    int         window_best_effort [STOPS];
    int         first_period [STOPS][STREAMS];
    int         last_period  [STOPS][STREAMS];

    bit         loop_watch   [STOPS][STREAMS];
    real        loop_last_ns [STOPS][STREAMS];
    int         loop_max_cycles;
    int         loop_shortest;
    int         loop_longest;
    int         loop_samples;

    function new();
      clear();
    endfunction

    function void clear();
      outstanding     = 0;
      errors          = 0;
      counting        = 1'b0;
      window_period   = 0;
      window_periods  = 0;
      loop_max_cycles = 0;
      loop_shortest   = 0;
      loop_longest    = 0;
      loop_samples    = 0;
      broken_seen     = 0;
      for (int d = 0; d < STOPS; d++) begin
        tolerate_broken[d]       = 1'b0;
        delivered_guaranteed[d]  = 0;
        delivered_best_effort[d] = 0;
        delivered_closing[d]     = 0;
        window_count[d]          = 0;
        window_best_effort[d]    = 0;
        for (int t = 0; t < STREAMS; t++) begin
          sent[d][t].delete();
          first_period[d][t] = 0;
          last_period[d][t]  = 0;
          settled[d][t]      = 0;
          loop_watch[d][t]   = 1'b0;
          loop_last_ns[d][t] = 0.0;
        end
        for (int s = 0; s < STOPS; s++)
          for (int t = 0; t < STREAMS; t++) begin
            rx_open[d][s][t] = 1'b0;
            rx_last[d][s][t] = -1;
            rx_next[d][s][t] = 0;
            headless_allowed[d][s][t] = 1'b0;
          end
      end
    endfunction

    // ===============================================================
    // Messages
    // ===============================================================
    function void fail(string text);
      errors++;
      $display("ERROR %0t ns: %s", $realtime, text);
      if (errors >= 20) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    function void note(string text);
      $display("NOTE  %0t ns: %s", $realtime, text);
    endfunction

    // Packet rule at one destination, which a run may set to count only
    function void packet_fail(int d, string text);
      if (tolerate_broken[d]) begin
        broken_seen++;
        note({"broken packet tolerated, ", text});
      end else begin
        fail(text);
      end
    endfunction

    // ===============================================================
    // Sent side
    // ===============================================================
    function int next_index(int source, int t);
      return sent[source][t].size();
    endfunction

    function void add(int source, int t, sent_record record);
      sent[source][t].push_back(record);
      if (!record.drop && !record.may_lose) outstanding++;
    endfunction

    function bit settled_record(int source, int t, int i);
      sent_record record;
      record = sent[source][t][i];
      return record.delivered || record.drop || record.lost || record.may_lose;
    endfunction

    // Accepted records that an event may still lose (dest < 0: all)
    function void mark_lossy(int source, int t, int dest);
      for (int i = settled[source][t]; i < sent[source][t].size(); i++) begin
        if (sent[source][t][i].delivered || sent[source][t][i].drop || sent[source][t][i].lost) continue;
        if (dest >= 0 && sent[source][t][i].dest != dest) continue;
        if (!sent[source][t][i].may_lose) begin
          sent[source][t][i].may_lose = 1'b1;
          outstanding--;
        end
      end
      while (settled[source][t] < sent[source][t].size() && settled_record(source, t, settled[source][t]))
        settled[source][t]++;
    endfunction

    // An accepted record that must now never arrive
    function void mark_dropped(int source, int t, int index);
      if (!sent[source][t][index].drop && !sent[source][t][index].may_lose && !sent[source][t][index].delivered)
        outstanding--;
      sent[source][t][index].drop = 1'b1;
      while (settled[source][t] < sent[source][t].size() && settled_record(source, t, settled[source][t]))
        settled[source][t]++;
    endfunction

    function void mark_all_lossy();
      for (int s = 0; s < STOPS; s++)
        for (int t = 0; t < STREAMS; t++) mark_lossy(s, t, -1);
    endfunction

    function void mark_dest_lossy(int dest);
      for (int s = 0; s < STOPS; s++)
        for (int t = 0; t < STREAMS; t++) mark_lossy(s, t, dest);
    endfunction

    // ===============================================================
    // Receive side
    // ===============================================================
    // A cluster reset drops the rest of every packet that had begun at
    // the cluster, so with reset_rule no part of one may arrive headless
    // after the reset.
    function void reset_receiver(int d, bit long_reset = 1'b0);
      for (int s = 0; s < STOPS; s++)
        for (int t = 0; t < STREAMS; t++) begin
          headless_allowed[d][s][t] = !reset_rule && (!long_reset || t >= CONNECTIONS);
          rx_open[d][s][t] = 1'b0;
        end
    endfunction

    function bit is_open(int d, int s, int t);
      return rx_open[d][s][t];
    endfunction

    // Flits never delivered from the packets that a stream began after a
    // cycle, its first such packet aside
    function int missing_after(int s, int t, longint cycle);
      int count;
      bit begun;
      bit counted;
      count   = 0;
      begun   = 1'b0;
      counted = 1'b0;
      foreach (sent[s][t][i]) begin
        if (sent[s][t][i].head) begin
          counted = begun;
          if (sent[s][t][i].accepted >= cycle) begun = 1'b1;
        end
        if (counted && !sent[s][t][i].delivered && !sent[s][t][i].drop) count++;
      end
      return count;
    endfunction

    // Flits accepted from a cycle on that must arrive and did not
    function int missing_since(int s, int t, longint cycle);
      int count;
      count = 0;
      foreach (sent[s][t][i])
        if (sent[s][t][i].accepted >= cycle && !sent[s][t][i].delivered && !sent[s][t][i].drop
            && !sent[s][t][i].may_lose) count++;
      return count;
    endfunction

    // Every record of a stream delivered, dropped or lost
    function bit stream_settled(int s, int t);
      for (int i = settled[s][t]; i < sent[s][t].size(); i++)
        if (!settled_record(s, t, i)) return 1'b0;
      return 1'b1;
    endfunction

    // One output transfer at cluster d. old_limit is the ring cycle
    // after which no flit accepted before reset_cycle may be presented.
    function void deliver(int d, logic [127:0] data, logic last, logic [2:0] tid, logic [3:0] tdest,
                          logic [3:0] user, longint reset_cycle, longint present_start, longint old_limit,
                          real ring_period);
      int         s;
      int         t;
      int         index;
      sent_record record;
      s = int'(tid);

      if (tdest === 4'b1000) t = 8 + d;
      else if (tdest[3] === 1'b0 && int'(tdest) < CONNECTIONS) t = int'(tdest);
      else begin
        fail($sformatf("cluster %0d: output TDEST %h is no class", d, tdest));
        return;
      end

      // Closing flit
      if (user[3] === 1'b1) begin
        if (last !== 1'b1 || data !== '0 || user[2:0] !== 3'd0)
          fail($sformatf("cluster %0d: closing flit from stop %0d without TLAST or with payload", d, s));
        if (!rx_open[d][s][t] && headless_allowed[d][s][t]) begin
          broken_seen++;
          note($sformatf("cluster %0d: closing flit from stop %0d TDEST %0d for a packet cut by the cluster reset",
                         d, s, t));
        end else if (!rx_open[d][s][t]) begin
          packet_fail(d, $sformatf("cluster %0d: closing flit from stop %0d TDEST %0d with no packet open", d, s, t));
        end
        headless_allowed[d][s][t] = 1'b0;
        rx_open[d][s][t] = 1'b0;
        delivered_closing[d]++;
        return;
      end

      // Record named by the payload
      if (payload_key(data) >> 27 != 0) begin
        fail($sformatf("cluster %0d: flit from stop %0d class %0d carries no payload key", d, s, t));
        return;
      end
      if (payload_source(data) != s || payload_tdest(data) != t) begin
        fail($sformatf("cluster %0d: flit with TID %0d class %0d carries payload of stop %0d TDEST %0d",
                       d, s, t, payload_source(data), payload_tdest(data)));
        return;
      end
      index = payload_index(data);
      if (index >= sent[s][t].size()) begin
        fail($sformatf("cluster %0d: flit from stop %0d TDEST %0d index %0d was never sent", d, s, t, index));
        return;
      end
      record = sent[s][t][index];

      if (record.data !== data || record.last !== last || record.user !== user[2:0])
        fail($sformatf("cluster %0d: flit from stop %0d TDEST %0d index %0d differs (last %b/%b user %0d/%0d)",
                       d, s, t, index, last, record.last, user[2:0], record.user));
      if (record.dest != d)
        fail($sformatf("cluster %0d: flit from stop %0d TDEST %0d index %0d belongs at stop %0d",
                       d, s, t, index, record.dest));
      if (record.drop)
        fail($sformatf("cluster %0d: flit from stop %0d TDEST %0d index %0d should have been dropped", d, s, t, index));
      if (record.delivered)
        fail($sformatf("cluster %0d: flit from stop %0d TDEST %0d index %0d delivered twice", d, s, t, index));
      if (index < rx_next[d][s][t])
        fail($sformatf("cluster %0d: flit from stop %0d TDEST %0d index %0d out of order", d, s, t, index));
      if (reset_cycle >= 0 && record.accepted < reset_cycle && present_start > old_limit)
        fail($sformatf("cluster %0d: flit from stop %0d TDEST %0d index %0d from before the ring reset", d, s, t, index));

      // Records passed over
      for (int i = rx_next[d][s][t]; i < index; i++) begin
        if (sent[s][t][i].dest != d || sent[s][t][i].drop || sent[s][t][i].delivered || sent[s][t][i].lost) continue;
        if (!sent[s][t][i].may_lose)
          fail($sformatf("cluster %0d: flit from stop %0d TDEST %0d index %0d lost", d, s, t, i));
        sent[s][t][i].lost = 1'b1;
      end

      // Packet rule
      if (rx_open[d][s][t]) begin
        if (record.head || index != rx_last[d][s][t] + 1)
          packet_fail(d, $sformatf("cluster %0d: packet from stop %0d TDEST %0d merged or broken at index %0d", d, s, t, index));
      end else if (!record.head && headless_allowed[d][s][t]) begin
        broken_seen++;
        note($sformatf("cluster %0d: rest of a packet from stop %0d TDEST %0d cut by the cluster reset, index %0d",
                       d, s, t, index));
      end else if (!record.head) begin
        packet_fail(d, $sformatf("cluster %0d: headless packet from stop %0d TDEST %0d at index %0d", d, s, t, index));
      end
      if (record.head || record.last) headless_allowed[d][s][t] = 1'b0;
      rx_open[d][s][t] = !record.last;
      rx_last[d][s][t] = index;
      if (index + 1 > rx_next[d][s][t]) rx_next[d][s][t] = index + 1;

      if (!record.drop && !record.may_lose && !record.delivered) outstanding--;
      sent[s][t][index].delivered = 1'b1;

      // Counts and credit-loop intervals
      if (t < CONNECTIONS) begin
        delivered_guaranteed[d]++;
        if (counting) window_count[d]++;
      end else begin
        delivered_best_effort[d]++;
        if (counting) window_best_effort[d]++;
      end
      if (counting && window_period == 0) first_period[s][t]++;
      if (counting && window_period == window_periods - 1) last_period[s][t]++;
      if (loop_watch[s][t]) begin
        if (loop_last_ns[s][t] > 0.0) begin
          int cycles;
          int exact;
          cycles = int'(($realtime - loop_last_ns[s][t]) / ring_period + 0.5);
          loop_samples++;
          if (cycles > loop_max_cycles) loop_max_cycles = cycles;
          exact = int'(($realtime - loop_last_ns[s][t]) / ring_period);
          if (loop_samples == 1 || exact < loop_shortest) loop_shortest = exact;
          if (loop_samples == 1 || exact > loop_longest) loop_longest = exact;
        end
        loop_last_ns[s][t] = $realtime;
      end
    endfunction

    // ===============================================================
    // End of run
    // ===============================================================
    function void check_closed();
      for (int d = 0; d < STOPS; d++)
        for (int s = 0; s < STOPS; s++)
          for (int t = 0; t < STREAMS; t++)
            if (rx_open[d][s][t])
              fail($sformatf("cluster %0d: packet from stop %0d TDEST %0d left open", d, s, t));
    endfunction

    function void report_missing(int limit);
      int shown;
      shown = 0;
      for (int s = 0; s < STOPS; s++)
        for (int t = 0; t < STREAMS; t++)
          for (int i = settled[s][t]; i < sent[s][t].size() && shown < limit; i++)
            if (!settled_record(s, t, i)) begin
              note($sformatf("missing: stop %0d TDEST %0d index %0d to stop %0d, accepted in cycle %0d",
                             s, t, i, sent[s][t][i].dest, sent[s][t][i].accepted));
              shown++;
            end
    endfunction

    function int total_delivered();
      int total;
      total = 0;
      for (int d = 0; d < STOPS; d++) total += delivered_guaranteed[d] + delivered_best_effort[d];
      return total;
    endfunction

  endclass

endpackage
