`timescale 1ns/1ps

// The workload bench, with the netlist's activity written for one window of time
module power_window;

  rfi_canceller_tb bench ();

  real start_ns;
  real end_ns;
  string activity;

  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("activity=%s", activity)) begin
      #(start_ns);
      $dumpfile(activity);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("activity: %s from %0.3f to %0.3f ns", activity, start_ns, end_ns);
      $finish;
    end
  end

endmodule
