// ============================================================================
// lme_power_tb.sv  Workload activity of one window for power
// ============================================================================

`timescale 1ns/1ps

module lme_power_tb;

  lme_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  // The run ends with the window, because only its activity is wanted
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) &&
        $value$plusargs("dump_to_ns=%f", to_ns) &&
        $value$plusargs("dump_file=%s", dump_file)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER window %0.1f %0.1f ns in %s", from_ns, to_ns, dump_file);
      $finish;
    end
  end

endmodule
