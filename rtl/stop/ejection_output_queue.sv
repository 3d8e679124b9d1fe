// ---------------------------------------------------------------
// ejection_output_queue.sv  Eight-flit queue from ring to cluster clock
// ---------------------------------------------------------------
module ejection_output_queue (
  input  logic         scan_en,

  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_valid,
  input  logic [139:0] write_data,
  output logic         write_full,

  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read_pop,
  output logic         read_valid,
  output logic [139:0] read_data
);

  logic [139:0] entry [8];
  logic [3:0]   write_gray;
  logic [3:0]   read_gray;

  // ===============================================================
  // Write side (ring clock)
  // ===============================================================

  logic [3:0] write_pointer;
  logic [3:0] read_gray_synced;
  logic [3:0] read_pointer_synced;
  logic [3:0] write_pointer_next;

  sync_vector #(.WIDTH(4)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // gray to binary
  for (genvar b = 0; b < 4; b++) begin : g_read_binary
    assign read_pointer_synced[b] = ^read_gray_synced[3:b];
  end

  assign write_full = (write_pointer[3] != read_pointer_synced[3])
                    & (write_pointer[2:0] == read_pointer_synced[2:0]);

  assign write_pointer_next = write_pointer + 4'd1;

  logic write_pointer_clock;

  clock_gate u_write_pointer_gate (
    .clk         (write_clk),
    .enable      (write_valid | ~write_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock) begin
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end
    else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // entries
  logic       entries_clock;
  logic [7:0] entry_clock;

  clock_gate u_entries_gate (
    .clk         (write_clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (entries_clock)
  );

  for (genvar e = 0; e < 8; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (entries_clock),
      .enable      (write_valid & (write_pointer[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [139:0] value;

    always_ff @(posedge entry_clock[e]) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  // ===============================================================
  // Read side (cluster clock)
  // ===============================================================

  logic [3:0] read_pointer;
  logic [3:0] write_gray_synced;
  logic [3:0] write_pointer_synced;
  logic [3:0] read_pointer_next;

  sync_vector #(.WIDTH(4)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // gray to binary
  for (genvar b = 0; b < 4; b++) begin : g_write_binary
    assign write_pointer_synced[b] = ^write_gray_synced[3:b];
  end

  assign read_valid = write_pointer_synced != read_pointer;
  assign read_data  = entry[read_pointer[2:0]];

  assign read_pointer_next = read_pointer + 4'd1;

  logic read_pointer_clock;

  clock_gate u_read_pointer_gate (
    .clk         (read_clk),
    .enable      (read_pop | ~read_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clock)
  );

  always_ff @(posedge read_pointer_clock) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end
    else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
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
      assert (!(read_pop && !read_valid));
  end

endmodule
