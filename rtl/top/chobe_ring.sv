// ---------------------------------------------------------------
// chobe_ring.sv  Ring top with stops, links and gateway
// ---------------------------------------------------------------
module chobe_ring #(
  localparam int CONNECTIONS = ring_config::CONNECTIONS
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic                 scan_clk,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [131:0]         scan_in,
  output logic [131:0]         scan_out,

  output logic [7:0]           stop_fault,

  input  logic                 host_s_tvalid,
  output logic                 host_s_tready,
  input  logic [127:0]         host_s_tdata,
  input  logic [2:0]           host_s_tdest,

  output logic                 host_m_tvalid,
  input  logic                 host_m_tready,
  output logic [127:0]         host_m_tdata,
  output logic [2:0]           host_m_tid,

  input  logic                 c0_clk,
  input  logic                 c0_rst_n,
  input  logic                 c0_s_tvalid,
  output logic                 c0_s_tready,
  input  logic [127:0]         c0_s_tdata,
  input  logic                 c0_s_tlast,
  input  logic [3:0]           c0_s_tdest,
  input  logic [2:0]           c0_s_tuser,
  output logic [CONNECTIONS:0] c0_s_tspace,
  output logic                 c0_m_tvalid,
  input  logic                 c0_m_tready,
  output logic [127:0]         c0_m_tdata,
  output logic                 c0_m_tlast,
  output logic [2:0]           c0_m_tid,
  output logic [3:0]           c0_m_tdest,
  output logic [3:0]           c0_m_tuser,

  input  logic                 c1_clk,
  input  logic                 c1_rst_n,
  input  logic                 c1_s_tvalid,
  output logic                 c1_s_tready,
  input  logic [127:0]         c1_s_tdata,
  input  logic                 c1_s_tlast,
  input  logic [3:0]           c1_s_tdest,
  input  logic [2:0]           c1_s_tuser,
  output logic [CONNECTIONS:0] c1_s_tspace,
  output logic                 c1_m_tvalid,
  input  logic                 c1_m_tready,
  output logic [127:0]         c1_m_tdata,
  output logic                 c1_m_tlast,
  output logic [2:0]           c1_m_tid,
  output logic [3:0]           c1_m_tdest,
  output logic [3:0]           c1_m_tuser,

  input  logic                 c2_clk,
  input  logic                 c2_rst_n,
  input  logic                 c2_s_tvalid,
  output logic                 c2_s_tready,
  input  logic [127:0]         c2_s_tdata,
  input  logic                 c2_s_tlast,
  input  logic [3:0]           c2_s_tdest,
  input  logic [2:0]           c2_s_tuser,
  output logic [CONNECTIONS:0] c2_s_tspace,
  output logic                 c2_m_tvalid,
  input  logic                 c2_m_tready,
  output logic [127:0]         c2_m_tdata,
  output logic                 c2_m_tlast,
  output logic [2:0]           c2_m_tid,
  output logic [3:0]           c2_m_tdest,
  output logic [3:0]           c2_m_tuser,

  input  logic                 c3_clk,
  input  logic                 c3_rst_n,
  input  logic                 c3_s_tvalid,
  output logic                 c3_s_tready,
  input  logic [127:0]         c3_s_tdata,
  input  logic                 c3_s_tlast,
  input  logic [3:0]           c3_s_tdest,
  input  logic [2:0]           c3_s_tuser,
  output logic [CONNECTIONS:0] c3_s_tspace,
  output logic                 c3_m_tvalid,
  input  logic                 c3_m_tready,
  output logic [127:0]         c3_m_tdata,
  output logic                 c3_m_tlast,
  output logic [2:0]           c3_m_tid,
  output logic [3:0]           c3_m_tdest,
  output logic [3:0]           c3_m_tuser,

  input  logic                 c4_clk,
  input  logic                 c4_rst_n,
  input  logic                 c4_s_tvalid,
  output logic                 c4_s_tready,
  input  logic [127:0]         c4_s_tdata,
  input  logic                 c4_s_tlast,
  input  logic [3:0]           c4_s_tdest,
  input  logic [2:0]           c4_s_tuser,
  output logic [CONNECTIONS:0] c4_s_tspace,
  output logic                 c4_m_tvalid,
  input  logic                 c4_m_tready,
  output logic [127:0]         c4_m_tdata,
  output logic                 c4_m_tlast,
  output logic [2:0]           c4_m_tid,
  output logic [3:0]           c4_m_tdest,
  output logic [3:0]           c4_m_tuser,

  input  logic                 c5_clk,
  input  logic                 c5_rst_n,
  input  logic                 c5_s_tvalid,
  output logic                 c5_s_tready,
  input  logic [127:0]         c5_s_tdata,
  input  logic                 c5_s_tlast,
  input  logic [3:0]           c5_s_tdest,
  input  logic [2:0]           c5_s_tuser,
  output logic [CONNECTIONS:0] c5_s_tspace,
  output logic                 c5_m_tvalid,
  input  logic                 c5_m_tready,
  output logic [127:0]         c5_m_tdata,
  output logic                 c5_m_tlast,
  output logic [2:0]           c5_m_tid,
  output logic [3:0]           c5_m_tdest,
  output logic [3:0]           c5_m_tuser,

  input  logic                 c6_clk,
  input  logic                 c6_rst_n,
  input  logic                 c6_s_tvalid,
  output logic                 c6_s_tready,
  input  logic [127:0]         c6_s_tdata,
  input  logic                 c6_s_tlast,
  input  logic [3:0]           c6_s_tdest,
  input  logic [2:0]           c6_s_tuser,
  output logic [CONNECTIONS:0] c6_s_tspace,
  output logic                 c6_m_tvalid,
  input  logic                 c6_m_tready,
  output logic [127:0]         c6_m_tdata,
  output logic                 c6_m_tlast,
  output logic [2:0]           c6_m_tid,
  output logic [3:0]           c6_m_tdest,
  output logic [3:0]           c6_m_tuser,

  input  logic                 c7_clk,
  input  logic                 c7_rst_n,
  input  logic                 c7_s_tvalid,
  output logic                 c7_s_tready,
  input  logic [127:0]         c7_s_tdata,
  input  logic                 c7_s_tlast,
  input  logic [3:0]           c7_s_tdest,
  input  logic [2:0]           c7_s_tuser,
  output logic [CONNECTIONS:0] c7_s_tspace,
  output logic                 c7_m_tvalid,
  input  logic                 c7_m_tready,
  output logic [127:0]         c7_m_tdata,
  output logic                 c7_m_tlast,
  output logic [2:0]           c7_m_tid,
  output logic [3:0]           c7_m_tdest,
  output logic [3:0]           c7_m_tuser
);

  localparam int CREDITS = 8 * CONNECTIONS;

  logic               ring_clock;
  logic               ring_rst_n_sync;
  logic [7:0]         stop_rst_n;
  logic               centre_rst_n;
  logic [7:0]         slot_sync;
  logic               request_slot;
  logic               answer_slot;

  logic               cw_in_valid       [8];
  logic [143:0]       cw_in_flit        [8];
  logic [CREDITS-1:0] cw_in_credit      [8];
  logic [6:0]         cw_in_be_credit   [8];

  logic               cw_out_valid      [8];
  logic [143:0]       cw_out_flit       [8];
  logic [CREDITS-1:0] cw_out_credit     [8];
  logic [6:0]         cw_out_be_credit  [8];

  logic               ccw_in_valid      [8];
  logic [143:0]       ccw_in_flit       [8];
  logic [CREDITS-1:0] ccw_in_credit     [8];
  logic [6:0]         ccw_in_be_credit  [8];

  logic               ccw_out_valid     [8];
  logic [143:0]       ccw_out_flit      [8];
  logic [CREDITS-1:0] ccw_out_credit    [8];
  logic [6:0]         ccw_out_be_credit [8];

  logic               gateway_valid;
  logic [143:0]       gateway_flit;

  // ============================================================
  // Clock root and reset
  // ============================================================

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_rst_n_sync)
  );

  reset_fanout u_reset_fanout (
    .clk          (ring_clock),
    .rst_n        (ring_rst_n_sync),
    .stop_rst_n   (stop_rst_n),
    .centre_rst_n (centre_rst_n)
  );

  // ============================================================
  // Slot sync master and host gateway
  // ============================================================

  slot_sync_master u_slot_sync_master (
    .clk          (ring_clock),
    .rst_n        (centre_rst_n),
    .slot_sync    (slot_sync),
    .request_slot (request_slot),
    .answer_slot  (answer_slot)
  );

  host_gateway u_host_gateway (
    .clk            (ring_clock),
    .rst_n          (centre_rst_n),
    .scan_en        (scan_en),

    .request_slot   (request_slot),
    .answer_slot    (answer_slot),

    .ring_in_valid  (cw_out_valid[7]),
    .ring_in_flit   (cw_out_flit[7]),
    .ring_out_valid (gateway_valid),
    .ring_out_flit  (gateway_flit),

    .host_s_tvalid  (host_s_tvalid),
    .host_s_tready  (host_s_tready),
    .host_s_tdata   (host_s_tdata),
    .host_s_tdest   (host_s_tdest),

    .host_m_tvalid  (host_m_tvalid),
    .host_m_tready  (host_m_tready),
    .host_m_tdata   (host_m_tdata),
    .host_m_tid     (host_m_tid)
  );

  // ============================================================
  // Link stages
  // ============================================================

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_cw0 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[0]),
    .scan_en       (scan_en),

    .in_valid      (cw_out_valid[0]),
    .in_flit       (cw_out_flit[0]),
    .in_credit     (cw_out_credit[0]),
    .in_be_credit  (cw_out_be_credit[0]),

    .out_valid     (cw_in_valid[1]),
    .out_flit      (cw_in_flit[1]),
    .out_credit    (cw_in_credit[1]),
    .out_be_credit (cw_in_be_credit[1])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_cw1 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[1]),
    .scan_en       (scan_en),

    .in_valid      (cw_out_valid[1]),
    .in_flit       (cw_out_flit[1]),
    .in_credit     (cw_out_credit[1]),
    .in_be_credit  (cw_out_be_credit[1]),

    .out_valid     (cw_in_valid[2]),
    .out_flit      (cw_in_flit[2]),
    .out_credit    (cw_in_credit[2]),
    .out_be_credit (cw_in_be_credit[2])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_cw2 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[2]),
    .scan_en       (scan_en),

    .in_valid      (cw_out_valid[2]),
    .in_flit       (cw_out_flit[2]),
    .in_credit     (cw_out_credit[2]),
    .in_be_credit  (cw_out_be_credit[2]),

    .out_valid     (cw_in_valid[3]),
    .out_flit      (cw_in_flit[3]),
    .out_credit    (cw_in_credit[3]),
    .out_be_credit (cw_in_be_credit[3])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_cw3 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[3]),
    .scan_en       (scan_en),

    .in_valid      (cw_out_valid[3]),
    .in_flit       (cw_out_flit[3]),
    .in_credit     (cw_out_credit[3]),
    .in_be_credit  (cw_out_be_credit[3]),

    .out_valid     (cw_in_valid[4]),
    .out_flit      (cw_in_flit[4]),
    .out_credit    (cw_in_credit[4]),
    .out_be_credit (cw_in_be_credit[4])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_cw4 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[4]),
    .scan_en       (scan_en),

    .in_valid      (cw_out_valid[4]),
    .in_flit       (cw_out_flit[4]),
    .in_credit     (cw_out_credit[4]),
    .in_be_credit  (cw_out_be_credit[4]),

    .out_valid     (cw_in_valid[5]),
    .out_flit      (cw_in_flit[5]),
    .out_credit    (cw_in_credit[5]),
    .out_be_credit (cw_in_be_credit[5])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_cw5 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[5]),
    .scan_en       (scan_en),

    .in_valid      (cw_out_valid[5]),
    .in_flit       (cw_out_flit[5]),
    .in_credit     (cw_out_credit[5]),
    .in_be_credit  (cw_out_be_credit[5]),

    .out_valid     (cw_in_valid[6]),
    .out_flit      (cw_in_flit[6]),
    .out_credit    (cw_in_credit[6]),
    .out_be_credit (cw_in_be_credit[6])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_cw6 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[6]),
    .scan_en       (scan_en),

    .in_valid      (cw_out_valid[6]),
    .in_flit       (cw_out_flit[6]),
    .in_credit     (cw_out_credit[6]),
    .in_be_credit  (cw_out_be_credit[6]),

    .out_valid     (cw_in_valid[7]),
    .out_flit      (cw_in_flit[7]),
    .out_credit    (cw_in_credit[7]),
    .out_be_credit (cw_in_be_credit[7])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_cw7 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[7]),
    .scan_en       (scan_en),

    .in_valid      (gateway_valid),
    .in_flit       (gateway_flit),
    .in_credit     (cw_out_credit[7]),
    .in_be_credit  (cw_out_be_credit[7]),

    .out_valid     (cw_in_valid[0]),
    .out_flit      (cw_in_flit[0]),
    .out_credit    (cw_in_credit[0]),
    .out_be_credit (cw_in_be_credit[0])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_ccw0 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[0]),
    .scan_en       (scan_en),

    .in_valid      (ccw_out_valid[0]),
    .in_flit       (ccw_out_flit[0]),
    .in_credit     (ccw_out_credit[0]),
    .in_be_credit  (ccw_out_be_credit[0]),

    .out_valid     (ccw_in_valid[7]),
    .out_flit      (ccw_in_flit[7]),
    .out_credit    (ccw_in_credit[7]),
    .out_be_credit (ccw_in_be_credit[7])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_ccw1 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[1]),
    .scan_en       (scan_en),

    .in_valid      (ccw_out_valid[1]),
    .in_flit       (ccw_out_flit[1]),
    .in_credit     (ccw_out_credit[1]),
    .in_be_credit  (ccw_out_be_credit[1]),

    .out_valid     (ccw_in_valid[0]),
    .out_flit      (ccw_in_flit[0]),
    .out_credit    (ccw_in_credit[0]),
    .out_be_credit (ccw_in_be_credit[0])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_ccw2 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[2]),
    .scan_en       (scan_en),

    .in_valid      (ccw_out_valid[2]),
    .in_flit       (ccw_out_flit[2]),
    .in_credit     (ccw_out_credit[2]),
    .in_be_credit  (ccw_out_be_credit[2]),

    .out_valid     (ccw_in_valid[1]),
    .out_flit      (ccw_in_flit[1]),
    .out_credit    (ccw_in_credit[1]),
    .out_be_credit (ccw_in_be_credit[1])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_ccw3 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[3]),
    .scan_en       (scan_en),

    .in_valid      (ccw_out_valid[3]),
    .in_flit       (ccw_out_flit[3]),
    .in_credit     (ccw_out_credit[3]),
    .in_be_credit  (ccw_out_be_credit[3]),

    .out_valid     (ccw_in_valid[2]),
    .out_flit      (ccw_in_flit[2]),
    .out_credit    (ccw_in_credit[2]),
    .out_be_credit (ccw_in_be_credit[2])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_ccw4 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[4]),
    .scan_en       (scan_en),

    .in_valid      (ccw_out_valid[4]),
    .in_flit       (ccw_out_flit[4]),
    .in_credit     (ccw_out_credit[4]),
    .in_be_credit  (ccw_out_be_credit[4]),

    .out_valid     (ccw_in_valid[3]),
    .out_flit      (ccw_in_flit[3]),
    .out_credit    (ccw_in_credit[3]),
    .out_be_credit (ccw_in_be_credit[3])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_ccw5 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[5]),
    .scan_en       (scan_en),

    .in_valid      (ccw_out_valid[5]),
    .in_flit       (ccw_out_flit[5]),
    .in_credit     (ccw_out_credit[5]),
    .in_be_credit  (ccw_out_be_credit[5]),

    .out_valid     (ccw_in_valid[4]),
    .out_flit      (ccw_in_flit[4]),
    .out_credit    (ccw_in_credit[4]),
    .out_be_credit (ccw_in_be_credit[4])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_ccw6 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[6]),
    .scan_en       (scan_en),

    .in_valid      (ccw_out_valid[6]),
    .in_flit       (ccw_out_flit[6]),
    .in_credit     (ccw_out_credit[6]),
    .in_be_credit  (ccw_out_be_credit[6]),

    .out_valid     (ccw_in_valid[5]),
    .out_flit      (ccw_in_flit[5]),
    .out_credit    (ccw_in_credit[5]),
    .out_be_credit (ccw_in_be_credit[5])
  );

  link_stage #(.CONNECTIONS(CONNECTIONS)) u_link_ccw7 (
    .clk           (ring_clock),
    .rst_n         (stop_rst_n[7]),
    .scan_en       (scan_en),

    .in_valid      (ccw_out_valid[7]),
    .in_flit       (ccw_out_flit[7]),
    .in_credit     (ccw_out_credit[7]),
    .in_be_credit  (ccw_out_be_credit[7]),

    .out_valid     (ccw_in_valid[6]),
    .out_flit      (ccw_in_flit[6]),
    .out_credit    (ccw_in_credit[6]),
    .out_be_credit (ccw_in_be_credit[6])
  );

  // ============================================================
  // Stop tiles
  // ============================================================

  // The tiles take their size from ring_config, as the top does, since a
  // hardened tile takes no parameter override.

  ring_stop u_stop0 (
    .ring_clk          (ring_clock),
    .ring_rst_n        (stop_rst_n[0]),
    .slot_sync         (slot_sync[0]),
    .stop_id           (3'd0),
    .stop_fault        (stop_fault[0]),

    .cw_in_valid       (cw_in_valid[0]),
    .cw_in_flit        (cw_in_flit[0]),
    .cw_in_credit      (cw_in_credit[0]),
    .cw_in_be_credit   (cw_in_be_credit[0]),

    .ccw_out_valid     (ccw_out_valid[0]),
    .ccw_out_flit      (ccw_out_flit[0]),
    .ccw_out_credit    (ccw_out_credit[0]),
    .ccw_out_be_credit (ccw_out_be_credit[0]),

    .cw_out_valid      (cw_out_valid[0]),
    .cw_out_flit       (cw_out_flit[0]),
    .cw_out_credit     (cw_out_credit[0]),
    .cw_out_be_credit  (cw_out_be_credit[0]),

    .ccw_in_valid      (ccw_in_valid[0]),
    .ccw_in_flit       (ccw_in_flit[0]),
    .ccw_in_credit     (ccw_in_credit[0]),
    .ccw_in_be_credit  (ccw_in_be_credit[0]),

    .clu_clk           (c0_clk),
    .clu_rst_n         (c0_rst_n),

    .clu_s_tvalid      (c0_s_tvalid),
    .clu_s_tready      (c0_s_tready),
    .clu_s_tdata       (c0_s_tdata),
    .clu_s_tlast       (c0_s_tlast),
    .clu_s_tdest       (c0_s_tdest),
    .clu_s_tuser       (c0_s_tuser),
    .clu_s_tspace      (c0_s_tspace),

    .clu_m_tvalid      (c0_m_tvalid),
    .clu_m_tready      (c0_m_tready),
    .clu_m_tdata       (c0_m_tdata),
    .clu_m_tlast       (c0_m_tlast),
    .clu_m_tid         (c0_m_tid),
    .clu_m_tdest       (c0_m_tdest),
    .clu_m_tuser       (c0_m_tuser),

    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:0]),
    .scan_out          (scan_out[15:0])
  );

  ring_stop u_stop1 (
    .ring_clk          (ring_clock),
    .ring_rst_n        (stop_rst_n[1]),
    .slot_sync         (slot_sync[1]),
    .stop_id           (3'd1),
    .stop_fault        (stop_fault[1]),

    .cw_in_valid       (cw_in_valid[1]),
    .cw_in_flit        (cw_in_flit[1]),
    .cw_in_credit      (cw_in_credit[1]),
    .cw_in_be_credit   (cw_in_be_credit[1]),

    .ccw_out_valid     (ccw_out_valid[1]),
    .ccw_out_flit      (ccw_out_flit[1]),
    .ccw_out_credit    (ccw_out_credit[1]),
    .ccw_out_be_credit (ccw_out_be_credit[1]),

    .cw_out_valid      (cw_out_valid[1]),
    .cw_out_flit       (cw_out_flit[1]),
    .cw_out_credit     (cw_out_credit[1]),
    .cw_out_be_credit  (cw_out_be_credit[1]),

    .ccw_in_valid      (ccw_in_valid[1]),
    .ccw_in_flit       (ccw_in_flit[1]),
    .ccw_in_credit     (ccw_in_credit[1]),
    .ccw_in_be_credit  (ccw_in_be_credit[1]),

    .clu_clk           (c1_clk),
    .clu_rst_n         (c1_rst_n),

    .clu_s_tvalid      (c1_s_tvalid),
    .clu_s_tready      (c1_s_tready),
    .clu_s_tdata       (c1_s_tdata),
    .clu_s_tlast       (c1_s_tlast),
    .clu_s_tdest       (c1_s_tdest),
    .clu_s_tuser       (c1_s_tuser),
    .clu_s_tspace      (c1_s_tspace),

    .clu_m_tvalid      (c1_m_tvalid),
    .clu_m_tready      (c1_m_tready),
    .clu_m_tdata       (c1_m_tdata),
    .clu_m_tlast       (c1_m_tlast),
    .clu_m_tid         (c1_m_tid),
    .clu_m_tdest       (c1_m_tdest),
    .clu_m_tuser       (c1_m_tuser),

    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:16]),
    .scan_out          (scan_out[31:16])
  );

  ring_stop u_stop2 (
    .ring_clk          (ring_clock),
    .ring_rst_n        (stop_rst_n[2]),
    .slot_sync         (slot_sync[2]),
    .stop_id           (3'd2),
    .stop_fault        (stop_fault[2]),

    .cw_in_valid       (cw_in_valid[2]),
    .cw_in_flit        (cw_in_flit[2]),
    .cw_in_credit      (cw_in_credit[2]),
    .cw_in_be_credit   (cw_in_be_credit[2]),

    .ccw_out_valid     (ccw_out_valid[2]),
    .ccw_out_flit      (ccw_out_flit[2]),
    .ccw_out_credit    (ccw_out_credit[2]),
    .ccw_out_be_credit (ccw_out_be_credit[2]),

    .cw_out_valid      (cw_out_valid[2]),
    .cw_out_flit       (cw_out_flit[2]),
    .cw_out_credit     (cw_out_credit[2]),
    .cw_out_be_credit  (cw_out_be_credit[2]),

    .ccw_in_valid      (ccw_in_valid[2]),
    .ccw_in_flit       (ccw_in_flit[2]),
    .ccw_in_credit     (ccw_in_credit[2]),
    .ccw_in_be_credit  (ccw_in_be_credit[2]),

    .clu_clk           (c2_clk),
    .clu_rst_n         (c2_rst_n),

    .clu_s_tvalid      (c2_s_tvalid),
    .clu_s_tready      (c2_s_tready),
    .clu_s_tdata       (c2_s_tdata),
    .clu_s_tlast       (c2_s_tlast),
    .clu_s_tdest       (c2_s_tdest),
    .clu_s_tuser       (c2_s_tuser),
    .clu_s_tspace      (c2_s_tspace),

    .clu_m_tvalid      (c2_m_tvalid),
    .clu_m_tready      (c2_m_tready),
    .clu_m_tdata       (c2_m_tdata),
    .clu_m_tlast       (c2_m_tlast),
    .clu_m_tid         (c2_m_tid),
    .clu_m_tdest       (c2_m_tdest),
    .clu_m_tuser       (c2_m_tuser),

    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[47:32]),
    .scan_out          (scan_out[47:32])
  );

  ring_stop u_stop3 (
    .ring_clk          (ring_clock),
    .ring_rst_n        (stop_rst_n[3]),
    .slot_sync         (slot_sync[3]),
    .stop_id           (3'd3),
    .stop_fault        (stop_fault[3]),

    .cw_in_valid       (cw_in_valid[3]),
    .cw_in_flit        (cw_in_flit[3]),
    .cw_in_credit      (cw_in_credit[3]),
    .cw_in_be_credit   (cw_in_be_credit[3]),

    .ccw_out_valid     (ccw_out_valid[3]),
    .ccw_out_flit      (ccw_out_flit[3]),
    .ccw_out_credit    (ccw_out_credit[3]),
    .ccw_out_be_credit (ccw_out_be_credit[3]),

    .cw_out_valid      (cw_out_valid[3]),
    .cw_out_flit       (cw_out_flit[3]),
    .cw_out_credit     (cw_out_credit[3]),
    .cw_out_be_credit  (cw_out_be_credit[3]),

    .ccw_in_valid      (ccw_in_valid[3]),
    .ccw_in_flit       (ccw_in_flit[3]),
    .ccw_in_credit     (ccw_in_credit[3]),
    .ccw_in_be_credit  (ccw_in_be_credit[3]),

    .clu_clk           (c3_clk),
    .clu_rst_n         (c3_rst_n),

    .clu_s_tvalid      (c3_s_tvalid),
    .clu_s_tready      (c3_s_tready),
    .clu_s_tdata       (c3_s_tdata),
    .clu_s_tlast       (c3_s_tlast),
    .clu_s_tdest       (c3_s_tdest),
    .clu_s_tuser       (c3_s_tuser),
    .clu_s_tspace      (c3_s_tspace),

    .clu_m_tvalid      (c3_m_tvalid),
    .clu_m_tready      (c3_m_tready),
    .clu_m_tdata       (c3_m_tdata),
    .clu_m_tlast       (c3_m_tlast),
    .clu_m_tid         (c3_m_tid),
    .clu_m_tdest       (c3_m_tdest),
    .clu_m_tuser       (c3_m_tuser),

    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[63:48]),
    .scan_out          (scan_out[63:48])
  );

  ring_stop u_stop4 (
    .ring_clk          (ring_clock),
    .ring_rst_n        (stop_rst_n[4]),
    .slot_sync         (slot_sync[4]),
    .stop_id           (3'd4),
    .stop_fault        (stop_fault[4]),

    .cw_in_valid       (cw_in_valid[4]),
    .cw_in_flit        (cw_in_flit[4]),
    .cw_in_credit      (cw_in_credit[4]),
    .cw_in_be_credit   (cw_in_be_credit[4]),

    .ccw_out_valid     (ccw_out_valid[4]),
    .ccw_out_flit      (ccw_out_flit[4]),
    .ccw_out_credit    (ccw_out_credit[4]),
    .ccw_out_be_credit (ccw_out_be_credit[4]),

    .cw_out_valid      (cw_out_valid[4]),
    .cw_out_flit       (cw_out_flit[4]),
    .cw_out_credit     (cw_out_credit[4]),
    .cw_out_be_credit  (cw_out_be_credit[4]),

    .ccw_in_valid      (ccw_in_valid[4]),
    .ccw_in_flit       (ccw_in_flit[4]),
    .ccw_in_credit     (ccw_in_credit[4]),
    .ccw_in_be_credit  (ccw_in_be_credit[4]),

    .clu_clk           (c4_clk),
    .clu_rst_n         (c4_rst_n),

    .clu_s_tvalid      (c4_s_tvalid),
    .clu_s_tready      (c4_s_tready),
    .clu_s_tdata       (c4_s_tdata),
    .clu_s_tlast       (c4_s_tlast),
    .clu_s_tdest       (c4_s_tdest),
    .clu_s_tuser       (c4_s_tuser),
    .clu_s_tspace      (c4_s_tspace),

    .clu_m_tvalid      (c4_m_tvalid),
    .clu_m_tready      (c4_m_tready),
    .clu_m_tdata       (c4_m_tdata),
    .clu_m_tlast       (c4_m_tlast),
    .clu_m_tid         (c4_m_tid),
    .clu_m_tdest       (c4_m_tdest),
    .clu_m_tuser       (c4_m_tuser),

    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[79:64]),
    .scan_out          (scan_out[79:64])
  );

  ring_stop u_stop5 (
    .ring_clk          (ring_clock),
    .ring_rst_n        (stop_rst_n[5]),
    .slot_sync         (slot_sync[5]),
    .stop_id           (3'd5),
    .stop_fault        (stop_fault[5]),

    .cw_in_valid       (cw_in_valid[5]),
    .cw_in_flit        (cw_in_flit[5]),
    .cw_in_credit      (cw_in_credit[5]),
    .cw_in_be_credit   (cw_in_be_credit[5]),

    .ccw_out_valid     (ccw_out_valid[5]),
    .ccw_out_flit      (ccw_out_flit[5]),
    .ccw_out_credit    (ccw_out_credit[5]),
    .ccw_out_be_credit (ccw_out_be_credit[5]),

    .cw_out_valid      (cw_out_valid[5]),
    .cw_out_flit       (cw_out_flit[5]),
    .cw_out_credit     (cw_out_credit[5]),
    .cw_out_be_credit  (cw_out_be_credit[5]),

    .ccw_in_valid      (ccw_in_valid[5]),
    .ccw_in_flit       (ccw_in_flit[5]),
    .ccw_in_credit     (ccw_in_credit[5]),
    .ccw_in_be_credit  (ccw_in_be_credit[5]),

    .clu_clk           (c5_clk),
    .clu_rst_n         (c5_rst_n),

    .clu_s_tvalid      (c5_s_tvalid),
    .clu_s_tready      (c5_s_tready),
    .clu_s_tdata       (c5_s_tdata),
    .clu_s_tlast       (c5_s_tlast),
    .clu_s_tdest       (c5_s_tdest),
    .clu_s_tuser       (c5_s_tuser),
    .clu_s_tspace      (c5_s_tspace),

    .clu_m_tvalid      (c5_m_tvalid),
    .clu_m_tready      (c5_m_tready),
    .clu_m_tdata       (c5_m_tdata),
    .clu_m_tlast       (c5_m_tlast),
    .clu_m_tid         (c5_m_tid),
    .clu_m_tdest       (c5_m_tdest),
    .clu_m_tuser       (c5_m_tuser),

    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[95:80]),
    .scan_out          (scan_out[95:80])
  );

  ring_stop u_stop6 (
    .ring_clk          (ring_clock),
    .ring_rst_n        (stop_rst_n[6]),
    .slot_sync         (slot_sync[6]),
    .stop_id           (3'd6),
    .stop_fault        (stop_fault[6]),

    .cw_in_valid       (cw_in_valid[6]),
    .cw_in_flit        (cw_in_flit[6]),
    .cw_in_credit      (cw_in_credit[6]),
    .cw_in_be_credit   (cw_in_be_credit[6]),

    .ccw_out_valid     (ccw_out_valid[6]),
    .ccw_out_flit      (ccw_out_flit[6]),
    .ccw_out_credit    (ccw_out_credit[6]),
    .ccw_out_be_credit (ccw_out_be_credit[6]),

    .cw_out_valid      (cw_out_valid[6]),
    .cw_out_flit       (cw_out_flit[6]),
    .cw_out_credit     (cw_out_credit[6]),
    .cw_out_be_credit  (cw_out_be_credit[6]),

    .ccw_in_valid      (ccw_in_valid[6]),
    .ccw_in_flit       (ccw_in_flit[6]),
    .ccw_in_credit     (ccw_in_credit[6]),
    .ccw_in_be_credit  (ccw_in_be_credit[6]),

    .clu_clk           (c6_clk),
    .clu_rst_n         (c6_rst_n),

    .clu_s_tvalid      (c6_s_tvalid),
    .clu_s_tready      (c6_s_tready),
    .clu_s_tdata       (c6_s_tdata),
    .clu_s_tlast       (c6_s_tlast),
    .clu_s_tdest       (c6_s_tdest),
    .clu_s_tuser       (c6_s_tuser),
    .clu_s_tspace      (c6_s_tspace),

    .clu_m_tvalid      (c6_m_tvalid),
    .clu_m_tready      (c6_m_tready),
    .clu_m_tdata       (c6_m_tdata),
    .clu_m_tlast       (c6_m_tlast),
    .clu_m_tid         (c6_m_tid),
    .clu_m_tdest       (c6_m_tdest),
    .clu_m_tuser       (c6_m_tuser),

    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[111:96]),
    .scan_out          (scan_out[111:96])
  );

  ring_stop u_stop7 (
    .ring_clk          (ring_clock),
    .ring_rst_n        (stop_rst_n[7]),
    .slot_sync         (slot_sync[7]),
    .stop_id           (3'd7),
    .stop_fault        (stop_fault[7]),

    .cw_in_valid       (cw_in_valid[7]),
    .cw_in_flit        (cw_in_flit[7]),
    .cw_in_credit      (cw_in_credit[7]),
    .cw_in_be_credit   (cw_in_be_credit[7]),

    .ccw_out_valid     (ccw_out_valid[7]),
    .ccw_out_flit      (ccw_out_flit[7]),
    .ccw_out_credit    (ccw_out_credit[7]),
    .ccw_out_be_credit (ccw_out_be_credit[7]),

    .cw_out_valid      (cw_out_valid[7]),
    .cw_out_flit       (cw_out_flit[7]),
    .cw_out_credit     (cw_out_credit[7]),
    .cw_out_be_credit  (cw_out_be_credit[7]),

    .ccw_in_valid      (ccw_in_valid[7]),
    .ccw_in_flit       (ccw_in_flit[7]),
    .ccw_in_credit     (ccw_in_credit[7]),
    .ccw_in_be_credit  (ccw_in_be_credit[7]),

    .clu_clk           (c7_clk),
    .clu_rst_n         (c7_rst_n),

    .clu_s_tvalid      (c7_s_tvalid),
    .clu_s_tready      (c7_s_tready),
    .clu_s_tdata       (c7_s_tdata),
    .clu_s_tlast       (c7_s_tlast),
    .clu_s_tdest       (c7_s_tdest),
    .clu_s_tuser       (c7_s_tuser),
    .clu_s_tspace      (c7_s_tspace),

    .clu_m_tvalid      (c7_m_tvalid),
    .clu_m_tready      (c7_m_tready),
    .clu_m_tdata       (c7_m_tdata),
    .clu_m_tlast       (c7_m_tlast),
    .clu_m_tid         (c7_m_tid),
    .clu_m_tdest       (c7_m_tdest),
    .clu_m_tuser       (c7_m_tuser),

    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[127:112]),
    .scan_out          (scan_out[127:112])
  );

  // ============================================================
  // Own scan chains
  // ============================================================

  // Driven once scan insertion stitches the chains of the top's own registers
  assign scan_out[131:128] = '0;

endmodule
