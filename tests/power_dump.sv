// ============================================================================
// power_dump.sv  Value change dump of the bench over one window
// ============================================================================

`timescale 1ns/1ps

module power_dump;

  wcb_tb u_bench ();

  real   from_ns;
  real   to_ns;
  string file;

  // The run ends with the window, so each window takes a run of its own.
  initial begin
    if ($value$plusargs("vcd=%s", file) && $value$plusargs("vcd_from_ns=%f", from_ns)
        && $value$plusargs("vcd_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, u_bench.dut.u_netlist);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER window %0.1f %0.1f written", from_ns, to_ns);
      $finish;
    end
  end

endmodule
