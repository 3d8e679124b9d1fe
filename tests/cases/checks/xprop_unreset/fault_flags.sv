// ---------------------------------------------------------------
// fault_flags.sv  Fault flags whose stop fault output has no reset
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
  input  logic       cluster_in_reset,
  input  logic       config_fault,
  input  logic [4:0] clear,

  output logic [4:0] flags,
  output logic       stop_fault
);

  logic [4:0] events;

  assign events = {config_fault, tdest_fault, sync_fault, credit_fault, schedule_fault};

  always_ff @(posedge clk) begin
    if (!rst_n) flags <= '0;
    else        flags <= (flags & ~clear) | events;
  end

  // The sticky output is never reset, so it stays unknown.
  always_ff @(posedge clk) begin
    stop_fault <= stop_fault | (|events);
  end

endmodule
