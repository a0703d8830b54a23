`timescale 1ns/1ps

// Clock-gate probe
//
// Idle power is a requirement, so in the workload's idle stretch every clock gate must be
// closed: the unit gates of rtl/rfi_canceller.sv and the write gates of each register-file
// slice. The write gates must also open exactly on the edges that write their storage. No port
// shows either, so this probe is bound to the kit's clock gating cell, which every
// rfi_clock_gate instantiates, and reports to the bench through rfi_tb_pkg.
//
// The sign-off's design check allows no bind and no reference into dut in the design's own
// bench (design.json), so this file is not one of its files. tb/run.sh and the sign-off's extra
// bench (signoff/rfi_canceller.toml) add it. Builds without it print that the idle gate check
// and the write gate count were not run, and pass on the other checks.
module rfi_gate_probe (
  input logic ENA,
  input logic SE
);

  import rfi_tb_pkg::*;

  int open_edges = 0;
  int kind;
  int slice;
  int beat;

  initial kind = register_gate($sformatf("%m"), slice, beat);

  // Sampled on the bench's clk, because a write gate's CLK pin hangs below its slice gate, which
  // is stopped through the idle stretch. The cell latches ENA | SE while its CLK is low, so the
  // value just before a rising edge of clk is the one that edge would pass.
  always @(posedge rfi_canceller_tb.clk) begin
    if (ENA !== 1'b0 || SE !== 1'b0) begin
      if (idle_window) begin
        if (open_edges == 0) begin
          gates_open++;
          if (first_open_gate == "") first_open_gate = $sformatf("%m");
          $display("%0.3f ns: clock gate %m open in the idle stretch (ENA %b SE %b)", $realtime, ENA, SE);
        end
        open_edges++;
        gate_open_edges++;
      end
      if (write_window && kind == SAMPLE_GATE) sample_gate_edges[slice][beat]++;
      if (write_window && kind == COEF_GATE) coef_gate_edges[slice]++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L rfi_gate_probe u_gate_probe (.ENA(ENA), .SE(SE));
