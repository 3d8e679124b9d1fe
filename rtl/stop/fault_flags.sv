// ---------------------------------------------------------------
// fault_flags.sv  Sticky fault flags and stop fault output
// ---------------------------------------------------------------
module fault_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       schedule_fault,
  input  logic       credit_fault,
  input  logic       sync_fault,
  input  logic       tdest_fault,
  input  logic       tdest_toggle,
  output logic       tdest_acknowledge,
  input  logic       cluster_in_reset,
  input  logic       config_fault,
  input  logic [4:0] clear,

  output logic [4:0] flags,
  output logic       stop_fault
);

  // ===============================================================
  // Cluster side TDEST faults
  // ===============================================================

  logic toggle_synced;
  logic toggle_seen;
  logic cluster_fault;

  sync_vector #(.WIDTH(1)) u_toggle_sync (
    .clk (clk),
    .d   (tdest_toggle),
    .q   (toggle_synced)
  );

  // Follows the synchronizer through reset too, so no edge is seen when
  // reset ends. It also answers the cluster side, which sends no new
  // request until this register has followed the last one.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synced;
  end

  assign tdest_acknowledge = toggle_seen;

  // A cluster reset clears the toggle, which is no fault. The ring side
  // sees the cluster reset before the cleared toggle has crossed.
  assign cluster_fault = (toggle_synced ^ toggle_seen) & ~cluster_in_reset;

  // ===============================================================
  // Flags
  // ===============================================================

  logic [4:0] events;
  logic [4:0] flags_next;
  logic       flags_clock;

  assign events     = {config_fault, tdest_fault | cluster_fault, sync_fault, credit_fault, schedule_fault};
  assign flags_next = events | (flags & ~clear);

  clock_gate u_flags_gate (
    .clk         (clk),
    .enable      ((|events) | (|clear) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (flags_clock)
  );

  always_ff @(posedge flags_clock) begin
    if (!rst_n) begin
      flags      <= 5'd0;
      stop_fault <= 1'b0;
    end
    else begin
      flags      <= flags_next;
      stop_fault <= |flags_next;
    end
  end

endmodule
