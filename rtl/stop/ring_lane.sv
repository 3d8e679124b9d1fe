// ---------------------------------------------------------------
// ring_lane.sv  Ring lane with eject, inject and credit fields
// ---------------------------------------------------------------
module ring_lane #(
  parameter int CONNECTIONS = 5,
  parameter bit DIRECTION   = 1'b0    // 0 cw, 1 ccw
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [2:0]                    stop_id,
  input  logic [2:0]                    slot_index,

  input  logic                          in_valid,
  input  logic [143:0]                  in_flit,
  input  logic [8*CONNECTIONS-1:0]      in_credit,
  input  logic [6:0]                    in_be_credit,
  output logic                          out_valid,
  output logic [143:0]                  out_flit,
  output logic [8*CONNECTIONS-1:0]      out_credit,
  output logic [6:0]                    out_be_credit,

  output logic                          eject_valid,
  output logic [139:0]                  eject_data,
  output logic                          request_valid,
  output logic [127:0]                  request_payload,
  input  logic [143:0]                  answer_flit,

  input  logic [6:0]                    read_entry,
  input  logic                          read_current,
  input  logic                          slot_owned,
  output logic                          schedule_fault,

  input  logic [CONNECTIONS-1:0]        connection_enable,
  input  logic [CONNECTIONS-1:0]        connection_direction,
  input  logic [CONNECTIONS-1:0][2:0]   connection_destination,
  input  logic [CONNECTIONS-1:0]        connection_credit_one,
  input  logic [CONNECTIONS-1:0]        connection_credit_two,
  input  logic [CONNECTIONS-1:0]        connection_close_pending,
  input  logic [CONNECTIONS-1:0]        queue_head_valid,
  input  logic [CONNECTIONS-1:0]        queue_next_valid,
  input  logic [CONNECTIONS-1:0][131:0] queue_head_data,
  input  logic [CONNECTIONS-1:0][131:0] queue_next_data,

  input  logic [7:0]                    best_effort_enable,
  input  logic [7:0]                    best_effort_direction,
  input  logic [7:0]                    best_effort_credit_one,
  input  logic [7:0]                    best_effort_credit_two,
  input  logic [7:0]                    best_effort_close_pending,
  input  logic                          best_effort_head_valid,
  input  logic                          best_effort_next_valid,
  input  logic [134:0]                  best_effort_head_data,
  input  logic [134:0]                  best_effort_next_data,

  output logic [CONNECTIONS-1:0]        sent_connection,
  output logic [CONNECTIONS-1:0]        closed_connection,
  output logic                          sent_best_effort,
  output logic [7:0]                    closed_best_effort,
  output logic [2:0]                    sent_destination,
  output logic                          sent_last,

  output logic [CONNECTIONS-1:0]        returned,
  input  logic                          credit_return_valid,
  input  logic [2:0]                    credit_return_source,
  input  logic [2:0]                    credit_return_connection,
  input  logic                          credit_return_direction,

  output logic                          be_removed,
  output logic [2:0]                    be_removed_stop,
  input  logic                          be_pending,
  input  logic [2:0]                    be_target,
  output logic                          be_inserted
);

  localparam int CREDITS = 8 * CONNECTIONS;

  // Header bits of a flit: [143:142] type, [141:139] destination,
  // [138:136] source, [135:133] connection, [132] last, [131] abort,
  // [130:128] user.

  // ===============================================================
  // Input register
  // ===============================================================

  logic               slot_valid;
  logic [143:0]       slot_flit;
  logic [CREDITS-1:0] slot_credit;
  logic [6:0]         slot_be_credit;

  logic slot_flit_clock;
  logic slot_credit_clock;

  clock_gate u_slot_flit_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_flit_clock)
  );

  always_ff @(posedge slot_flit_clock) begin
    slot_flit <= in_flit;
  end

  clock_gate u_slot_credit_gate (
    .clk         (clk),
    .enable      ((|in_credit) | (|slot_credit) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_credit_clock)
  );

  always_ff @(posedge slot_credit_clock) begin
    if (!rst_n)
      slot_credit <= '0;
    else
      slot_credit <= in_credit;
  end

  // ===============================================================
  // Slot handling
  // ===============================================================

  logic [1:0] slot_type;
  logic       slot_for_stop;
  logic       request_write;
  logic       taken;
  logic       free;
  logic       pass;
  logic       answer;
  logic       inject;
  logic       staged_valid;
  logic       staged_revoked;

  assign slot_type     = slot_flit[143:142];
  assign slot_for_stop = slot_flit[141:139] == stop_id;

  // eject data and configuration requests
  assign eject_valid     = slot_valid & slot_for_stop & ~slot_type[1];
  assign eject_data      = {slot_flit[142], slot_flit[138:0]};
  assign request_valid   = (DIRECTION == 1'b0) & slot_valid & slot_for_stop & (slot_type == 2'b10);
  assign request_payload = slot_flit[127:0];
  assign request_write   = slot_flit[127];

  assign taken  = eject_valid | request_valid;
  assign free   = ~slot_valid | eject_valid | (request_valid & request_write);
  assign pass   = slot_valid & ~taken;
  assign answer = request_valid & ~request_write;
  assign inject = staged_valid & free & ~staged_revoked;

  assign schedule_fault = slot_owned & pass;

  // ===============================================================
  // Guaranteed credit bits
  // ===============================================================

  logic [CREDITS-1:0] credit_mine;
  logic [CREDITS-1:0] credit_set;
  logic [CREDITS-1:0] credit_next;

  always_comb begin
    credit_mine = '0;
    returned    = '0;
    for (int s = 0; s < 8; s++) begin
      if (stop_id == 3'(s)) begin
        credit_mine[CONNECTIONS * s +: CONNECTIONS] = '1;
        returned                                    = slot_credit[CONNECTIONS * s +: CONNECTIONS];
      end
    end
  end

  always_comb begin
    credit_set = '0;
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < CONNECTIONS; c++)
        credit_set[CONNECTIONS * s + c] = credit_return_valid
                                        & (credit_return_direction == DIRECTION)
                                        & (credit_return_source == 3'(s))
                                        & (credit_return_connection == 3'(c));
  end

  assign credit_next = (slot_credit & ~credit_mine) | credit_set;

  // ===============================================================
  // Best-effort credit lane
  // ===============================================================

  logic [2:0] lane_label;
  logic       lane_empty;
  logic [6:0] be_credit_next;

  assign be_removed      = slot_be_credit[6] & (slot_be_credit[5:3] == stop_id);
  assign be_removed_stop = slot_be_credit[2:0];

  // label of the slot in the input register
  if (DIRECTION == 1'b0) begin : g_cw_label
    assign lane_label = slot_index - 3'(3 * stop_id);
  end
  else begin : g_ccw_label
    assign lane_label = slot_index + 3'(3 * stop_id);
  end

  assign lane_empty  = ~slot_be_credit[6] | be_removed;
  assign be_inserted = (lane_label == stop_id) & lane_empty & be_pending;

  always_comb begin
    if (be_inserted)
      be_credit_next = {1'b1, be_target, stop_id};
    else if (be_removed)
      be_credit_next = 7'd0;
    else
      be_credit_next = slot_be_credit;
  end

  // ===============================================================
  // Inject candidate for the next slot
  // ===============================================================

  // The candidate is chosen twice, once as if the staged flit is injected
  // in this cycle and once as if not, and the late inject picks one. Only
  // this lane injects for a connection or destination of its direction, so
  // its own staged flit is all that the choice must allow for.
  logic       entry_own;
  logic [2:0] entry_connection;
  logic [2:0] entry_reach;

  assign {entry_own, entry_connection, entry_reach} = read_entry;

  // staged flit kind
  logic       staged_best_effort;
  logic       staged_closing;
  logic [2:0] staged_connection;
  logic [2:0] staged_destination;
  logic [143:0] staged_flit;

  assign staged_best_effort = staged_flit[142];
  assign staged_closing     = staged_flit[131];
  assign staged_connection  = staged_flit[135:133];
  assign staged_destination = staged_flit[141:139];

  // connection state, padded to eight
  logic [7:0]        lane_connection;
  logic [7:0]        credit_one;
  logic [7:0]        credit_two;
  logic [7:0]        close_pending;
  logic [7:0]        enabled;
  logic [7:0]        head_valid;
  logic [7:0]        next_valid;
  logic [7:0][2:0]   destination;
  logic [7:0][131:0] head_data;
  logic [7:0][131:0] next_data;

  always_comb begin
    lane_connection = '0;
    credit_one      = '0;
    credit_two      = '0;
    close_pending   = '0;
    enabled         = '0;
    head_valid      = '0;
    next_valid      = '0;
    destination     = '0;
    head_data       = '0;
    next_data       = '0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      lane_connection[c] = connection_direction[c] == DIRECTION;
      credit_one[c]      = connection_credit_one[c];
      credit_two[c]      = connection_credit_two[c];
      close_pending[c]   = connection_close_pending[c];
      enabled[c]         = connection_enable[c];
      head_valid[c]      = queue_head_valid[c];
      next_valid[c]      = queue_next_valid[c];
      destination[c]     = connection_destination[c];
      head_data[c]       = queue_head_data[c];
      next_data[c]       = queue_next_data[c];
    end
  end

  // A staged data flit whose connection or destination must close is
  // dropped with the rest of its queue, so no flit follows the close.
  assign staged_revoked = ~staged_closing
                        & (staged_best_effort ? best_effort_close_pending[staged_destination]
                                              : close_pending[staged_connection]);

  // owning connection
  logic         staged_owner;
  logic         owner_ready;
  logic [2:0]   owner_destination;
  logic [131:0] owner_head;
  logic [131:0] owner_next;

  assign staged_owner      = ~staged_best_effort & (staged_connection == entry_connection);
  assign owner_ready       = read_current & entry_own & lane_connection[entry_connection];
  assign owner_destination = destination[entry_connection];
  assign owner_head        = head_data[entry_connection];
  assign owner_next        = next_data[entry_connection];

  // best-effort destinations within reach
  logic [7:0] in_reach;

  for (genvar t = 0; t < 8; t++) begin : g_destination
    logic [2:0] hops;

    if (DIRECTION == 1'b0) begin : g_cw_hops
      assign hops = 3'(t) - stop_id;
    end
    else begin : g_ccw_hops
      assign hops = stop_id - 3'(t);
    end

    assign in_reach[t] = read_current
                       & (best_effort_direction[t] == DIRECTION)
                       & (hops != 3'd0)
                       & (hops <= entry_reach);
  end

  // both outcomes of this cycle's injection
  logic [1:0]         outcome_valid;
  logic [1:0][143:0]  outcome_flit;

  for (genvar g = 0; g < 2; g++) begin : g_outcome
    logic         owner_sent;
    logic         owner_closed;
    logic         owner_credit;
    logic         owner_closing;
    logic         owner_queue_valid;
    logic [131:0] owner_queue_data;
    logic         owner_data;
    logic         head_sent;
    logic         be_valid;
    logic [134:0] be_data;
    logic [2:0]   be_destination;
    logic [7:0]   be_sent;
    logic [7:0]   be_closed;
    logic [7:0]   be_credit;
    logic [7:0]   be_close_pending;
    logic [7:0]   closing_ready;
    logic [2:0]   closing_destination;
    logic         head_ready;

    // owning connection after this outcome
    assign owner_sent        = (g == 1) & staged_valid & staged_owner & ~staged_closing;
    assign owner_closed      = (g == 1) & staged_valid & staged_owner & staged_closing;
    assign owner_credit      = (owner_sent | owner_closed) ? credit_two[entry_connection]
                                                           : credit_one[entry_connection];
    assign owner_closing     = owner_ready & owner_credit & close_pending[entry_connection] & ~owner_closed;
    assign owner_queue_valid = owner_sent ? next_valid[entry_connection] : head_valid[entry_connection];
    assign owner_queue_data  = owner_sent ? owner_next : owner_head;
    assign owner_data        = owner_ready & owner_credit & ~(close_pending[entry_connection] & ~owner_closed)
                             & enabled[entry_connection] & owner_queue_valid;

    // best-effort queue head and destinations after this outcome
    assign head_sent      = (g == 1) & staged_valid & staged_best_effort & ~staged_closing;
    assign be_valid       = head_sent ? best_effort_next_valid : best_effort_head_valid;
    assign be_data        = head_sent ? best_effort_next_data : best_effort_head_data;
    assign be_destination = be_data[134:132];

    for (genvar t = 0; t < 8; t++) begin : g_be
      assign be_sent[t]          = (g == 1) & staged_valid & staged_best_effort & (staged_destination == 3'(t));
      assign be_closed[t]        = be_sent[t] & staged_closing;
      assign be_credit[t]        = be_sent[t] ? best_effort_credit_two[t] : best_effort_credit_one[t];
      assign be_close_pending[t] = best_effort_close_pending[t] & ~be_closed[t];
      assign closing_ready[t]    = in_reach[t] & be_credit[t] & be_close_pending[t];
    end

    assign head_ready = be_valid
                      & best_effort_enable[be_destination]
                      & in_reach[be_destination]
                      & be_credit[be_destination]
                      & ~be_close_pending[be_destination];

    always_comb begin
      closing_destination = 3'd0;
      for (int t = 7; t >= 0; t--)
        if (closing_ready[t])
          closing_destination = 3'(t);
    end

    // candidate flit, in order of priority
    assign outcome_valid[g] = owner_closing | owner_data | (|closing_ready) | head_ready;

    always_comb begin
      if (owner_closing)
        outcome_flit[g] = {2'b00, owner_destination, stop_id, entry_connection,
                           1'b1, 1'b1, 3'd0, 128'd0};
      else if (owner_data)
        outcome_flit[g] = {2'b00, owner_destination, stop_id, entry_connection,
                           owner_queue_data[131], 1'b0, owner_queue_data[130:0]};
      else if (|closing_ready)
        outcome_flit[g] = {2'b01, closing_destination, stop_id, 3'd0,
                           1'b1, 1'b1, 3'd0, 128'd0};
      else
        outcome_flit[g] = {2'b01, be_destination, stop_id, 3'd0,
                           be_data[131], 1'b0, be_data[130:0]};
    end
  end

  logic         candidate_valid;
  logic [143:0] candidate;

  assign candidate_valid = inject ? outcome_valid[1] : outcome_valid[0];
  assign candidate       = inject ? outcome_flit[1] : outcome_flit[0];

  // ===============================================================
  // Staging register
  // ===============================================================

  logic         staged_clock;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (candidate_valid),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_flit <= candidate;
  end

  // injection events
  assign sent_destination = staged_destination;
  assign sent_last        = staged_flit[132];

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_sent_connection
    assign sent_connection[c]   = inject & ~staged_best_effort & ~staged_closing & (staged_connection == 3'(c));
    assign closed_connection[c] = inject & ~staged_best_effort & staged_closing & (staged_connection == 3'(c));
  end

  for (genvar t = 0; t < 8; t++) begin : g_closed_destination
    assign closed_best_effort[t] = inject & staged_best_effort & staged_closing & (sent_destination == 3'(t));
  end

  assign sent_best_effort = inject & staged_best_effort & ~staged_closing;

  // ===============================================================
  // Output register
  // ===============================================================

  // The pass path ends in this select alone: pass, answer or staged flit.
  logic         out_valid_next;
  logic [143:0] out_flit_next;

  assign out_valid_next = pass | answer | inject;
  assign out_flit_next  = ({144{pass}} & slot_flit)
                        | ({144{answer}} & answer_flit)
                        | ({144{inject}} & staged_flit);

  logic out_flit_clock;
  logic out_credit_clock;

  clock_gate u_out_flit_gate (
    .clk         (clk),
    .enable      (out_valid_next),
    .test_enable (scan_en),
    .gated_clk   (out_flit_clock)
  );

  always_ff @(posedge out_flit_clock) begin
    out_flit <= out_flit_next;
  end

  clock_gate u_out_credit_gate (
    .clk         (clk),
    .enable      ((|credit_next) | (|out_credit) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_credit_clock)
  );

  always_ff @(posedge out_credit_clock) begin
    if (!rst_n)
      out_credit <= '0;
    else
      out_credit <= credit_next;
  end

  // ===============================================================
  // Valid bits and best-effort lane fields
  // ===============================================================

  logic control_clock;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (in_valid | slot_valid | out_valid_next | out_valid
                | candidate_valid | staged_valid
                | in_be_credit[6] | slot_be_credit[6] | be_credit_next[6] | out_be_credit[6]
                | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      slot_valid     <= 1'b0;
      slot_be_credit <= 7'd0;
      staged_valid   <= 1'b0;
      out_valid      <= 1'b0;
      out_be_credit  <= 7'd0;
    end
    else begin
      slot_valid     <= in_valid;
      slot_be_credit <= in_be_credit;
      staged_valid   <= candidate_valid;
      out_valid      <= out_valid_next;
      out_be_credit  <= be_credit_next;
    end
  end

  // ===============================================================
  // Checks
  // ===============================================================

  // A simulation may start from any state, so the checks begin with the
  // first reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(pass && answer));
      assert (!(inject && (pass || answer)));
    end
  end

endmodule
