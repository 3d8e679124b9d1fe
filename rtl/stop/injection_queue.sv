// ---------------------------------------------------------------
// injection_queue.sv  Four-flit queue from cluster to ring clock
// ---------------------------------------------------------------
module injection_queue (
  input  logic         scan_en,

  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_valid,
  input  logic [131:0] write_data,
  output logic         write_full,
  output logic [2:0]   write_count,

  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read_pop,
  output logic         read_empty,
  output logic         head_valid,
  output logic         next_valid,
  output logic [131:0] head_data,
  output logic [131:0] next_data
);

  // Entry layout: [131] last, [130:128] user, [127:0] payload.
  logic [131:0] entry [4];
  logic [2:0]   write_gray;
  logic [2:0]   read_gray;

  // ===============================================================
  // Write side (cluster clock)
  // ===============================================================

  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] read_gray_synced;
  logic [2:0] read_pointer_synced;

  sync_vector #(.WIDTH(3)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // gray to binary
  assign read_pointer_synced[2] = read_gray_synced[2];
  assign read_pointer_synced[1] = read_gray_synced[2] ^ read_gray_synced[1];
  assign read_pointer_synced[0] = read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0];

  assign write_count = write_pointer - read_pointer_synced;
  assign write_full  = write_count[2];

  assign write_pointer_next = write_pointer + 3'd1;

  logic write_pointer_clock;

  clock_gate u_write_pointer_gate (
    .clk         (write_clk),
    .enable      (write_valid | ~write_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock) begin
    if (!write_rst_n) begin
      write_pointer <= 3'd0;
      write_gray    <= 3'd0;
    end
    else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // entries
  logic       entries_clock;
  logic [3:0] entry_clock;

  clock_gate u_entries_gate (
    .clk         (write_clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (entries_clock)
  );

  for (genvar e = 0; e < 4; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (entries_clock),
      .enable      (write_valid & (write_pointer[1:0] == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [131:0] value;

    always_ff @(posedge entry_clock[e]) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  // ===============================================================
  // Read side (ring clock)
  // ===============================================================

  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [2:0] write_gray_synced;
  logic [2:0] write_pointer_synced;
  logic [2:0] available;
  logic [2:0] available_next;
  logic [2:0] write_gray_seen;

  sync_vector #(.WIDTH(3)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // gray to binary
  assign write_pointer_synced[2] = write_gray_synced[2];
  assign write_pointer_synced[1] = write_gray_synced[2] ^ write_gray_synced[1];
  assign write_pointer_synced[0] = write_gray_synced[2] ^ write_gray_synced[1] ^ write_gray_synced[0];

  assign read_pointer_next = read_pointer + {2'b00, read_pop};

  // Occupancy is registered, so a write is seen one cycle later than the
  // synchronizer gives it, and the inject selection has it early.
  assign available_next = write_pointer_synced - read_pointer_next;

  assign read_empty = available == 3'd0;

  // The entry after the head is read too, for a staging register that is
  // loaded in the cycle of a pop.
  logic [1:0] read_index;
  logic [1:0] read_index_after;

  assign read_index       = read_pointer[1:0];
  assign read_index_after = read_pointer[1:0] + 2'd1;


  assign head_valid = ~read_empty;
  assign next_valid = available >= 3'd2;
  assign head_data  = entry[read_index];
  assign next_data  = entry[read_index_after];

  logic read_pointer_clock;
  logic available_clock;

  clock_gate u_read_pointer_gate (
    .clk         (read_clk),
    .enable      (read_pop | ~read_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clock)
  );

  always_ff @(posedge read_pointer_clock) begin
    if (!read_rst_n) begin
      read_pointer <= 3'd0;
      read_gray    <= 3'd0;
    end
    else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // clocked on a pop or a write pointer that moved
  clock_gate u_available_gate (
    .clk         (read_clk),
    .enable      (read_pop | (write_gray_synced != write_gray_seen) | ~read_rst_n),
    .test_enable (scan_en),
    .gated_clk   (available_clock)
  );

  always_ff @(posedge available_clock) begin
    if (!read_rst_n) begin
      available       <= 3'd0;
      write_gray_seen <= 3'd0;
    end
    else begin
      available       <= available_next;
      write_gray_seen <= write_gray_synced;
    end
  end

  // ===============================================================
  // Checks
  // ===============================================================

  // A simulation may start from any state, so each side's checks begin
  // with its first reset.
  logic write_checking = 1'b0;
  logic read_checking  = 1'b0;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n)
      write_checking <= 1'b1;
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n)
      read_checking <= 1'b1;
  end

  always_ff @(posedge write_clk) begin
    if (write_rst_n && write_checking)
      assert (!(write_valid && write_full));
  end

  always_ff @(posedge read_clk) begin
    if (read_rst_n && read_checking)
      assert (!(read_pop && read_empty));
  end

endmodule
