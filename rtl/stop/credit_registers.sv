// ---------------------------------------------------------------
// credit_registers.sv  Connection and best-effort registers with credits
// ---------------------------------------------------------------
module credit_registers #(
  parameter int CONNECTIONS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [2:0]                   stop_id,

  input  logic [CONNECTIONS-1:0]       connection_write,
  input  logic [7:0]                   best_effort_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         write_refused,

  input  logic [CONNECTIONS-1:0]       connection_queue_empty,
  input  logic                         best_effort_queue_empty,
  input  logic [CONNECTIONS-1:0]       connection_source_open,
  input  logic [CONNECTIONS-1:0]       connection_close_pending,
  input  logic [7:0]                   best_effort_source_open,
  input  logic [7:0]                   best_effort_close_pending,

  input  logic [CONNECTIONS-1:0]       cw_returned,
  input  logic [CONNECTIONS-1:0]       ccw_returned,
  input  logic                         cw_be_removed,
  input  logic [2:0]                   cw_be_removed_stop,
  input  logic                         ccw_be_removed,
  input  logic [2:0]                   ccw_be_removed_stop,

  input  logic [CONNECTIONS-1:0]       connection_sent,
  input  logic [7:0]                   best_effort_sent,

  input  logic                         leaving_valid,
  input  logic                         leaving_best_effort,
  input  logic [2:0]                   leaving_source,
  input  logic                         leaving_direction,

  input  logic                         cw_be_inserted,
  input  logic                         ccw_be_inserted,
  output logic                         cw_be_pending,
  output logic [2:0]                   cw_be_target,
  output logic                         ccw_be_pending,
  output logic [2:0]                   ccw_be_target,

  output logic [CONNECTIONS-1:0]       connection_enable,
  output logic [CONNECTIONS-1:0]       connection_direction,
  output logic [CONNECTIONS-1:0][2:0]  connection_destination,
  output logic [CONNECTIONS-1:0]       connection_credit_one,
  output logic [CONNECTIONS-1:0]       connection_credit_two,
  output logic [7:0]                   best_effort_enable,
  output logic [7:0]                   best_effort_direction,
  output logic [7:0]                   best_effort_credit_one,
  output logic [7:0]                   best_effort_credit_two,

  output logic [CONNECTIONS-1:0][22:0] connection_readback,
  output logic [7:0][22:0]             best_effort_readback,
  output logic [CONNECTIONS+7:0]       cluster_view
);

  // ===============================================================
  // Write fields
  // ===============================================================

  logic       new_enable;
  logic       new_direction;
  logic [2:0] new_destination;
  logic [3:0] new_limit;
  logic       new_limit_legal;

  assign new_enable      = write_data[0];
  assign new_direction   = write_data[1];
  assign new_destination = write_data[4:2];
  assign new_limit       = write_data[11:8];
  assign new_limit_legal = new_limit <= 4'd8;

  logic config_clock;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      ((|connection_write) | (|best_effort_write) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  // ===============================================================
  // Checks
  // ===============================================================

  // A simulation may start from any state, so the credit checks below
  // begin with the first reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  // ===============================================================
  // Guaranteed connections
  // ===============================================================

  logic [CONNECTIONS-1:0][3:0] connection_limit;
  logic [CONNECTIONS-1:0][3:0] connection_credits;
  logic [CONNECTIONS-1:0]      connection_idle;
  logic [CONNECTIONS-1:0]      connection_rewrite;
  logic [CONNECTIONS-1:0]      connection_accepted;
  logic [CONNECTIONS-1:0]      connection_refused;

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_connection
    logic same_fields;
    logic accepted;
    logic credit_update;
    logic credit_clock;

    // write interlock
    assign same_fields = (new_direction == connection_direction[c])
                       & (new_destination == connection_destination[c])
                       & (new_limit == connection_limit[c]);

    assign connection_idle[c] = ~connection_enable[c]
                              & (connection_credits[c] == connection_limit[c])
                              & ~connection_close_pending[c]
                              & connection_queue_empty[c];

    assign connection_rewrite[c]  = connection_write[c] & ~same_fields & connection_idle[c] & new_limit_legal;
    assign accepted               = (connection_write[c] & same_fields) | connection_rewrite[c];
    assign connection_refused[c]  = connection_write[c] & ~accepted;
    assign connection_accepted[c] = accepted;

    always_ff @(posedge config_clock) begin
      if (!rst_n) begin
        connection_enable[c]      <= 1'b0;
        connection_direction[c]   <= 1'b0;
        connection_destination[c] <= 3'd0;
        connection_limit[c]       <= 4'd0;
      end
      else if (accepted) begin
        connection_enable[c]      <= new_enable;
        connection_direction[c]   <= new_direction;
        connection_destination[c] <= new_destination;
        connection_limit[c]       <= new_limit;
      end
    end

    // credit counter
    assign credit_update = cw_returned[c] | ccw_returned[c] | connection_sent[c] | connection_rewrite[c];

    clock_gate u_credit_gate (
      .clk         (clk),
      .enable      (credit_update | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (credit_clock)
    );

    always_ff @(posedge credit_clock) begin
      if (!rst_n)
        connection_credits[c] <= 4'd0;
      else if (connection_rewrite[c])
        connection_credits[c] <= new_limit;
      else
        connection_credits[c] <= connection_credits[c]
                               + {3'b000, cw_returned[c]}
                               + {3'b000, ccw_returned[c]}
                               - {3'b000, connection_sent[c]};
    end

    assign connection_credit_one[c] = connection_credits[c] != 4'd0;
    assign connection_credit_two[c] = connection_credits[c] >= 4'd2;

    assign connection_readback[c] = {connection_idle[c],
                                     connection_close_pending[c],
                                     connection_source_open[c],
                                     connection_credits[c],
                                     4'd0,
                                     connection_limit[c],
                                     3'd0,
                                     connection_destination[c],
                                     connection_direction[c],
                                     connection_enable[c]};

    always_ff @(posedge clk) begin
      if (rst_n && checking)
        assert (connection_credits[c] <= 4'd8);
    end
  end

  // ===============================================================
  // Best-effort destinations
  // ===============================================================

  logic [7:0][3:0] best_effort_limit;
  logic [7:0][3:0] best_effort_credits;
  logic [7:0]      best_effort_idle;
  logic [7:0]      best_effort_rewrite;
  logic [7:0]      best_effort_refused;
  logic [7:0]      best_effort_usable;

  for (genvar t = 0; t < 8; t++) begin : g_best_effort
    logic same_fields;
    logic accepted;
    logic cw_return;
    logic ccw_return;
    logic credit_update;
    logic credit_clock;

    // write interlock
    assign same_fields = (new_direction == best_effort_direction[t])
                       & (new_limit == best_effort_limit[t]);

    assign best_effort_idle[t] = ~best_effort_enable[t]
                               & (best_effort_credits[t] == best_effort_limit[t])
                               & ~best_effort_close_pending[t]
                               & best_effort_queue_empty;

    assign best_effort_rewrite[t] = best_effort_write[t] & ~same_fields & best_effort_idle[t] & new_limit_legal;
    assign accepted               = (best_effort_write[t] & same_fields) | best_effort_rewrite[t];
    assign best_effort_refused[t] = best_effort_write[t] & ~accepted;

    always_ff @(posedge config_clock) begin
      if (!rst_n) begin
        best_effort_enable[t]    <= 1'b0;
        best_effort_direction[t] <= 1'b0;
        best_effort_limit[t]     <= 4'd0;
      end
      else if (accepted) begin
        best_effort_enable[t]    <= new_enable;
        best_effort_direction[t] <= new_direction;
        best_effort_limit[t]     <= new_limit;
      end
    end

    // credit counter
    assign cw_return     = cw_be_removed & (cw_be_removed_stop == 3'(t));
    assign ccw_return    = ccw_be_removed & (ccw_be_removed_stop == 3'(t));
    assign credit_update = cw_return | ccw_return | best_effort_sent[t] | best_effort_rewrite[t];

    clock_gate u_credit_gate (
      .clk         (clk),
      .enable      (credit_update | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (credit_clock)
    );

    always_ff @(posedge credit_clock) begin
      if (!rst_n)
        best_effort_credits[t] <= 4'd0;
      else if (best_effort_rewrite[t])
        best_effort_credits[t] <= new_limit;
      else
        best_effort_credits[t] <= best_effort_credits[t]
                                + {3'b000, cw_return}
                                + {3'b000, ccw_return}
                                - {3'b000, best_effort_sent[t]};
    end

    assign best_effort_credit_one[t] = best_effort_credits[t] != 4'd0;
    assign best_effort_credit_two[t] = best_effort_credits[t] >= 4'd2;

    assign best_effort_readback[t] = {best_effort_idle[t],
                                      best_effort_close_pending[t],
                                      best_effort_source_open[t],
                                      best_effort_credits[t],
                                      4'd0,
                                      best_effort_limit[t],
                                      6'd0,
                                      best_effort_direction[t],
                                      best_effort_enable[t]};

    // cluster side view, taken from the values being written
    assign best_effort_usable[t] = (accepted ? (new_enable & (new_limit != 4'd0))
                                             : (best_effort_enable[t] & (best_effort_limit[t] != 4'd0)))
                                 & (stop_id != 3'(t));

    always_ff @(posedge clk) begin
      if (rst_n && checking)
        assert (best_effort_credits[t] <= 4'd8);
    end
  end

  assign write_refused = (|connection_refused) | (|best_effort_refused);

  // ===============================================================
  // Cluster side view
  // ===============================================================

  // Registered before it crosses, so the synchronizers see no glitch.
  logic [CONNECTIONS-1:0] connection_enable_next;

  assign connection_enable_next = (connection_accepted & {CONNECTIONS{new_enable}})
                                | (~connection_accepted & connection_enable);

  always_ff @(posedge config_clock) begin
    if (!rst_n)
      cluster_view <= '0;
    else
      cluster_view <= {best_effort_usable, connection_enable_next};
  end

  // ===============================================================
  // Best-effort lane pending credits
  // ===============================================================

  logic [1:0]      inserted;
  logic [1:0]      pending_any;
  logic [1:0][2:0] pending_target;

  assign inserted = {ccw_be_inserted, cw_be_inserted};

  for (genvar d = 0; d < 2; d++) begin : g_lane
    logic [7:0][3:0] pending;
    logic [2:0]      pointer;
    logic [7:0]      increment;
    logic [7:0]      decrement;
    logic [7:0]      waiting;
    logic            choice_any;
    logic [2:0]      choice_target;
    logic            changed;
    logic            lane_clock;
    logic            choice_clock;

    for (genvar t = 0; t < 8; t++) begin : g_target
      assign increment[t] = leaving_valid & leaving_best_effort
                          & (leaving_direction == 1'(d)) & (leaving_source == 3'(t));
      assign decrement[t] = inserted[d] & (pending_target[d] == 3'(t));
      assign waiting[t]   = pending[t] != 4'd0;
    end

    // round-robin from the pointer
    always_comb begin
      choice_any    = 1'b0;
      choice_target = 3'd0;
      for (int step = 0; step < 8; step++) begin
        if (!choice_any && waiting[3'(pointer + 3'(step))]) begin
          choice_any    = 1'b1;
          choice_target = 3'(pointer + 3'(step));
        end
      end
    end

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((|increment) | inserted[d] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      if (!rst_n) begin
        pending <= '0;
        pointer <= 3'd0;
      end
      else begin
        for (int t = 0; t < 8; t++)
          pending[t] <= pending[t] + {3'b000, increment[t]} - {3'b000, decrement[t]};
        if (inserted[d])
          pointer <= pending_target[d] + 3'd1;
      end
    end

    // The choice is registered a cycle after the counts change. A lane slot
    // of this stop comes once in eight cycles, so it is never stale there.
    always_ff @(posedge clk) begin
      if (!rst_n)
        changed <= 1'b1;
      else
        changed <= (|increment) | inserted[d];
    end

    clock_gate u_choice_gate (
      .clk         (clk),
      .enable      (changed | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (choice_clock)
    );

    always_ff @(posedge choice_clock) begin
      if (!rst_n) begin
        pending_any[d]    <= 1'b0;
        pending_target[d] <= 3'd0;
      end
      else begin
        pending_any[d]    <= choice_any;
        pending_target[d] <= choice_target;
      end
    end
  end

  assign cw_be_pending  = pending_any[0];
  assign cw_be_target   = pending_target[0];
  assign ccw_be_pending = pending_any[1];
  assign ccw_be_target  = pending_target[1];

endmodule
