// ---------------------------------------------------------------
// ring_stop.sv  Ring stop tile of one cluster
// ---------------------------------------------------------------
module ring_stop #(
  localparam int CONNECTIONS = ring_config::CONNECTIONS
) (
  input  logic                     ring_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                     ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                     slot_sync,
  input  logic [2:0]               stop_id,
  output logic                     stop_fault,

  input  logic                     cw_in_valid,
  input  logic [143:0]             cw_in_flit,
  input  logic [8*CONNECTIONS-1:0] cw_in_credit,
  input  logic [6:0]               cw_in_be_credit,
  output logic                     cw_out_valid,
  output logic [143:0]             cw_out_flit,
  output logic [8*CONNECTIONS-1:0] cw_out_credit,
  output logic [6:0]               cw_out_be_credit,

  input  logic                     ccw_in_valid,
  input  logic [143:0]             ccw_in_flit,
  input  logic [8*CONNECTIONS-1:0] ccw_in_credit,
  input  logic [6:0]               ccw_in_be_credit,
  output logic                     ccw_out_valid,
  output logic [143:0]             ccw_out_flit,
  output logic [8*CONNECTIONS-1:0] ccw_out_credit,
  output logic [6:0]               ccw_out_be_credit,

  input  logic                     clu_clk,
  input  logic                     clu_rst_n,
  input  logic                     clu_s_tvalid,
  output logic                     clu_s_tready,
  input  logic [127:0]             clu_s_tdata,
  input  logic                     clu_s_tlast,
  input  logic [3:0]               clu_s_tdest,
  input  logic [2:0]               clu_s_tuser,
  output logic [CONNECTIONS:0]     clu_s_tspace,
  output logic                     clu_m_tvalid,
  input  logic                     clu_m_tready,
  output logic [127:0]             clu_m_tdata,
  output logic                     clu_m_tlast,
  output logic [2:0]               clu_m_tid,
  output logic [3:0]               clu_m_tdest,
  output logic [3:0]               clu_m_tuser,

  input  logic                     scan_clk,
  input  logic                     scan_en,
  input  logic                     test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]              scan_out
);

  localparam int C = CONNECTIONS;

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // ===============================================================
  // Clocks and resets
  // ===============================================================

  (* dont_touch *) logic cluster_clock;

  clock_mux u_cluster_clock_mux (
    .clk0    (clu_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cluster_clock)
  );

  // The cluster port registers take a mux and a tree of their own. Their
  // budgets count from the clu_clk pin, so a short branch keeps the input
  // hold padding and the clock-to-output within the port budgets.
  (* dont_touch *) logic port_clock;

  clock_mux u_port_clock_mux (
    .clk0    (clu_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (port_clock)
  );

  // One register on each, as the top's equal-depth fan-out counts it.
  logic ring_reset_n;
  logic slot_sync_registered;

  always_ff @(posedge ring_clk) begin
    ring_reset_n         <= ring_rst_n;
    slot_sync_registered <= slot_sync;
  end

  logic cluster_reset_n;
  logic cluster_reset_ring_n;
  logic ring_reset_cluster_n;

  reset_sync u_cluster_reset_sync (
    .clk         (cluster_clock),
    .rst_n_async (clu_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cluster_reset_n)
  );

  reset_sync u_cluster_reset_ring_sync (
    .clk         (ring_clk),
    .rst_n_async (clu_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cluster_reset_ring_n)
  );

  reset_sync u_ring_reset_cluster_sync (
    .clk         (cluster_clock),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_reset_cluster_n)
  );

  // queue sides reset from both domains
  logic ring_side_reset_n;
  logic cluster_side_reset_n;
  logic cluster_in_reset;

  assign ring_side_reset_n    = ring_reset_n & cluster_reset_ring_n;
  assign cluster_side_reset_n = cluster_reset_n & ring_reset_cluster_n;
  assign cluster_in_reset     = ~cluster_reset_ring_n;

  // ===============================================================
  // Shared signals
  // ===============================================================

  // slot index and tables
  logic [5:0]   slot_index;
  logic [5:0]   ahead_index;
  logic         read_current;
  logic         read_enable;
  logic         sync_error;
  logic [6:0]   cw_read_entry;
  logic [6:0]   ccw_read_entry;
  logic         cw_slot_owned;
  logic         ccw_slot_owned;

  // configuration
  logic         request_valid;
  logic [127:0] request_payload;
  logic [143:0] answer_flit;
  logic [3:0]   cw_table_write;
  logic [3:0]   ccw_table_write;
  logic [1:0]   table_readback_block;
  logic [111:0] cw_table_readback;
  logic [111:0] ccw_table_readback;
  logic [111:0] write_data;
  logic [C-1:0] connection_write;
  logic [7:0]   best_effort_write;
  logic         write_refused;
  logic [4:0]   fault_clear;
  logic [4:0]   flags;
  logic         config_fault;

  // connection and best-effort registers
  logic [C-1:0]        connection_enable;
  logic [C-1:0]        connection_direction;
  logic [C-1:0][2:0]   connection_destination;
  logic [C-1:0]        connection_credit_one;
  logic [C-1:0]        connection_credit_two;
  logic [C-1:0][22:0]  connection_readback;
  logic [7:0]          best_effort_enable;
  logic [7:0]          best_effort_direction;
  logic [7:0]          best_effort_credit_one;
  logic [7:0]          best_effort_credit_two;
  logic [7:0][22:0]    best_effort_readback;
  logic [C+7:0]        cluster_view;

  // packet state
  logic [C-1:0] connection_source_open;
  logic [C-1:0] connection_close_pending;
  logic [7:0]   best_effort_source_open;
  logic [7:0]   best_effort_close_pending;

  // queues
  logic [C-1:0]        queue_empty;
  logic [C-1:0]        queue_head_valid;
  logic [C-1:0]        queue_next_valid;
  logic [C-1:0][131:0] queue_head_data;
  logic [C-1:0][131:0] queue_next_data;
  logic [C-1:0]        queue_pop;
  logic                best_effort_empty;
  logic                best_effort_head_valid;
  logic                best_effort_next_valid;
  logic [134:0]        best_effort_head_data;
  logic [134:0]        best_effort_next_data;
  logic                best_effort_pop;
  logic                best_effort_discard;

  // cluster input to queues
  logic [C:0]          input_queue_full;
  logic [C:0][2:0]     input_queue_count;
  logic [C:0]          input_queue_write;
  logic [131:0]        input_queue_data;
  logic [2:0]          input_queue_destination;
  logic                tdest_toggle;
  logic                tdest_acknowledge;

  // ejection
  logic         cw_eject_valid;
  logic [139:0] cw_eject_data;
  logic         ccw_eject_valid;
  logic [139:0] ccw_eject_data;
  logic         cw_dropped;
  logic         ccw_dropped;
  logic [2:0]   read_source;
  logic         read_best_effort;
  logic [2:0]   read_connection;
  logic         read_last;
  logic         read_direction;
  logic         read_taken;
  logic         key_drop;
  logic         key_open;
  logic         output_full;
  logic         output_write;
  logic [139:0] output_data;
  logic         output_valid;
  logic [139:0] output_head;
  logic         output_pop;

  // credit return
  logic         return_valid;
  logic [2:0]   return_source;
  logic [2:0]   return_connection;
  logic         return_direction;

  // lane events
  logic [C-1:0] cw_sent_connection;
  logic [C-1:0] ccw_sent_connection;
  logic [C-1:0] cw_closed_connection;
  logic [C-1:0] ccw_closed_connection;
  logic         cw_sent_best_effort;
  logic         ccw_sent_best_effort;
  logic [7:0]   cw_closed_best_effort;
  logic [7:0]   ccw_closed_best_effort;
  logic [2:0]   cw_sent_destination;
  logic [2:0]   ccw_sent_destination;
  logic         cw_sent_last;
  logic         ccw_sent_last;
  logic         cw_schedule_fault;
  logic         ccw_schedule_fault;
  logic [C-1:0] cw_returned;
  logic [C-1:0] ccw_returned;
  logic         cw_be_removed;
  logic [2:0]   cw_be_removed_stop;
  logic         ccw_be_removed;
  logic [2:0]   ccw_be_removed_stop;
  logic         cw_be_pending;
  logic [2:0]   cw_be_target;
  logic         ccw_be_pending;
  logic [2:0]   ccw_be_target;
  logic         cw_be_inserted;
  logic         ccw_be_inserted;

  // ===============================================================
  // Ring lanes
  // ===============================================================

  ring_lane #(
    .CONNECTIONS (C),
    .DIRECTION   (1'b0)
  ) u_cw_lane (
    .clk                          (ring_clk),
    .rst_n                        (ring_reset_n),
    .scan_en                      (scan_en),
    .stop_id                      (stop_id),
    .slot_index                   (slot_index[2:0]),
    .in_valid                     (cw_in_valid),
    .in_flit                      (cw_in_flit),
    .in_credit                    (cw_in_credit),
    .in_be_credit                 (cw_in_be_credit),
    .out_valid                    (cw_out_valid),
    .out_flit                     (cw_out_flit),
    .out_credit                   (cw_out_credit),
    .out_be_credit                (cw_out_be_credit),
    .eject_valid                  (cw_eject_valid),
    .eject_data                   (cw_eject_data),
    .request_valid                (request_valid),
    .request_payload              (request_payload),
    .answer_flit                  (answer_flit),
    .read_entry                   (cw_read_entry),
    .read_current                 (read_current),
    .slot_owned                   (cw_slot_owned),
    .schedule_fault               (cw_schedule_fault),
    .connection_enable            (connection_enable),
    .connection_direction         (connection_direction),
    .connection_destination       (connection_destination),
    .connection_credit_one        (connection_credit_one),
    .connection_credit_two        (connection_credit_two),
    .connection_close_pending     (connection_close_pending),
    .queue_head_valid             (queue_head_valid),
    .queue_next_valid             (queue_next_valid),
    .queue_head_data              (queue_head_data),
    .queue_next_data              (queue_next_data),
    .best_effort_enable           (best_effort_enable),
    .best_effort_direction        (best_effort_direction),
    .best_effort_credit_one       (best_effort_credit_one),
    .best_effort_credit_two       (best_effort_credit_two),
    .best_effort_close_pending    (best_effort_close_pending),
    .best_effort_head_valid       (best_effort_head_valid),
    .best_effort_next_valid       (best_effort_next_valid),
    .best_effort_head_data        (best_effort_head_data),
    .best_effort_next_data        (best_effort_next_data),
    .sent_connection              (cw_sent_connection),
    .closed_connection            (cw_closed_connection),
    .sent_best_effort             (cw_sent_best_effort),
    .closed_best_effort           (cw_closed_best_effort),
    .sent_destination             (cw_sent_destination),
    .sent_last                    (cw_sent_last),
    .returned                     (cw_returned),
    .credit_return_valid          (return_valid),
    .credit_return_source         (return_source),
    .credit_return_connection     (return_connection),
    .credit_return_direction      (return_direction),
    .be_removed                   (cw_be_removed),
    .be_removed_stop              (cw_be_removed_stop),
    .be_pending                   (cw_be_pending),
    .be_target                    (cw_be_target),
    .be_inserted                  (cw_be_inserted)
  );

  // Configuration requests come on cw only, so this lane has no answer.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         ccw_request_valid;
  logic [127:0] ccw_request_payload;
  /* verilator lint_on UNUSEDSIGNAL */

  ring_lane #(
    .CONNECTIONS (C),
    .DIRECTION   (1'b1)
  ) u_ccw_lane (
    .clk                          (ring_clk),
    .rst_n                        (ring_reset_n),
    .scan_en                      (scan_en),
    .stop_id                      (stop_id),
    .slot_index                   (slot_index[2:0]),
    .in_valid                     (ccw_in_valid),
    .in_flit                      (ccw_in_flit),
    .in_credit                    (ccw_in_credit),
    .in_be_credit                 (ccw_in_be_credit),
    .out_valid                    (ccw_out_valid),
    .out_flit                     (ccw_out_flit),
    .out_credit                   (ccw_out_credit),
    .out_be_credit                (ccw_out_be_credit),
    .eject_valid                  (ccw_eject_valid),
    .eject_data                   (ccw_eject_data),
    .request_valid                (ccw_request_valid),
    .request_payload              (ccw_request_payload),
    .answer_flit                  (144'd0),
    .read_entry                   (ccw_read_entry),
    .read_current                 (read_current),
    .slot_owned                   (ccw_slot_owned),
    .schedule_fault               (ccw_schedule_fault),
    .connection_enable            (connection_enable),
    .connection_direction         (connection_direction),
    .connection_destination       (connection_destination),
    .connection_credit_one        (connection_credit_one),
    .connection_credit_two        (connection_credit_two),
    .connection_close_pending     (connection_close_pending),
    .queue_head_valid             (queue_head_valid),
    .queue_next_valid             (queue_next_valid),
    .queue_head_data              (queue_head_data),
    .queue_next_data              (queue_next_data),
    .best_effort_enable           (best_effort_enable),
    .best_effort_direction        (best_effort_direction),
    .best_effort_credit_one       (best_effort_credit_one),
    .best_effort_credit_two       (best_effort_credit_two),
    .best_effort_close_pending    (best_effort_close_pending),
    .best_effort_head_valid       (best_effort_head_valid),
    .best_effort_next_valid       (best_effort_next_valid),
    .best_effort_head_data        (best_effort_head_data),
    .best_effort_next_data        (best_effort_next_data),
    .sent_connection              (ccw_sent_connection),
    .closed_connection            (ccw_closed_connection),
    .sent_best_effort             (ccw_sent_best_effort),
    .closed_best_effort           (ccw_closed_best_effort),
    .sent_destination             (ccw_sent_destination),
    .sent_last                    (ccw_sent_last),
    .returned                     (ccw_returned),
    .credit_return_valid          (return_valid),
    .credit_return_source         (return_source),
    .credit_return_connection     (return_connection),
    .credit_return_direction      (return_direction),
    .be_removed                   (ccw_be_removed),
    .be_removed_stop              (ccw_be_removed_stop),
    .be_pending                   (ccw_be_pending),
    .be_target                    (ccw_be_target),
    .be_inserted                  (ccw_be_inserted)
  );

  // ===============================================================
  // Slot counter and tables
  // ===============================================================

  // The table read is held while there is nothing to inject.
  assign read_enable = (|(~queue_empty)) | ~best_effort_empty
                     | (|connection_close_pending) | (|best_effort_close_pending);

  slot_counter u_slot_counter (
    .clk          (ring_clk),
    .rst_n        (ring_reset_n),
    .scan_en      (scan_en),
    .slot_sync    (slot_sync_registered),
    .read_enable  (read_enable),
    .slot_index   (slot_index),
    .ahead_index  (ahead_index),
    .read_current (read_current),
    .sync_error   (sync_error)
  );

  slot_table u_cw_table (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (scan_en),
    .write_block    (cw_table_write),
    .write_data     (write_data),
    .readback_block (table_readback_block),
    .readback_data  (cw_table_readback),
    .read_enable    (read_enable),
    .ahead_index    (ahead_index),
    .read_entry     (cw_read_entry),
    .slot_index     (slot_index),
    .slot_owned     (cw_slot_owned)
  );

  slot_table u_ccw_table (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (scan_en),
    .write_block    (ccw_table_write),
    .write_data     (write_data),
    .readback_block (table_readback_block),
    .readback_data  (ccw_table_readback),
    .read_enable    (read_enable),
    .ahead_index    (ahead_index),
    .read_entry     (ccw_read_entry),
    .slot_index     (slot_index),
    .slot_owned     (ccw_slot_owned)
  );

  // ===============================================================
  // Configuration
  // ===============================================================

  config_decoder #(
    .CONNECTIONS (C)
  ) u_config_decoder (
    .stop_id              (stop_id),
    .request_valid        (request_valid),
    .request_payload      (request_payload),
    .cw_table_write       (cw_table_write),
    .ccw_table_write      (ccw_table_write),
    .table_readback_block (table_readback_block),
    .cw_table_readback    (cw_table_readback),
    .ccw_table_readback   (ccw_table_readback),
    .connection_write     (connection_write),
    .best_effort_write    (best_effort_write),
    .write_data           (write_data),
    .write_refused        (write_refused),
    .connection_readback  (connection_readback),
    .best_effort_readback (best_effort_readback),
    .fault_clear          (fault_clear),
    .fault_flags          (flags),
    .config_fault         (config_fault),
    .answer_flit          (answer_flit)
  );

  // ===============================================================
  // Credits and packet state
  // ===============================================================

  logic [C-1:0] connection_sent;
  logic [7:0]   best_effort_sent;
  logic [C-1:0] connection_data_sent;
  logic [C-1:0] connection_data_last;
  logic [C-1:0] connection_closed;
  logic [7:0]   best_effort_data_sent;
  logic [7:0]   best_effort_data_last;
  logic [7:0]   best_effort_closed;

  assign connection_data_sent = cw_sent_connection | ccw_sent_connection;
  assign connection_data_last = (cw_sent_connection & {C{cw_sent_last}})
                              | (ccw_sent_connection & {C{ccw_sent_last}});
  assign connection_closed    = cw_closed_connection | ccw_closed_connection;
  assign connection_sent      = connection_data_sent | connection_closed;

  for (genvar t = 0; t < 8; t++) begin : g_best_effort_sent
    logic cw_sent;
    logic ccw_sent;

    assign cw_sent  = cw_sent_best_effort & (cw_sent_destination == 3'(t));
    assign ccw_sent = ccw_sent_best_effort & (ccw_sent_destination == 3'(t));

    assign best_effort_data_sent[t] = cw_sent | ccw_sent;
    assign best_effort_data_last[t] = (cw_sent & cw_sent_last) | (ccw_sent & ccw_sent_last);
  end

  assign best_effort_closed = cw_closed_best_effort | ccw_closed_best_effort;
  assign best_effort_sent   = best_effort_data_sent | best_effort_closed;

  credit_registers #(
    .CONNECTIONS (C)
  ) u_credit_registers (
    .clk                          (ring_clk),
    .rst_n                        (ring_reset_n),
    .scan_en                      (scan_en),
    .stop_id                      (stop_id),
    .connection_write             (connection_write),
    .best_effort_write            (best_effort_write),
    .write_data                   (write_data[11:0]),
    .write_refused                (write_refused),
    .connection_queue_empty       (queue_empty),
    .best_effort_queue_empty      (best_effort_empty),
    .connection_source_open       (connection_source_open),
    .connection_close_pending     (connection_close_pending),
    .best_effort_source_open      (best_effort_source_open),
    .best_effort_close_pending    (best_effort_close_pending),
    .cw_returned                  (cw_returned),
    .ccw_returned                 (ccw_returned),
    .cw_be_removed                (cw_be_removed),
    .cw_be_removed_stop           (cw_be_removed_stop),
    .ccw_be_removed               (ccw_be_removed),
    .ccw_be_removed_stop          (ccw_be_removed_stop),
    .connection_sent              (connection_sent),
    .best_effort_sent             (best_effort_sent),
    .leaving_valid                (read_taken),
    .leaving_best_effort          (read_best_effort),
    .leaving_source               (read_source),
    .leaving_direction            (read_direction),
    .cw_be_inserted               (cw_be_inserted),
    .ccw_be_inserted              (ccw_be_inserted),
    .cw_be_pending                (cw_be_pending),
    .cw_be_target                 (cw_be_target),
    .ccw_be_pending               (ccw_be_pending),
    .ccw_be_target                (ccw_be_target),
    .connection_enable            (connection_enable),
    .connection_direction         (connection_direction),
    .connection_destination       (connection_destination),
    .connection_credit_one        (connection_credit_one),
    .connection_credit_two        (connection_credit_two),
    .best_effort_enable           (best_effort_enable),
    .best_effort_direction        (best_effort_direction),
    .best_effort_credit_one       (best_effort_credit_one),
    .best_effort_credit_two       (best_effort_credit_two),
    .connection_readback          (connection_readback),
    .best_effort_readback         (best_effort_readback),
    .cluster_view                 (cluster_view)
  );

  packet_state #(
    .CONNECTIONS (C)
  ) u_packet_state (
    .clk                       (ring_clk),
    .rst_n                     (ring_reset_n),
    .scan_en                   (scan_en),
    .cluster_in_reset          (cluster_in_reset),
    .connection_enable         (connection_enable),
    .connection_data_sent      (connection_data_sent),
    .connection_data_last      (connection_data_last),
    .connection_closed         (connection_closed),
    .connection_source_open    (connection_source_open),
    .connection_close_pending  (connection_close_pending),
    .best_effort_enable        (best_effort_enable),
    .best_effort_data_sent     (best_effort_data_sent),
    .best_effort_data_last     (best_effort_data_last),
    .best_effort_closed        (best_effort_closed),
    .best_effort_source_open   (best_effort_source_open),
    .best_effort_close_pending (best_effort_close_pending),
    .read_source               (read_source),
    .read_best_effort          (read_best_effort),
    .read_connection           (read_connection),
    .read_last                 (read_last),
    .read_taken                (read_taken),
    .key_drop                  (key_drop),
    .key_open                  (key_open)
  );

  // ===============================================================
  // Injection queues
  // ===============================================================

  for (genvar c = 0; c < C; c++) begin : g_injection
    logic discard;

    // a disabled connection's queue drains one flit a cycle
    assign discard      = ~connection_enable[c] & ~queue_empty[c] & ~connection_data_sent[c];
    assign queue_pop[c] = connection_data_sent[c] | discard;

    injection_queue u_injection_queue (
      .scan_en     (scan_en),
      .write_clk   (cluster_clock),
      .write_rst_n (cluster_side_reset_n),
      .write_valid (input_queue_write[c]),
      .write_data  (input_queue_data),
      .write_full  (input_queue_full[c]),
      .write_count (input_queue_count[c]),
      .read_clk    (ring_clk),
      .read_rst_n  (ring_side_reset_n),
      .read_pop    (queue_pop[c]),
      .read_empty  (queue_empty[c]),
      .head_valid  (queue_head_valid[c]),
      .next_valid  (queue_next_valid[c]),
      .head_data   (queue_head_data[c]),
      .next_data   (queue_next_data[c])
    );
  end

  // A head for a disabled destination is discarded as a TDEST fault.
  assign best_effort_discard = ~best_effort_empty
                             & ~best_effort_enable[best_effort_head_data[134:132]]
                             & ~cw_sent_best_effort & ~ccw_sent_best_effort;
  assign best_effort_pop     = cw_sent_best_effort | ccw_sent_best_effort | best_effort_discard;

  best_effort_queue u_best_effort_queue (
    .scan_en             (scan_en),
    .write_clk           (cluster_clock),
    .write_rst_n         (cluster_side_reset_n),
    .write_valid         (input_queue_write[C]),
    .write_data          ({input_queue_destination, input_queue_data}),
    .write_full          (input_queue_full[C]),
    .write_count         (input_queue_count[C]),
    .read_clk            (ring_clk),
    .read_rst_n          (ring_side_reset_n),
    .read_pop            (best_effort_pop),
    .read_empty          (best_effort_empty),
    .head_valid          (best_effort_head_valid),
    .next_valid          (best_effort_next_valid),
    .head_data           (best_effort_head_data),
    .next_data           (best_effort_next_data)
  );

  // ===============================================================
  // Ejection
  // ===============================================================

  ejection_buffer #(
    .CONNECTIONS (C)
  ) u_ejection_buffer (
    .clk                (ring_clk),
    .rst_n              (ring_reset_n),
    .scan_en            (scan_en),
    .cw_write           (cw_eject_valid),
    .cw_data            (cw_eject_data),
    .ccw_write          (ccw_eject_valid),
    .ccw_data           (ccw_eject_data),
    .cw_dropped         (cw_dropped),
    .ccw_dropped        (ccw_dropped),
    .read_source        (read_source),
    .read_best_effort   (read_best_effort),
    .read_connection    (read_connection),
    .read_last          (read_last),
    .read_direction     (read_direction),
    .discard_all        (cluster_in_reset),
    .key_drop           (key_drop),
    .key_open           (key_open),
    .output_full        (output_full),
    .output_write       (output_write),
    .output_data        (output_data),
    .read_taken         (read_taken),
    .return_valid       (return_valid),
    .return_source      (return_source),
    .return_connection  (return_connection),
    .return_direction   (return_direction)
  );

  ejection_output_queue u_ejection_output_queue (
    .scan_en     (scan_en),
    .write_clk   (ring_clk),
    .write_rst_n (ring_side_reset_n),
    .write_valid (output_write),
    .write_data  (output_data),
    .write_full  (output_full),
    .read_clk    (cluster_clock),
    .read_rst_n  (cluster_side_reset_n),
    .read_pop    (output_pop),
    .read_valid  (output_valid),
    .read_data   (output_head)
  );

  // ===============================================================
  // Cluster ports
  // ===============================================================

  cluster_input #(
    .CONNECTIONS (C)
  ) u_cluster_input (
    .clk               (port_clock),
    .rst_n             (cluster_reset_n),
    .ring_rst_n        (ring_reset_cluster_n),
    .scan_en           (scan_en),
    .s_tvalid          (clu_s_tvalid),
    .s_tready          (clu_s_tready),
    .s_tdata           (clu_s_tdata),
    .s_tlast           (clu_s_tlast),
    .s_tdest           (clu_s_tdest),
    .s_tuser           (clu_s_tuser),
    .s_tspace          (clu_s_tspace),
    .ring_view         (cluster_view),
    .queue_full        (input_queue_full),
    .queue_count       (input_queue_count),
    .queue_write       (input_queue_write),
    .queue_data        (input_queue_data),
    .queue_destination (input_queue_destination),
    .tdest_toggle      (tdest_toggle),
    .tdest_acknowledge (tdest_acknowledge)
  );

  cluster_output #(
    .CONNECTIONS (C)
  ) u_cluster_output (
    .clk         (port_clock),
    .rst_n       (cluster_reset_n),
    .ring_rst_n  (ring_reset_cluster_n),
    .scan_en     (scan_en),
    .queue_valid (output_valid),
    .queue_data  (output_head),
    .queue_pop   (output_pop),
    .m_tvalid    (clu_m_tvalid),
    .m_tready    (clu_m_tready),
    .m_tdata     (clu_m_tdata),
    .m_tlast     (clu_m_tlast),
    .m_tid       (clu_m_tid),
    .m_tdest     (clu_m_tdest),
    .m_tuser     (clu_m_tuser)
  );

  // ===============================================================
  // Faults
  // ===============================================================

  fault_flags u_fault_flags (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .scan_en           (scan_en),
    .schedule_fault    (cw_schedule_fault | ccw_schedule_fault),
    .credit_fault      (cw_dropped | ccw_dropped),
    .sync_fault        (sync_error),
    .tdest_fault       (best_effort_discard),
    .tdest_toggle      (tdest_toggle),
    .tdest_acknowledge (tdest_acknowledge),
    .cluster_in_reset  (cluster_in_reset),
    .config_fault      (config_fault),
    .clear             (fault_clear),
    .flags             (flags),
    .stop_fault        (stop_fault)
  );

endmodule
