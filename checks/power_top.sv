// ---------------------------------------------------------------
// power_top.sv  Bench wrapper that dumps the power window
// ---------------------------------------------------------------
`timescale 1ns/1ps

module power_top;

  chobe_ring_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  // The dump starts at the window, which leaves the table load out of the
  // file, and the run ends just after the window.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", dump_file)) dump_file = "power.vcd";
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns + 1.0);
      $display("POWER WINDOW %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
