`timescale 1ns/1ps

// Idle clock-gate probe
//
// Idle power is a requirement, so in the workload's idle stretch every unit clock gate must be
// closed: control, reference, scale and output, each lane's slice and datapath gate, and each
// bank's gate (rtl/rfi_clock_gate.sv and its instances in rtl/rfi_canceller.sv). No port shows
// a gate that stays open, so this probe is bound to the kit's clock gating cell, which every
// rfi_clock_gate instantiates, and reports to the bench through rfi_tb_pkg.
//
// The sign-off's design check allows no bind and no reference into dut in the design's own
// bench (design.json), so this file is not one of its files. tb/run.sh and the sign-off's extra
// bench (signoff/rfi_canceller.toml) add it. Builds without it print that the idle gate check
// was not run, and pass on the other checks.
module rfi_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  import rfi_tb_pkg::*;

  int open_edges = 0;

  initial gate_probes++;

  // The cell latches ENA | SE while CLK is low, so the value before a rising edge is the one
  // that lets that edge through
  always @(posedge CLK) begin
    if (idle_window && (ENA !== 1'b0 || SE !== 1'b0)) begin
      if (open_edges == 0) begin
        gates_open++;
        if (first_open_gate == "") first_open_gate = $sformatf("%m");
        $display("%0.3f ns: clock gate %m open in the idle stretch (ENA %b SE %b)", $realtime, ENA, SE);
      end
      open_edges++;
      gate_open_edges++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L rfi_gate_probe u_idle_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
