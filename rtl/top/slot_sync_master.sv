// ---------------------------------------------------------------
// slot_sync_master.sv  Slot index and sync pulse for all stops
// ---------------------------------------------------------------
module slot_sync_master (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] slot_sync,
  output logic       request_slot,
  output logic       answer_slot
);

  // decode points
  // The pulse passes the root register, the fan-out register and the
  // input register of the stop, and the stop sees it at index 63.
  // The gateway strobes are registered once and decoded one index early.
  localparam logic [5:0] SYNC_DECODE    = 6'd60;
  localparam logic [5:0] REQUEST_DECODE = 6'd61;
  localparam logic [5:0] ANSWER_DECODE  = 6'd21;

  logic       rst_n_q;
  logic [5:0] index;
  logic       sync_root;

  // local reset register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // slot index
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      index <= '0;
    end else begin
      index <= index + 6'd1;
    end
  end

  // sync pulse root and fan-out
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sync_root <= 1'b0;
      slot_sync <= '0;
    end else begin
      sync_root <= (index == SYNC_DECODE);
      slot_sync <= {8{sync_root}};
    end
  end

  // gateway slot strobes
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      request_slot <= 1'b0;
      answer_slot  <= 1'b0;
    end else begin
      request_slot <= (index == REQUEST_DECODE);
      answer_slot  <= (index == ANSWER_DECODE);
    end
  end

endmodule
