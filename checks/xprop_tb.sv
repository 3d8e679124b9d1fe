// ---------------------------------------------------------------
// xprop_tb.sv  Unknown control outputs of chobe_ring after reset
// ---------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  localparam int    CONNECTIONS   = ring_config::CONNECTIONS;
  localparam real   RING_PERIOD   = 0.943;
  localparam real   SCAN_PERIOD   = 10.0;
  localparam real   RESET_LENGTH  = 40.0;
  localparam int    CHECK_CYCLES  = 256;

  // ===============================================================
  // Clocks, resets and test controls
  // ===============================================================
  logic         ring_clk   = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [131:0] scan_in    = '0;
  logic [131:0] scan_out;
  logic [7:0]   stop_fault;

  logic         cluster_clk   [8];
  logic         cluster_rst_n [8];

  // ===============================================================
  // Host ports
  // ===============================================================
  logic         host_s_tvalid = 1'b0;
  logic         host_s_tready;
  logic [127:0] host_s_tdata  = '0;
  logic [2:0]   host_s_tdest  = '0;
  logic         host_m_tvalid;
  logic         host_m_tready = 1'b0;
  logic [127:0] host_m_tdata;
  logic [2:0]   host_m_tid;

  // ===============================================================
  // Cluster ports
  // ===============================================================
  logic                 s_tvalid [8];
  logic                 s_tready [8];
  logic [127:0]         s_tdata  [8];
  logic                 s_tlast  [8];
  logic [3:0]           s_tdest  [8];
  logic [2:0]           s_tuser  [8];
  logic [CONNECTIONS:0] s_tspace [8];
  logic                 m_tvalid [8];
  logic                 m_tready [8];
  logic [127:0]         m_tdata  [8];
  logic                 m_tlast  [8];
  logic [2:0]           m_tid    [8];
  logic [3:0]           m_tdest  [8];
  logic [3:0]           m_tuser  [8];

`define CLUSTER_PORTS(k) \
    .c``k``_clk      (cluster_clk[k]), \
    .c``k``_rst_n    (cluster_rst_n[k]), \
    .c``k``_s_tvalid (s_tvalid[k]), \
    .c``k``_s_tready (s_tready[k]), \
    .c``k``_s_tdata  (s_tdata[k]), \
    .c``k``_s_tlast  (s_tlast[k]), \
    .c``k``_s_tdest  (s_tdest[k]), \
    .c``k``_s_tuser  (s_tuser[k]), \
    .c``k``_s_tspace (s_tspace[k]), \
    .c``k``_m_tvalid (m_tvalid[k]), \
    .c``k``_m_tready (m_tready[k]), \
    .c``k``_m_tdata  (m_tdata[k]), \
    .c``k``_m_tlast  (m_tlast[k]), \
    .c``k``_m_tid    (m_tid[k]), \
    .c``k``_m_tdest  (m_tdest[k]), \
    .c``k``_m_tuser  (m_tuser[k])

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
    `CLUSTER_PORTS(0),
    `CLUSTER_PORTS(1),
    `CLUSTER_PORTS(2),
    `CLUSTER_PORTS(3),
    `CLUSTER_PORTS(4),
    `CLUSTER_PORTS(5),
    `CLUSTER_PORTS(6),
    `CLUSTER_PORTS(7)
  );

  // ===============================================================
  // Clock generation
  // ===============================================================
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Cluster clocks run at their fastest, each with a phase of its own.
  for (genvar k = 0; k < 8; k++) begin : g_cluster_clock
    initial begin
      cluster_clk[k] = 1'b0;
      #(0.11 * k);
      forever #0.5 cluster_clk[k] = ~cluster_clk[k];
    end
  end

  // ===============================================================
  // Unknown control outputs
  // ===============================================================
  int unknown = 0;
  int unknown_samples [string];
  realtime first_unknown [string];

  task automatic check_output(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name]   = $realtime;
      end
      unknown_samples[name]++;
      unknown++;
    end
  endtask

  task automatic check_outputs();
    check_output("host_s_tready", host_s_tready);
    check_output("host_m_tvalid", host_m_tvalid);
    check_output("host_m_tid",    host_m_tid);
    check_output("stop_fault",    stop_fault);
    for (int k = 0; k < 8; k++) begin
      check_output($sformatf("c%0d_s_tready", k), s_tready[k]);
      check_output($sformatf("c%0d_s_tspace", k), s_tspace[k]);
      check_output($sformatf("c%0d_m_tvalid", k), m_tvalid[k]);
      check_output($sformatf("c%0d_m_tlast",  k), m_tlast[k]);
      check_output($sformatf("c%0d_m_tid",    k), m_tid[k]);
      check_output($sformatf("c%0d_m_tdest",  k), m_tdest[k]);
      check_output($sformatf("c%0d_m_tuser",  k), m_tuser[k]);
    end
  endtask

  // ===============================================================
  // Sequence
  // ===============================================================
  initial begin
    for (int k = 0; k < 8; k++) begin
      cluster_rst_n[k] = 1'b0;
      s_tvalid[k]      = 1'b0;
      s_tdata[k]       = '0;
      s_tlast[k]       = 1'b0;
      s_tdest[k]       = '0;
      s_tuser[k]       = '0;
      m_tready[k]      = 1'b0;
    end

    // The minimum length is 24 cycles of the slowest clock, here 1 ns.
    #RESET_LENGTH;
    check_outputs();

    for (int k = 0; k < 8; k++) cluster_rst_n[k] = 1'b1;
    ring_rst_n = 1'b1;

    // Sample away from every clock edge
    repeat (CHECK_CYCLES) begin
      @(negedge ring_clk);
      #0.2;
      check_outputs();
    end

    foreach (unknown_samples[name]) begin
      $display("unknown: %s from %0.1f ns, %0d samples", name, first_unknown[name], unknown_samples[name]);
    end
    $display("FIGURE xprop_unknown_outputs %0d", unknown_samples.num());
    $display("FIGURE xprop_unknown_samples %0d", unknown);
    if (unknown == 0) begin
      $display("PASS check-xprop");
    end else begin
      $display("FAIL check-xprop: %0d unknown control output samples", unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
