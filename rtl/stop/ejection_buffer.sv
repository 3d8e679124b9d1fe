// ---------------------------------------------------------------
// ejection_buffer.sv  Shared ejection buffer, read stage, credit return
// ---------------------------------------------------------------
module ejection_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cw_write,
  input  logic [139:0] cw_data,
  input  logic         ccw_write,
  input  logic [139:0] ccw_data,
  output logic         cw_dropped,
  output logic         ccw_dropped,

  output logic [2:0]   read_source,
  output logic         read_best_effort,
  output logic [2:0]   read_connection,
  output logic         read_last,
  output logic         read_direction,
  input  logic         discard_all,
  input  logic         key_drop,
  input  logic         key_open,

  input  logic         output_full,
  output logic         output_write,
  output logic [139:0] output_data,

  output logic         read_taken,

  output logic         return_valid,
  output logic [2:0]   return_source,
  output logic [2:0]   return_connection,
  output logic         return_direction
);

  // Entry layout: [140] arrival direction, [139] best-effort, [138:136] source,
  // [135:133] connection, [132] last, [131] abort, [130:128] user, [127:0] payload.

  // ===============================================================
  // Write ports
  // ===============================================================

  logic [3:0]   count;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [140:0] entry [8];

  logic         stage_valid;
  logic [3:0]   held;
  logic         cw_accept;
  logic         ccw_accept;
  logic [2:0]   ccw_pointer;

  // The flit in the read stage still holds its place until it has moved.
  assign held = count + {3'b000, stage_valid};

  // cw is written first, so ccw sees the place that cw took
  assign cw_accept   = cw_write & (held < 4'd8);
  assign ccw_accept  = ccw_write & (cw_accept ? (held < 4'd7) : (held < 4'd8));
  assign cw_dropped  = cw_write & ~cw_accept;
  assign ccw_dropped = ccw_write & ~ccw_accept;
  assign ccw_pointer = write_pointer + {2'b00, cw_accept};

  // entry clock gates
  logic       entries_clock;
  logic [7:0] entry_write;
  logic [7:0] entry_from_cw;
  logic [7:0] entry_clock;

  clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (cw_accept | ccw_accept),
    .test_enable (scan_en),
    .gated_clk   (entries_clock)
  );

  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign entry_from_cw[e] = cw_accept & (write_pointer == 3'(e));
    assign entry_write[e]   = entry_from_cw[e] | (ccw_accept & (ccw_pointer == 3'(e)));

    clock_gate u_entry_gate (
      .clk         (entries_clock),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [140:0] value;

    always_ff @(posedge entry_clock[e]) begin
      if (entry_from_cw[e])
        value <= {1'b0, cw_data};
      else
        value <= {1'b1, ccw_data};
    end

    assign entry[e] = value;
  end

  // ===============================================================
  // Read stage
  // ===============================================================

  logic [140:0] stage;
  logic         stage_load;
  logic         discard;
  logic         close;

  assign read_source      = stage[138:136];
  assign read_best_effort = stage[139];
  assign read_connection  = stage[135:133];
  assign read_last        = stage[132];
  assign read_direction   = stage[140];

  // discard, close or move
  assign discard = discard_all | (key_drop & ~key_open);
  assign close   = ~discard_all & key_drop & key_open;

  // The stage waits for output space even for a flit that it discards,
  // which keeps the drop-state lookup off the occupancy path.
  assign read_taken   = stage_valid & ~output_full;
  assign output_write = read_taken & ~discard;

  assign stage_load = (count != 4'd0) & (~stage_valid | read_taken);

  // output queue entry
  logic [3:0] output_class;

  assign output_class = stage[139] ? 4'b1000 : {1'b0, stage[135:133]};

  always_comb begin
    if (close)
      output_data = {4'b1000, output_class, stage[138:136], 1'b1, 128'd0};
    else
      output_data = {stage[131:128], output_class, stage[138:136], stage[132], stage[127:0]};
  end

  // stage data
  logic stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage <= entry[read_pointer];
  end

  // ===============================================================
  // Occupancy and pointers
  // ===============================================================

  logic control_clock;
  logic [3:0] count_next;

  assign count_next = count + {3'b000, cw_accept} + {3'b000, ccw_accept} - {3'b000, stage_load};

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (cw_accept | ccw_accept | stage_valid | stage_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      count         <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      stage_valid   <= 1'b0;
    end
    else begin
      count         <= count_next;
      write_pointer <= write_pointer + {2'b00, cw_accept} + {2'b00, ccw_accept};
      read_pointer  <= read_pointer + {2'b00, stage_load};
      stage_valid   <= stage_load | (stage_valid & ~read_taken);
    end
  end

  // ===============================================================
  // Credit return
  // ===============================================================

  // Every flit that leaves the buffer returns its credit, discarded or not.
  // A guaranteed credit is set into the output register from this register.
  // A best-effort credit is counted as pending in the cycle that it leaves.
  logic return_clock;

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read_taken | return_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    if (!rst_n) begin
      return_valid      <= 1'b0;
      return_source     <= 3'd0;
      return_connection <= 3'd0;
      return_direction  <= 1'b0;
    end
    else begin
      return_valid      <= read_taken & ~stage[139];
      return_source     <= stage[138:136];
      return_connection <= stage[135:133];
      return_direction  <= stage[140];
    end
  end

  // ===============================================================
  // Checks
  // ===============================================================

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (held <= 4'd8);
  end

endmodule
