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
      if ($test$plusargs("commit_in_idle")) begin
        idle_commit();
      end else begin
        $dumpfile(activity);
        $dumpvars(0, bench.dut);
        #(end_ns - start_ns);
        $dumpflush;
        $display("activity: %s from %0.3f to %0.3f ns", activity, start_ns, end_ns);
      end
      $finish;
    end
  end

  // Idle with a commit pending
  bit watching;
  int edges;
  int beats;
  int not_ready;

  // Beats and in_ready through the dump
  always @(posedge bench.clk) begin
    if (watching) begin
      edges++;
      if (bench.dut.in_valid !== 1'b0) beats++;
      if (bench.dut.in_ready !== 1'b1) not_ready++;
    end
  end

  function automatic void commit_failed(string message);
    $display("FAIL idle commit: %s", message);
    $fatal(1);
  endfunction

  // Beats have come since the reset, so the core takes this COMMIT only with the next in_sym
  // tone. We start the dump once the request has reached the core (the bench's pend_arrival),
  // so that take_armed is high on every clk edge of it and both STATUS reads fall outside it.
  task automatic idle_commit();
    realtime written;
    realtime first_read;
    realtime dump_start;
    logic [31:0] status;

    bench.commit(0);
    written = bench.last_commit_written;
    bench.read_status(status);
    first_read = bench.access_sampled;
    if (status[0] !== 1'b1)
      commit_failed($sformatf("STATUS reads 0x%08h at %0.3f ns, right after the COMMIT at %0.3f ns", status, first_read, written));
    if (bench.pend_arrival > $realtime) #(bench.pend_arrival - $realtime);
    @(posedge bench.clk);
    dump_start = $realtime;
    if (dump_start >= end_ns)
      commit_failed($sformatf("the commit settles at %0.3f ns, after the window ends at %0.3f ns", dump_start, end_ns));

    $dumpfile(activity);
    $dumpvars(0, bench.dut);
    watching = 1;

    // Still pending at the end: the simulator counts activity up to $finish, so this last
    // STATUS read lies inside the window, and its few bus cycles are counted with it
    #(end_ns - dump_start - 25.0);
    bench.read_status(status);
    if (status[0] !== 1'b1)
      commit_failed($sformatf("STATUS reads 0x%08h at %0.3f ns, at the end of the window: the commit was taken inside it",
                              status, bench.access_sampled));
    if ($realtime > end_ns)
      commit_failed($sformatf("the last STATUS read ends at %0.3f ns, after the window", $realtime));
    #(end_ns - $realtime);
    watching = 0;
    $dumpflush;
    $display("activity: %s from %0.3f to %0.3f ns", activity, dump_start, end_ns);
    if (bench.last_commit_written != written)
      commit_failed($sformatf("a COMMIT at %0.3f ns follows the one at %0.3f ns", bench.last_commit_written, written));
    if (beats != 0) commit_failed($sformatf("in_valid high on %0d of %0d clk edges of the window", beats, edges));
    if (not_ready != 0) commit_failed($sformatf("in_ready low on %0d of %0d clk edges of the window", not_ready, edges));
    if (bench.errors != 0) commit_failed($sformatf("the bench counts %0d errors", bench.errors));
    $display("idle commit: COMMIT at %0.3f ns, STATUS[0] set at %0.3f and %0.3f ns, in_valid low and in_ready high on all %0d clk edges of the dump",
             written, first_read, bench.access_sampled, edges);
    $display("FIGURE idle_commit_start_ns %0.3f", dump_start);
    $display("FIGURE idle_commit_end_ns %0.3f", end_ns);
  endtask

endmodule
