// ---------------------------------------------------------------
// configuration_model.sv  Expected tables and connection registers
// ---------------------------------------------------------------
`timescale 1ns/1ps

package configuration_model_pkg;
  import bench_pkg::*;

  class configuration_model;

    register_model conn  [STOPS][CONNECTIONS];
    register_model be    [STOPS][STOPS];
    logic [6:0]    table_entry [STOPS][2][SLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      register_model zero;
      zero = '{default: 0};
      for (int k = 0; k < STOPS; k++) begin
        for (int c = 0; c < CONNECTIONS; c++) conn[k][c] = zero;
        for (int t = 0; t < STOPS; t++) be[k][t] = zero;
        for (int i = 0; i < SLOTS; i++) begin
          table_entry[k][0][i] = '0;
          table_entry[k][1][i] = '0;
        end
      end
    endfunction

    // An accepted write
    function void write(int stop, logic [7:0] address, logic [111:0] value);
      if (address < 8'h08) begin
        for (int j = 0; j < 16; j++)
          table_entry[stop][int'(address[2])][16 * int'(address[1:0]) + j] = value[7 * j +: 7];
      end else if (address >= ADDRESS_CONN && address < ADDRESS_CONN + CONNECTIONS) begin
        conn[stop][address - ADDRESS_CONN] = register_fields(value);
      end else if (address >= ADDRESS_BE && address < ADDRESS_BE + 8) begin
        be[stop][address - ADDRESS_BE] = register_fields(value);
      end
    endfunction

    function logic [111:0] table_block(int stop, int direction, int block);
      logic [111:0] word;
      word = '0;
      for (int j = 0; j < 16; j++) word[7 * j +: 7] = table_entry[stop][direction][16 * block + j];
      return word;
    endfunction

    static function int hops(int source, int dest, int direction);
      return direction == 0 ? (dest - source + STOPS) % STOPS : (source - dest + STOPS) % STOPS;
    endfunction

    static function int step(int stop, int direction, int count);
      return direction == 0 ? (stop + count) % STOPS : (stop - count + STOPS) % STOPS;
    endfunction

    // Credits granted into a stop by every enabled connection
    function int credits_into(int dest);
      int total;
      total = 0;
      for (int k = 0; k < STOPS; k++) begin
        for (int c = 0; c < CONNECTIONS; c++)
          if (conn[k][c].enable && int'(conn[k][c].dest) == dest) total += int'(conn[k][c].limit);
        if (be[k][dest].enable && k != dest) total += int'(be[k][dest].limit);
      end
      return total;
    endfunction

    // Owned entries of a stop that a passing guaranteed flit meets
    function int conflicts(int stop);
      int count;
      count = 0;
      for (int k = 0; k < STOPS; k++)
        for (int direction = 0; direction < 2; direction++)
          for (int i = 0; i < SLOTS; i++) begin
            logic [6:0] entry;
            int         connection;
            int         span;
            int         h;
            entry      = table_entry[k][direction][i];
            connection = int'(entry[5:3]);
            if (!entry[6] || connection >= CONNECTIONS) continue;
            if (!conn[k][connection].enable || conn[k][connection].direction != direction) continue;
            span = hops(k, int'(conn[k][connection].dest), direction);
            h    = hops(k, stop, direction);
            if (h >= 1 && h < span && table_entry[stop][direction][(i + 3 * h) % SLOTS][6]) count++;
          end
      return count;
    endfunction

  endclass

endpackage
