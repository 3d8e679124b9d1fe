// ---------------------------------------------------------------
// config_decoder.sv  Configuration requests, register map, read answers
// ---------------------------------------------------------------
module config_decoder #(
  parameter int CONNECTIONS = 5
) (
  input  logic [2:0]                   stop_id,
  input  logic                         request_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                 request_payload,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]                   cw_table_write,
  output logic [3:0]                   ccw_table_write,
  output logic [1:0]                   table_readback_block,
  input  logic [111:0]                 cw_table_readback,
  input  logic [111:0]                 ccw_table_readback,

  output logic [CONNECTIONS-1:0]       connection_write,
  output logic [7:0]                   best_effort_write,
  output logic [111:0]                 write_data,
  input  logic                         write_refused,
  input  logic [CONNECTIONS-1:0][22:0] connection_readback,
  input  logic [7:0][22:0]             best_effort_readback,

  output logic [4:0]                   fault_clear,
  input  logic [4:0]                   fault_flags,
  output logic                         config_fault,

  output logic [143:0]                 answer_flit
);

  // ===============================================================
  // Request fields
  // ===============================================================

  logic       write;
  logic [7:0] address;
  logic       write_request;

  assign write         = request_payload[127];
  assign address       = request_payload[119:112];
  assign write_data    = request_payload[111:0];
  assign write_request = request_valid & write;

  // ===============================================================
  // Address decode
  // ===============================================================

  logic                   table_hit;
  logic [CONNECTIONS-1:0] connection_hit;
  logic [7:0]             best_effort_hit;
  logic                   fault_hit;
  logic                   id_hit;
  logic                   address_valid;

  assign table_hit = address[7:3] == 5'b00000;

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_connection
    assign connection_hit[c] = address == 8'(8'h10 + c);
  end

  for (genvar t = 0; t < 8; t++) begin : g_best_effort
    assign best_effort_hit[t] = address == 8'(8'h20 + t);
  end

  assign fault_hit     = address == 8'h30;
  assign id_hit        = address == 8'h31;
  assign address_valid = table_hit | (|connection_hit) | (|best_effort_hit) | fault_hit | id_hit;

  // ===============================================================
  // Writes
  // ===============================================================

  for (genvar b = 0; b < 4; b++) begin : g_block
    assign cw_table_write[b]  = write_request & table_hit & ~address[2] & (address[1:0] == 2'(b));
    assign ccw_table_write[b] = write_request & table_hit & address[2] & (address[1:0] == 2'(b));
  end

  assign connection_write  = {CONNECTIONS{write_request}} & connection_hit;
  assign best_effort_write = {8{write_request}} & best_effort_hit;
  assign fault_clear       = {5{write_request & fault_hit}} & request_payload[4:0];

  assign config_fault = request_valid & (~address_valid | (write & write_refused));

  // ===============================================================
  // Read answer
  // ===============================================================

  // Kept to one level of sixteen-entry blocks, since the answer reaches
  // the output register in the cycle of the request.
  logic [111:0] read_value;

  assign table_readback_block = address[1:0];

  always_comb begin
    read_value = '0;

    if (table_hit)
      read_value = address[2] ? ccw_table_readback : cw_table_readback;

    for (int c = 0; c < CONNECTIONS; c++)
      if (connection_hit[c])
        read_value = {89'd0, connection_readback[c]};

    for (int t = 0; t < 8; t++)
      if (best_effort_hit[t])
        read_value = {89'd0, best_effort_readback[t]};

    if (fault_hit)
      read_value = {107'd0, fault_flags};

    if (id_hit)
      read_value = {101'd0, 3'(CONNECTIONS), 5'd0, stop_id};
  end

  // type 3, destination 0, last
  assign answer_flit = {2'b11, 3'd0, stop_id, 3'd0, 1'b1, 1'b0, 3'd0,
                        1'b0, 7'd0, address, read_value};

endmodule
