// ---------------------------------------------------------------
// slot_table.sv  Sixty-four entry slot table of one direction
// ---------------------------------------------------------------
module slot_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   write_block,
  input  logic [111:0] write_data,
  input  logic [1:0]   readback_block,
  output logic [111:0] readback_data,

  input  logic         read_enable,
  input  logic [5:0]   ahead_index,
  output logic [6:0]   read_entry,
  input  logic [5:0]   slot_index,
  output logic         slot_owned
);

  // Entry layout: [6] own, [5:3] connection, [2:0] reach.
  logic [6:0] entry [64];

  // ===============================================================
  // Configuration write, one block of sixteen
  // ===============================================================

  logic [3:0] block_clock;

  for (genvar b = 0; b < 4; b++) begin : g_block
    clock_gate u_block_gate (
      .clk         (clk),
      .enable      (write_block[b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (block_clock[b])
    );

    for (genvar j = 0; j < 16; j++) begin : g_entry
      logic [6:0] value;

      always_ff @(posedge block_clock[b]) begin
        if (!rst_n)
          value <= 7'd0;
        else
          value <= write_data[7 * j +: 7];
      end

      assign entry[16 * b + j] = value;
    end
  end

  // ===============================================================
  // Reads
  // ===============================================================

  // block read-back
  always_comb begin
    for (int j = 0; j < 16; j++)
      readback_data[7 * j +: 7] = entry[{readback_block, 4'(j)}];
  end

  // Staging read, one cycle ahead. A write in this cycle to the entry
  // read is taken from the request, since the table shows it next cycle.
  logic [6:0] ahead_entry;
  logic       read_clock;

  always_comb begin
    if (write_block[ahead_index[5:4]])
      ahead_entry = write_data[7 * ahead_index[3:0] +: 7];
    else
      ahead_entry = entry[ahead_index];
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n)
      read_entry <= 7'd0;
    else
      read_entry <= ahead_entry;
  end

  // Ownership of the current slot is read on its own, always live, so the
  // schedule check runs while the staging read is held.
  assign slot_owned = entry[slot_index][6];

endmodule
