// ---------------------------------------------------------------
// bench_pkg.sv  Testbench constants, records and payload hash
// ---------------------------------------------------------------
package bench_pkg;

  // ===============================================================
  // Sizes
  // ===============================================================
  localparam int STOPS       = 8;
  localparam int SLOTS       = 64;
`ifdef BENCH_CONNECTIONS
  localparam int CONNECTIONS = `BENCH_CONNECTIONS;
`else
  localparam int CONNECTIONS = 5;
`endif
  localparam int STREAMS     = 16;
  localparam int BEST_EFFORT = 7;

  // ===============================================================
  // Register map
  // ===============================================================
  localparam logic [7:0] ADDRESS_CW_TABLE  = 8'h00;
  localparam logic [7:0] ADDRESS_CCW_TABLE = 8'h04;
  localparam logic [7:0] ADDRESS_CONN      = 8'h10;
  localparam logic [7:0] ADDRESS_BE        = 8'h20;
  localparam logic [7:0] ADDRESS_FAULT     = 8'h30;
  localparam logic [7:0] ADDRESS_ID        = 8'h31;

  localparam int FAULT_SCHEDULE = 0;
  localparam int FAULT_CREDIT   = 1;
  localparam int FAULT_SYNC     = 2;
  localparam int FAULT_TDEST    = 3;
  localparam int FAULT_CONFIG   = 4;

  // ===============================================================
  // Timing
  // ===============================================================
  localparam int LOOP_SHORTEST                = 29;
  localparam int RELEASE_EDGES                = 4;
  localparam int QUARTER_BEST_EFFORT_INTERVAL = 128;

  // ===============================================================
  // Records
  // ===============================================================
  // One accepted input transfer. The index in its stream queue is
  // also carried in the payload, so a delivery finds its record.
  typedef struct {
    logic [127:0] data;
    bit           last;
    logic [2:0]   user;
    bit           head;
    int           dest;
    bit           drop;
    bit           may_lose;
    bit           delivered;
    bit           lost;
    longint       accepted;
  } sent_record;

  // Connection or best-effort register as the bench expects it
  typedef struct {
    bit         enable;
    bit         direction;
    logic [2:0] dest;
    logic [3:0] limit;
  } register_model;

  // ===============================================================
  // Payload
  // ===============================================================
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // The 32-bit key (source, TDEST, index) goes through a bijection, so
  // every payload bit toggles like random data and the key can still be
  // recovered from the low word.
  localparam logic [31:0] KEY_OFFSET         = 32'h9E37_79B9;
  localparam logic [31:0] MIX_FIRST          = 32'h85EB_CA6B;
  localparam logic [31:0] MIX_SECOND         = 32'hC2B2_AE35;
  localparam logic [31:0] MIX_FIRST_INVERSE  = 32'hA5CB_9243;
  localparam logic [31:0] MIX_SECOND_INVERSE = 32'h7ED1_B41D;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value + KEY_OFFSET;
    x = (x ^ (x >> 16)) * MIX_FIRST;
    x = (x ^ (x >> 13)) * MIX_SECOND;
    return x ^ (x >> 16);
  endfunction

  function automatic logic [31:0] unmix32(logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * MIX_SECOND_INVERSE;
    x = x ^ (x >> 13) ^ (x >> 26);
    x = x * MIX_FIRST_INVERSE;
    x = x ^ (x >> 16);
    return x - KEY_OFFSET;
  endfunction

  function automatic logic [127:0] payload(int source, int tdest, int index);
    logic [31:0] key;
    logic [63:0] upper;
    logic [63:0] middle;
    key    = {5'd0, 3'(source), 4'(tdest), 20'(index)};
    upper  = mix64({32'h5a5a_0001, key});
    middle = mix64({32'hc3c3_0002, key});
    return {upper, middle[63:32], mix32(key)};
  endfunction

  function automatic logic [31:0] payload_key(logic [127:0] data);
    return unmix32(data[31:0]);
  endfunction

  function automatic int payload_source(logic [127:0] data);
    logic [31:0] key;
    key = payload_key(data);
    return int'(key[26:24]);
  endfunction

  function automatic int payload_tdest(logic [127:0] data);
    logic [31:0] key;
    key = payload_key(data);
    return int'(key[23:20]);
  endfunction

  function automatic int payload_index(logic [127:0] data);
    logic [31:0] key;
    key = payload_key(data);
    return int'(key[19:0]);
  endfunction

  // ===============================================================
  // Configuration payloads
  // ===============================================================
  function automatic logic [127:0] write_request(logic [7:0] address, logic [111:0] value);
    return {1'b1, 7'd0, address, value};
  endfunction

  function automatic logic [127:0] read_request(logic [7:0] address);
    return {1'b0, 7'd0, address, 112'd0};
  endfunction

  function automatic logic [111:0] register_word(register_model value);
    logic [111:0] word;
    word       = '0;
    word[0]    = value.enable;
    word[1]    = value.direction;
    word[4:2]  = value.dest;
    word[11:8] = value.limit;
    return word;
  endfunction

  function automatic register_model register_fields(logic [111:0] word);
    register_model value;
    value.enable    = word[0];
    value.direction = word[1];
    value.dest      = word[4:2];
    value.limit     = word[11:8];
    return value;
  endfunction

endpackage
