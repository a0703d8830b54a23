Release 2.0 trial: write clock gates in the register file
=========================================================

Release 2.0 folds ECO 2 into the RTL and clocks the register file's storage
through write gates (doc/spec.rst, Release 2.0). Run wg1 is its trial layout:
``make ci-flow`` with 8 threads on the sources of commit a92d4e0, with
``build/`` linked to an empty folder, through synthesis, placement, the tree,
routing, the routed ECO and GDS, the chain check and the equivalence proof.
The flow, floorplan, regions, spare grid and power grid are release 1.4's, and
the scan chains are reordered in clock-tree order after the tree. The own
checks of commit 6fd07a2 (``make check-own`` and ``make check-cases-own``),
``make views`` and a sign-off run with every group but lock, design, bench,
coverage, mutants, gatesim, equiv, rtl, frozen, drc, lvs, rebuilt, levels,
faults and record ran on that layout afterwards (runs/signoff_wg1.txt). The
bench, coverage and mutant groups ran on the sources (`The bench`_).

Synthesis gives 82,725 cells where release 1.3's RTL gave 98,298, with the
same registers and two more (17,660). Each storage flop loses its hold
multiplexer, and synthesis also drops the inverter behind its QN output, which
the read multiplexer now absorbs, so the file's write side falls from 15,869
cells to 1,738. The routed DEF's SHA-256 is
``999a69efc0b94ec51fdb2ecb407dadcf3aea741cdfec95ae4ab90224aaf8184a``. CI's run on a fresh clone
of commit 01df53a (``.ci/run`` with an empty HOME, 793 s, run ci-01df53a)
built the same DEF, bit for bit, and passed.

Before and after
----------------

Run rel14 is release 1.4's sign-off (commit ce1964a), whose layout is release
1.3's. The register file's area and read slack there are those of run rel13
(runs/register_file.rst), which is the same layout.

=============================================== ====================== ====================== ==========================
Figure                                          Run rel14              Run wg1                Release 2.0 target
=============================================== ====================== ====================== ==========================
Full-load standard-cell power (own check, TT)   57.587 mW              41.648 mW              at most 46.0 mW, met
Idle standard-cell power                        2.376 mW, 4.1%         2.503 mW, 6.0%         2.45 mW and 15%, missed
Idle with a commit pending                      3.759 mW, 6.5%         3.821 mW, 9.2%         stated
Register-file footprint                         5,118.6 um2            4,033.0 um2            at most 4,700 um2, met
Worst read slack at SS (OCV)                    +49.5 ps               +32.4 ps               single cycle, met
Worst write-gate enable slack at SS (OCV)       none                   +103.2 ps              reported
Placed standard cells, taps included            114,505                99,729                 at most 109,505, met
Of them spares                                  1,691                  1,691                  release 1.4's grid, met
Setup slack, both modes, SS / TT / FF           +15.2 / +98.1 /        +26.4 / +127.7 /       met
                                                +141.6 ps              +170.9 ps
Hold slack, both modes, SS / TT / FF            +27.7 / +16.2 /        +29.8 / +16.8 /        met
                                                +9.5 ps                +9.7 ps
``clk`` register skew, SS and FF                17.5 and 17.3 ps       20.9 and 14.8 ps       at most 20 ps, SS missed
Chains, chain 15                                16, 765 flops          16, 767 flops          767, met
Chain gate changes                              25                     105                    at most 125, met
Hold buffers on shift paths only                115                    154                    at most 1,000, met
``in_valid`` setup at SS, hold at FF            +55.1, +29.7 ps        +29.0, +33.5 ps        met at their budgets
``in_sym`` setup at SS, hold at FF              +62.5, +26.3 ps        +36.5, +38.5 ps        met at their budgets
SLVT share of the routed cells                  not read               15.6%                  at most 25%, met
Static IR drop, worst rail                      not read               0.81%                  at most 3%, met
LEF pins against release 1.4's                  equal                  equal (348 pins)       met
=============================================== ====================== ====================== ==========================

The slack, IR drop and block power come from the sign-off run, the rest from
the own checks (runs/own_checks_wg1.txt) and the views' port reports. The
setup and hold figures are the worst over both modes. The latency and the
symbol time are the bench's (30 and 31 cycles, 24,576 cycles).

Power by group
--------------

``make power-groups`` on the same activity splits the tree and the registers
by clock gate, here beside run rel13's groups (runs/idle_power.rst), which are
those of release 1.4's layout. Each slice's tree and registers now take about
1.25 mW at full load, against about 8.8 mW in runs rel12 and rel13.

==================================== ======= ========== ========== ===================== =====================
Group                                Cells   Load (mW)  Idle (mW)  rel13 load (mW)       rel13 idle (mW)
==================================== ======= ========== ========== ===================== =====================
Clock tree ahead of the unit gates   182     1.197      1.197      1.016 (122 cells)     1.016
Gated tree, clock gates included     1,438   7.256      0.013      12.202 (783 cells)    0.013
Registers                            17,838  16.979     0.829      27.949                0.829
Combinational logic                  76,300  15.965     0.133      16.143                0.139
Leakage, all standard cells          95,758  0.250      0.332      0.281                 0.378
Standard cells                       95,758  41.648     2.504      57.591                2.376
==================================== ======= ========== ========== ===================== =====================

================================== ========== ========= ========== ===============
Lane 0, run wg1                    Tree cells Registers Tree, load Registers, load
================================== ========== ========= ========== ===============
Slice gate's own branch            43         74        0.353      0.159
Coefficient gates (8) and below    144        2,048     0.027      0.125
Sample gates (32) and below        260        1,536     0.072      0.507
================================== ========== ========= ========== ===============

Lane 1 is within 0.02 mW of lane 0 in each row. The 80 write gates take 0.049
mW at full load and nothing idle, the 25 unit gates 0.056 and 0.013 mW.

Misses and their causes
-----------------------

Idle power is 2.503 mW against the limit of 2.45 mW, 0.127 mW above release
1.4's. The gates and the registers behind them idle as before (0.013 and
0.829 mW), and the combinational logic and leakage idle a little lower. The
rise is in the free tree: the tree ahead of the unit gates has 182 cells and
1.197 mW where run rel13 had 122 and 1.016 mW. Its ``clk`` trunk grew from 59
to 81 cells (0.570 to 0.669 mW), and the leaves of the 251 free ``clk``
registers from 19 to 52 cells (0.206 to 0.264 mW), while those registers and
their activity are unchanged. The write gates do not reach that part of the
tree, so the cause is the tree builder's work on the new placement, whose
cells shrank by 14,000 and moved. At full load the same 0.18 mW is part of
41.648 mW, 4.4 mW under its limit.

The ``clk`` register skew is 20.9 ps at SS (335.6 to 356.5 ps) against the
limit of 20 ps, and 14.8 ps at FF. The latest pins are storage flops of lane 1's
slice (up to 356.5 ps, under the sample gates of slot 3), which are clocked
through two gates and the subtree below the write gate. The earliest are a few
control registers (the ECC counts and the injection queue, 335.6 to 338.8 ps).
Of the 16,893 ``clk`` register pins only 12 lie below 338 ps and 69 above 355
ps, so the miss is in the tails. The routed ECO's skew trim (``flow/eco.tcl``)
saw 21.9 ps at SS and tried every branch that sits on one side of the mean, the
control leaf ``clkbuf_leaf_0_clk`` (1,362 registers, -13.0 to -1.4 ps about the
mean) among them, and found no buffer size that narrowed the skew. The pins
were listed by a scratch script on the routed netlist at SS, which is not
committed.

Both misses stand in signoff/pending with their figures. Closing them is the
next step, on the same RTL and the bench as it now stands.

The bench
---------

The bench is release 1.4's patched bench, which commit 8cc3f50 put into
``tb/``, with three changes made from the specification (commit 95af185): the
idle gate count of 105, the probe sampling every gate's enable on the bench's
root ``clk``, and the workload run's count of write-gate openings. The count
is taken per slice and beat index for the sample gates and per slice for the
coefficient gates, from the root-clock edges on which a gate's enable is 1,
and is checked against the bench's own stimulus: 8,208 tones sent (every beat
kept, 8,208 openings for each slice and beat index) and 4,096 of them windowed
by the configuration that the bench wrote (4,096 coefficient-gate openings in
each slice). The 12 runs of ``tb/run.sh`` pass in about 29 s, the workload
printing ``idle clock gates: all 105 closed on every clk edge of the idle
stretch`` and ``write gates: sample gates opened 65664 times (expected 65664,
32832 kept beats in 2 slices), coefficient gates 8192 times (expected 8192,
4096 windowed tones)``. The design's own bench has no probe and prints that
neither gate check ran.

Each new check was seen to fail on scratch copies of the RTL, with the probe:

=========================================== ===========================================================
Mutant                                      Workload run
=========================================== ===========================================================
102, ``front_windowed`` loaded with 1       slice 0: coefficient gates opened on 8208 clk edges,
                                            expected 4096 (and slice 1); data and latency still pass
104, slice 0's sample enable without        1 of 105 clock gates open in the idle stretch; slice 0:
``beat_write``                              sample gates of beat 3 opened on 54087 clk edges, expected
                                            8208
One write gate fewer (slice 0, slot 7's     104 clock gates probed, expected 105; 15 coefficient gates
coefficient gate as a latch and an AND)     probed, expected 16
=========================================== ===========================================================

The sign-off's lock, design, bench, coverage and mutant groups passed on the
sources of commit 95af185 (``make bench-signoff``, 5 min 20 s with other work
on the machine). Coverage is 100.0% of lines and 99.7% of branches by the
design's own bench. The draw of 30 mutants over all modules and 20 in control
logic changed with the RTL's text. Every mutant drawn is caught by some bench
(48 caught, 2 hung, which counts as caught), 4 were proved to change no output
and redrawn, and 1 was set aside by rule (an SRAM's chip enable stuck at 1).
By the design's own bench alone, which binds at a release, 28 of 30 (93.3%)
and 18 of 20 (90.0%) are caught, against bars of 26 and 14. The four that only
the extra benches catch are 17 (a bank gate's enable with ``match_valid``
stuck at 1) and 20 (a bit of the output FIFO count inverted), caught by the
workload with the probe, 102 (``front_windowed`` stuck at 1, release 1.4's
survivor 102 again), caught by the write-gate count, and 108 (``take`` stuck
at 1), caught by ``rfi_commit_traffic_tb``. Release 1.4's survivor 104 (a
slice's sample write without ``beat_write``) is not in this draw; the scratch
mutant above shows the bench kills it.

The count clear's four hand mutants, carried over from ECO 2 as
``tests/mutants/*.patch``, each fail the bench's ECC run (``make
hand-mutants``): no clear, clear one edge late, one count only, and bit 2
lost while the commit waits. The no-op mutant survives, as it must.

============================== =====================================================================
Hand mutant                    First error, ``+test=ecc``
============================== =====================================================================
``late_clear``                 ECC_CORR read returned 4, expected 0 from the snapshot on clk edge 40500
``no_clear``                   ECC_CORR read returned 4, expected 0 from the snapshot on clk edge 37581
``one_count``                  ECC_UNCORR read returned 2, expected 0 from the snapshot on clk edge 37630
``waiting_bit_lost``           ECC_CORR read returned 6, expected 0 from the snapshot on clk edge 47458
============================== =====================================================================

Weaknesses of the bench, found in writing and probing it:

- The workload discards no beat, so a decode that writes discarded beats but
  is otherwise right is not counted. Mutant 104 dies because a stuck
  ``beat_write`` also opens a gate in the idle stretch.
- Only totals are counted, per slice and beat index. An opening in the wrong
  slot or one edge late keeps the totals, and only the data checks can see it.
- An opening is the enable sampled on the root clock. That the slice gate
  passed the same edge is not checked.
- Write gates are found by instance name under the kit's ICG cell. A renamed
  or resized gate in a netlist fails the run rather than passing.
- The 12 runs take about 29 s alone, and the sign-off's bench group measured
  41 s with other work on the machine, over its 40 s guide (a note, not a
  failure). The ECC run takes about 11 s of it.
- The new line that says the count was not run repeats the idle check's
  wording, "RTL runs of tb/run.sh only", although the sign-off's extra bench
  also builds the probe in.

Every line of ``tb/`` that differs from release 1.4's patched bench, as
``git diff --unified=0 8cc3f50 95af185 -- tb/`` prints it:

.. code-block:: diff

    diff --git a/tb/rfi_canceller_tb.sv b/tb/rfi_canceller_tb.sv
    index 6b72893..8d128ed 100644
    --- a/tb/rfi_canceller_tb.sv
    +++ b/tb/rfi_canceller_tb.sv
    @@ -9,4 +9,5 @@
    -// commit_window_step and status_bound_check). The workload run judges the unit clock gates in its
    -// idle stretch (check_idle_gates) where tb/rfi_gate_probe.sv is built in: tb/run.sh and the
    -// sign-off's extra bench add it, and the design's own bench leaves it out, because the design
    -// check allows no bind there. Without probes the run prints that the gate check was not run.
    +// commit_window_step and status_bound_check). The workload run judges every clock gate in its
    +// idle stretch (check_idle_gates) and counts the write gates' openings (check_write_gates) where
    +// tb/rfi_gate_probe.sv is built in: tb/run.sh and the sign-off's extra bench add it, and the
    +// design's own bench leaves it out, because the design check allows no bind there. Without
    +// probes the run prints that neither gate check was run.
    @@ -1775,0 +1777,5 @@ module rfi_canceller_tb;
    +    config_t written;
    +    logic [2:0] window;
    +    logic [10:0] addr;
    +    int tones_sent;
    +    int tones_windowed;
    @@ -1780,0 +1787,8 @@ module rfi_canceller_tb;
    +    // Writes the stimulus asks for: two symbols and the first 16 tones of a third
    +    written = to_config(r);
    +    tones_sent = 2 * 4096 + 16;
    +    tones_windowed = 0;
    +    for (int i = 0; i < tones_sent; i++)
    +      if (window_lookup(written.windows, 12'(i % 4096), window, addr)) tones_windowed++;
    +
    +    rfi_tb_pkg::write_window = 1;
    @@ -1824,0 +1839 @@ module rfi_canceller_tb;
    +    rfi_tb_pkg::write_window = 0;
    @@ -1827,0 +1843 @@ module rfi_canceller_tb;
    +    check_write_gates(tones_sent, tones_windowed);
    @@ -1830,3 +1846,3 @@ module rfi_canceller_tb;
    -  // Every unit clock gate closed on every clk edge of the idle stretch: input, control, reference,
    -  // scale, output, each lane's slice and datapath gate, and each bank's gate. RTL only: the
    -  // probes come from tb/rfi_gate_probe.sv, which only tb/run.sh builds with the bench.
    +  // Every clock gate closed on every clk edge of the idle stretch: input, control, reference,
    +  // scale, output, each lane's slice and datapath gate, each bank's gate, and the 40 write gates
    +  // of each slice. The probes come from tb/rfi_gate_probe.sv, which the design's own bench leaves out.
    @@ -1835 +1851 @@ module rfi_canceller_tb;
    -    expected = 5 + 2 * lanes + 16;
    +    expected = 5 + 2 * lanes + 16 + 40 * lanes;
    @@ -1849,0 +1866,36 @@ module rfi_canceller_tb;
    +  // Write gate openings on clk edges from the first beat to the end of the idle stretch. No tone
    +  // is discarded in this run, so every sent beat is kept and opens the sample gate of its slot and
    +  // beat index in each slice, and every windowed tone one coefficient gate in each slice.
    +  function automatic void check_write_gates(int tones_sent, int tones_windowed);
    +    int sample_total;
    +    int coef_total;
    +    if (rfi_tb_pkg::gate_probes == 0) begin
    +      $display("write gate count not run: this build has no gate probe (tb/rfi_gate_probe.sv, RTL runs of tb/run.sh only)");
    +      return;
    +    end
    +    if (rfi_tb_pkg::sample_gate_probes != 32 * lanes || rfi_tb_pkg::coef_gate_probes != 8 * lanes ||
    +        rfi_tb_pkg::write_gates_unplaced != 0) begin
    +      fail($sformatf("write gates probed: %0d sample and %0d coefficient gates, %0d without slice or beat index; expected %0d and %0d",
    +                     rfi_tb_pkg::sample_gate_probes, rfi_tb_pkg::coef_gate_probes, rfi_tb_pkg::write_gates_unplaced,
    +                     32 * lanes, 8 * lanes));
    +      return;
    +    end
    +
    +    sample_total = 0;
    +    coef_total = 0;
    +    for (int slice = 0; slice < lanes; slice++) begin
    +      for (int beat = 0; beat < 4; beat++) begin
    +        sample_total += rfi_tb_pkg::sample_gate_edges[slice][beat];
    +        if (rfi_tb_pkg::sample_gate_edges[slice][beat] != tones_sent)
    +          fail($sformatf("slice %0d: sample gates of beat %0d opened on %0d clk edges, expected %0d, one for each kept beat",
    +                         slice, beat, rfi_tb_pkg::sample_gate_edges[slice][beat], tones_sent));
    +      end
    +      coef_total += rfi_tb_pkg::coef_gate_edges[slice];
    +      if (rfi_tb_pkg::coef_gate_edges[slice] != tones_windowed)
    +        fail($sformatf("slice %0d: coefficient gates opened on %0d clk edges, expected %0d, one for each windowed tone",
    +                       slice, rfi_tb_pkg::coef_gate_edges[slice], tones_windowed));
    +    end
    +    $display("write gates: sample gates opened %0d times (expected %0d, %0d kept beats in %0d slices), coefficient gates %0d times (expected %0d, %0d windowed tones)",
    +             sample_total, 4 * tones_sent * lanes, 4 * tones_sent, lanes, coef_total, tones_windowed * lanes, tones_windowed);
    +  endfunction
    +
    diff --git a/tb/rfi_gate_probe.sv b/tb/rfi_gate_probe.sv
    index 9a7f20f..efcf796 100644
    --- a/tb/rfi_gate_probe.sv
    +++ b/tb/rfi_gate_probe.sv
    @@ -3 +3 @@
    -// Idle clock-gate probe
    +// Clock-gate probe
    @@ -5,4 +5,4 @@
    -// Idle power is a requirement, so in the workload's idle stretch every unit clock gate must be
    -// closed: control, reference, scale and output, each lane's slice and datapath gate, and each
    -// bank's gate (rtl/rfi_clock_gate.sv and its instances in rtl/rfi_canceller.sv). No port shows
    -// a gate that stays open, so this probe is bound to the kit's clock gating cell, which every
    +// Idle power is a requirement, so in the workload's idle stretch every clock gate must be
    +// closed: the unit gates of rtl/rfi_canceller.sv and the write gates of each register-file
    +// slice. The write gates must also open exactly on the edges that write their storage. No port
    +// shows either, so this probe is bound to the kit's clock gating cell, which every
    @@ -14 +14 @@
    -// was not run, and pass on the other checks.
    +// and the write gate count were not run, and pass on the other checks.
    @@ -16 +15,0 @@ module rfi_gate_probe (
    -  input logic CLK,
    @@ -23,0 +23,3 @@ module rfi_gate_probe (
    +  int kind;
    +  int slice;
    +  int beat;
    @@ -25 +27 @@ module rfi_gate_probe (
    -  initial gate_probes++;
    +  initial kind = register_gate($sformatf("%m"), slice, beat);
    @@ -27,8 +29,13 @@ module rfi_gate_probe (
    -  // The cell latches ENA | SE while CLK is low, so the value before a rising edge is the one
    -  // that lets that edge through
    -  always @(posedge CLK) begin
    -    if (idle_window && (ENA !== 1'b0 || SE !== 1'b0)) begin
    -      if (open_edges == 0) begin
    -        gates_open++;
    -        if (first_open_gate == "") first_open_gate = $sformatf("%m");
    -        $display("%0.3f ns: clock gate %m open in the idle stretch (ENA %b SE %b)", $realtime, ENA, SE);
    +  // Sampled on the bench's clk, because a write gate's CLK pin hangs below its slice gate, which
    +  // is stopped through the idle stretch. The cell latches ENA | SE while its CLK is low, so the
    +  // value just before a rising edge of clk is the one that edge would pass.
    +  always @(posedge rfi_canceller_tb.clk) begin
    +    if (ENA !== 1'b0 || SE !== 1'b0) begin
    +      if (idle_window) begin
    +        if (open_edges == 0) begin
    +          gates_open++;
    +          if (first_open_gate == "") first_open_gate = $sformatf("%m");
    +          $display("%0.3f ns: clock gate %m open in the idle stretch (ENA %b SE %b)", $realtime, ENA, SE);
    +        end
    +        open_edges++;
    +        gate_open_edges++;
    @@ -36,2 +43,2 @@ module rfi_gate_probe (
    -      open_edges++;
    -      gate_open_edges++;
    +      if (write_window && kind == SAMPLE_GATE) sample_gate_edges[slice][beat]++;
    +      if (write_window && kind == COEF_GATE) coef_gate_edges[slice]++;
    @@ -43 +50 @@ endmodule
    -bind ICGx1_ASAP7_75t_L rfi_gate_probe u_idle_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
    +bind ICGx1_ASAP7_75t_L rfi_gate_probe u_gate_probe (.ENA(ENA), .SE(SE));
    diff --git a/tb/rfi_tb_pkg.sv b/tb/rfi_tb_pkg.sv
    index 812f09a..f6c600c 100644
    --- a/tb/rfi_tb_pkg.sv
    +++ b/tb/rfi_tb_pkg.sv
    @@ -144,0 +145,58 @@ package rfi_tb_pkg;
    +  // Write gate openings while the bench holds write_window high, by slice and beat index
    +  bit          write_window = 0;
    +  int          sample_gate_probes = 0;
    +  int          coef_gate_probes = 0;
    +  int          write_gates_unplaced = 0;
    +  int          sample_gate_edges [4][4];
    +  int          coef_gate_edges [4];
    +
    +  localparam int UNIT_GATE   = 0;
    +  localparam int SAMPLE_GATE = 1;
    +  localparam int COEF_GATE   = 2;
    +
    +  // The probe's path helpers stay out of line. A larger probe keeps the simulator from
    +  // flattening the 105 clock gates, and every run then takes about a quarter longer.
    +  function automatic int find(string path, string key); /*verilator no_inline_task*/
    +    for (int i = 0; i + key.len() <= path.len(); i++)
    +      if (path.substr(i, i + key.len() - 1) == key) return i;
    +    return -1;
    +  endfunction
    +
    +  // Decimal index that follows key in the path, or -1
    +  function automatic int index_after(string path, string key); /*verilator no_inline_task*/
    +    int position;
    +    int value;
    +    position = find(path, key);
    +    if (position < 0) return -1;
    +    position += key.len();
    +    value = -1;
    +    while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
    +      value = (value < 0 ? 0 : 10 * value) + int'(path.getc(position) - "0");
    +      position++;
    +    end
    +    return value;
    +  endfunction
    +
    +  // Counts a probe and returns the class of its gate. Write gates are told apart by instance
    +  // name, which the flattened netlists keep.
    +  function automatic int register_gate(string path, output int slice, output int beat);
    +    int kind;
    +    gate_probes++;
    +    kind = UNIT_GATE;
    +    slice = index_after(path, "u_lane[");
    +    beat = index_after(path, "g_beat[");
    +    if (find(path, "u_sample_gate") >= 0) begin
    +      kind = SAMPLE_GATE;
    +      sample_gate_probes++;
    +    end else if (find(path, "u_coef_gate") >= 0) begin
    +      kind = COEF_GATE;
    +      coef_gate_probes++;
    +    end
    +    if (kind != UNIT_GATE && (slice < 0 || slice > 3 || (kind == SAMPLE_GATE && (beat < 0 || beat > 3)))) begin
    +      write_gates_unplaced++;
    +      $display("write gate %s: no slice or beat index in its path", path);
    +      kind = UNIT_GATE;
    +    end
    +    return kind;
    +  endfunction
    +

What was not run
----------------

The trial ran no DRC, LVS, gate-level simulation, sign-off equivalence or RTL
check, no rebuilt-views comparison and no record group. The committed views
under ``views/`` are release 1.3's, so the rebuilt group would fail against
this layout. Equivalence of the routed netlist with the RTL was proved by
``make equiv`` in the flow run (EQUIVALENT, with ``scan_en`` held at 0). The
SRAM figures rest on their typical-only models.
