// ---------------------------------------------------------------
// slot_counter.sv  Slot index, table read index and sync check
// ---------------------------------------------------------------
module slot_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       slot_sync,
  input  logic       read_enable,
  output logic [5:0] slot_index,
  output logic [5:0] ahead_index,
  output logic       read_current,
  output logic       sync_error
);

  // ===============================================================
  // Slot index
  // ===============================================================

  logic [5:0] index_next;

  assign index_next = slot_sync ? 6'd0 : slot_index + 6'd1;
  assign sync_error = slot_sync & (slot_index != 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_index <= 6'd0;
    else
      slot_index <= index_next;
  end

  // ===============================================================
  // Table read index
  // ===============================================================

  // Each table registers the entry of ahead_index (slot index plus two),
  // which the staging select uses in the next cycle. Both are held while
  // no queue holds data, so the entry is stale for two cycles after they
  // resume. read_current marks the cycles in which it is not.
  logic read_clock;
  logic read_enable_last;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n)
      ahead_index <= 6'd2;
    else
      ahead_index <= index_next + 6'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_last <= 1'b1;
      read_current     <= 1'b1;
    end
    else begin
      read_enable_last <= read_enable;
      read_current     <= read_enable & read_enable_last;
    end
  end

endmodule
