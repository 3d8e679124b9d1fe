// ---------------------------------------------------------------
// ejection_buffer.sv  Shared ejection buffer, read stage, credit return
// ---------------------------------------------------------------
module ejection_buffer #(
  parameter int CONNECTIONS = 5
) (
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

  // Entry layout: [141] behind a drop, [140] arrival direction, [139] best-effort,
  // [138:136] source, [135:133] connection, [132] last, [131] abort, [130:128] user,
  // [127:0] payload.

  // ===============================================================
  // Write ports
  // ===============================================================

  logic [3:0]   count;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [141:0] entry [8];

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

  // ===============================================================
  // Drop marks
  // ===============================================================

  // A dropped flit marks its source and class, and their flits are written
  // marked from then on, up to and including the next one with last. The
  // read port treats a marked flit as in drop state, so the flits of that
  // source and class that were buffered before the drop still leave first.
  localparam int CLASSES = CONNECTIONS + 1;

  function automatic logic [CLASSES-1:0] class_select(input logic best_effort, input logic [2:0] connection);
    class_select = '0;
    if (best_effort)
      class_select[CLASSES-1] = 1'b1;
    else
      for (int c = 0; c < CONNECTIONS; c++)
        class_select[c] = connection == 3'(c);
  endfunction

  logic [7:0][CLASSES-1:0] dropping;
  logic [CLASSES-1:0]      cw_class;
  logic [CLASSES-1:0]      ccw_class;
  logic                    cw_marked;
  logic                    ccw_marked;
  logic                    cw_last_written;
  logic                    ccw_last_written;

  assign cw_class  = class_select(cw_data[139], cw_data[135:133]);
  assign ccw_class = class_select(ccw_data[139], ccw_data[135:133]);

  // One source and class never arrives on both rings in one cycle, since a
  // direction is changed only while its connection is idle.
  assign cw_marked        = |(dropping[cw_data[138:136]] & cw_class);
  assign ccw_marked       = |(dropping[ccw_data[138:136]] & ccw_class);
  assign cw_last_written  = cw_accept & cw_data[132];
  assign ccw_last_written = ccw_accept & ccw_data[132];

  // Each mark is updated from its own key decode, and the enable from any
  // mark, not through the lookup, to keep the path from the lane short.
  logic drop_clock;

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (cw_dropped | ccw_dropped | ((cw_last_written | ccw_last_written) & (|dropping)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clock)
  );

  // a drop wins over a last on the other ring, which was ahead of it
  for (genvar s = 0; s < 8; s++) begin : g_source
    for (genvar k = 0; k < CLASSES; k++) begin : g_class
      logic cw_hit;
      logic ccw_hit;

      assign cw_hit  = (cw_data[138:136] == 3'(s)) & cw_class[k];
      assign ccw_hit = (ccw_data[138:136] == 3'(s)) & ccw_class[k];

      always_ff @(posedge drop_clock) begin
        if (!rst_n)
          dropping[s][k] <= 1'b0;
        else if ((cw_dropped & cw_hit) | (ccw_dropped & ccw_hit))
          dropping[s][k] <= 1'b1;
        else if ((cw_last_written & cw_hit) | (ccw_last_written & ccw_hit))
          dropping[s][k] <= 1'b0;
      end
    end
  end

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

    logic [141:0] value;

    always_ff @(posedge entry_clock[e]) begin
      if (entry_from_cw[e])
        value <= {cw_marked, 1'b0, cw_data};
      else
        value <= {ccw_marked, 1'b1, ccw_data};
    end

    assign entry[e] = value;
  end

  // ===============================================================
  // Read stage
  // ===============================================================

  logic [141:0] stage;
  logic         stage_load;
  logic         in_drop;
  logic         discard;
  logic         close;

  assign read_source      = stage[138:136];
  assign read_best_effort = stage[139];
  assign read_connection  = stage[135:133];
  assign read_direction   = stage[140];

  // A marked flit also ends the open packet and the drop state of the
  // packet state, because the marks carry the drop on to the packet's last.
  assign read_last        = stage[132] | stage[141];

  // discard, close or move
  assign in_drop = key_drop | stage[141];
  assign discard = discard_all | (in_drop & ~key_open);
  assign close   = ~discard_all & in_drop & key_open;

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

  // A simulation may start from any state, so the checks begin with the
  // first reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking)
      assert (held <= 4'd8);
  end

endmodule
