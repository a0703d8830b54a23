Mutants and coverage
====================

The sign-off's mutant draw (seed as installed) was first run on commit
280cda8 with ``--only lock,design,bench,mutants,coverage``. Coverage reached
99.9% of lines (1,122 of 1,123) and 99.1% of branches (579 of 584). The bench
caught 27 of 30 mutants over all modules and 15 of 20 in control logic. Before
that, every run had failed with no mutant on, because the scale write of
``rfi_scale_mem`` used a variable part-select that the RTL as read for mutant
analysis simulated as zero (fixed in df26971).

Three checks were then added to the bench (ef0a3df): random payload and in_sym
while in_valid is low, idle gaps between the tones of the commit run's pause,
and every bad size and offset of a count read. The repeated draw catches 27 of
30 and 17 of 20. The survivors, each simulated against all 12 runs:

=== =============================================== ===========================================
#   Mutant                                          Why no port shows it
=== =============================================== ===========================================
14  commit acknowledge synchronizer stage stuck     STATUS[0] clears one hclk later. The
    at 0 in the AHB side's pending flag             specification gives no bound on that delay.
17  match_valid stuck at 1 in bank 10's clock gate  The gate stays open. Power only.
    enable
20  bit 0 of the output tone count inverted         The count only feeds clock-gate enables
                                                    that other busy terms already hold open.
90  ``!take_q`` stuck at 1 in the admission test    in_ready stays high for three cycles
                                                    instead of two before a clear sweep; the
                                                    tone waits at the front as before.
102 front_windowed stuck at 1                       Passed tones write unused coefficients into
                                                    their own slot, which the next windowed
                                                    tone overwrites before use.
104 a slice's beat write stuck at 1                 The sample register only changes on beats
                                                    that are discarded or written again.
=== =============================================== ===========================================

The full sign-off on run fx16 (runs/signoff_fx16.txt, the RTL of aadf848) drew the
same six survivors and again caught 27 of 30 and 17 of 20; it numbers the output tone
count's mutant 21.

Mutants 14 and 90 could be caught once the specification bounds the
STATUS[0] delay and the in_ready window before a clear sweep. The other four
change no output. The next section does both, and answers the other four.

Bench checks for the survivors
------------------------------

The bench and doc/interface.rst were changed as below, with the RTL as
frozen, and the sign-off gained an extra bench: the workload run again with
the idle clock-gate probe built in (``[[extra_bench]]`` in
signoff/rfi_canceller.toml). The repeated draw ran with ``--only
lock,design,bench,coverage,mutants`` on these changes on top of commit
5693071 (RTL unchanged since aadf848, and the mutated netlist is byte for byte
that of the fx16 draw, so the numbers name the same mutants). All five groups
passed. All 12 bench runs pass, with bench_symbol_cycles 24,576 and
bench_latency_cycles 30 (31 at most, in ``stalls``, as before). Coverage is
unchanged at 99.9% of lines and 99.1% of branches.

=============================== ================ ================
Draw                            All modules      Control logic
=============================== ================ ================
Before (ef0a3df, fx16)          27 of 30         17 of 20
Repeated, the design's bench    28 of 30 (93%)   18 of 20 (90%)
Repeated, with the extra bench  30 of 30         18 of 20 (90%)
=============================== ================ ================

Mutants 14 and 90 are now caught, both in ``test=registers``, and 17 and 21 in
the extra bench's workload run. Mutant 25 now hangs in ``test=backpressure``
rather than failing in it, which also counts as caught. Mutants 102 and 104
survive. A release counts the design's own bench alone, which leaves 17 and
21 survivors there.

The full sign-off of release 1.0 (run rel1, ``make signoff`` on a clean checkout
of commit eac73a7, runs/signoff_rel1.txt) drew the same mutants with the same
result: 30 of 30 and 18 of 20, 93.3% and 90.0% by the design's own bench. Its
release run (runs/release_1.0.rst) counts the design's own bench alone and
passes with 17, 21, 102 and 104 as survivors.

Mutants 14 and 90: commit timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

doc/interface.rst (Commit timing) now states both bounds as the frozen
RTL behaves. The request crosses three clk stages; with edge 1 the first clk
edge after the hclk edge that ends COMMIT's data phase, the stages fill on
edges 1 to 3, ``take_now`` rises on edge 4, the active configuration loads on
edge 5 (``take``), ``take_q`` is then high for a cycle, and the acknowledge
rises on edge 6, where ``admission_ok`` (``!take_q``) has already dropped
in_ready. The acknowledge crosses two hclk stages and clears the pending flag
on the second hclk edge after it. The simulation of the RTL (a scratch copy of
the bench with probes on these signals) agreed in every case: the idle core
took the commit 4.2 and 4.5 clk periods after COMMIT's last edge, dropped
in_ready one period later for one cycle, and STATUS[0] cleared on the third
hclk edge after COMMIT; after the reset sweep in_ready was high for two
cycles (7769.63 to 7771.05 ns in ``test=commit``, seed 8); after a tone take
the flag cleared on the second hclk edge after the acknowledge.

The bench checks, at the ports and so on the netlists too
(tb/rfi_canceller_tb.sv):

- ``commit_timing_start`` (line 664), called by ``commit()`` (line 1135), sorts
  each commit: taken at once by an idle core, taken at once when a sweep ends,
  or taken with an in_sym tone. It does not follow a commit written during a
  reset, less than eight hclk cycles after a reset or after the STATUS read
  that showed the previous commit cleared (its handshake may still be
  returning to idle), or before such a read.
- ``commit_window_step`` (line 700, called on every clk edge at line 485)
  checks in_ready: high up to edge 6 and low after it, for one cycle without
  clear or for at least 2,048 cycles with clear; after a sweep, high for
  exactly two cycles. A beat offered before the take ends the window unjudged.
- ``status_bound_check`` (line 780) judges every STATUS read, by register
  access (line 1041) or by ``status_poll`` (line 1066): 1 up to the second hclk
  edge after the acknowledge, 0 after it. The acknowledge is found by the
  window above, or is the clk edge after the one that accepts the in_sym tone's
  first beat (line 523).
- ``wait_no_pending`` and ``wait_core_idle`` now read STATUS on every hclk edge
  (``status_poll``, stopped by ``bus_execute`` once the awaited bits read 0), and
  ``commit()`` polls after a commit taken at once by an idle core (line 1147),
  so every run reads STATUS on the hclk edge after the flag clears. ``commit``
  and ``registers`` also poll while an in_sym tone takes a commit (lines 1822,
  1838, 2075).

Each run prints what it judged, for example ``commit timing: 16 in_ready windows
judged, 5 commits not followed, 80 STATUS reads judged, 16 of them on the hclk
edge after STATUS[0] clears`` (``core_reset``). With the sign-off's mutated
netlist rebuilt with this bench, mutants 14 and 90 fail all 12 runs:

.. code-block:: text

   14: STATUS[0] still set in the read taken at 3289.405 ns, after the second hclk
       edge (3286.905 ns) after the acknowledge (3283.140 ns)        (test=registers)
   90: commit taken at once: in_ready not low after the sixth clk edge after the
       COMMIT at 3279.405 ns                                          (test=registers)
   90: commit taken at the end of a sweep: in_ready high for more than two cycles
       (COMMIT at 6554.405 ns)                                        (test=commit)

Mutants 17 and 21: idle clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port shows a clock gate held open, so the check needs the gates' enables.
The sign-off's design check (``bench/inside``) fails a bench whose files hold a
``bind`` or a reference into ``dut``, so the check cannot be in design.json's
bench files. It runs in tb/run.sh and in the sign-off's extra bench:

- tb/rfi_gate_probe.sv binds a probe to the kit's clock gating cell, which
  every rfi_clock_gate instantiates (24 at two lanes: control, reference, scale,
  output, two gates a lane, one a bank). A probe counts the clk edges of the
  workload's idle stretch on which its ENA or SE is not low.
- ``run_workload`` raises ``rfi_tb_pkg::idle_window`` from idle_start_ns to
  idle_end_ns (line 1596), and ``check_idle_gates`` (line 1607) fails unless all
  24 gates were closed on every edge. In a build without the probe it prints
  ``idle clock-gate check not run``, and the run goes on with its other checks;
  this is what the runs of the design's own bench print.

On the RTL (tb/run.sh) the workload prints ``idle clock gates: all 24 closed on
every clk edge of the idle stretch``. tests/gate_held_open.patch holds bank 10's
gate open as mutant 17 does; applied to a scratch copy of rtl/ and run with
tb/run.sh, only the workload fails:

.. code-block:: text

   FAIL test=workload,seed=1   2.2 s  ERROR test=workload seed=1 time=57508.680 ns
        cycle=80998: 1 of 24 clock gates open in the idle stretch, on 29400 gate-edges
        in all; first rfi_canceller_tb.dut.g_bank_clock[10].u_gate.u_cell.u_idle_probe
   11 passed, 1 failed

As the probe binds to the cell, it also attaches in the sign-off's flat mutated
netlist. Rebuilt with the probe, that netlist fails the workload under mutant 17
(``1 of 24 clock gates open ... g_bank_clock[10]``) and under mutant 21 (``3 of
24``: the output gate and both slice gates, which ``output_busy`` holds open on
every edge of the stretch, so the reason given for it in the table above
holds only under traffic), and passes all 12 runs with no mutant on. The
extra bench does the same in the draw, which names
``rfi_canceller_tb.test=workload,seed=1`` for both.

Mutants 102 and 104: no port can see them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both only write register-file storage that is written again before any read
takes it, so no check at the ports can catch them, and none was added.
Replayed on the mutated netlist with this bench, both pass all 12 runs.

Mutant 102, ``front_windowed`` loaded with 1 instead of ``match_hit``
(rtl/rfi_input.sv:258), so after the first tone it is 1 for passed tones too:

1. ``front_windowed`` has two loads: the slices' coefficient write,
   ``coef_next = front_valid[5] && front_windowed`` (rtl/rfi_canceller.sv:473),
   and ``info_halved[slot] <= halve`` (rtl/rfi_control.sv:259). For windowed
   tones nothing changes.
2. A passed tone P therefore writes ``coef[s][*]`` of its own slot s at its front
   stage 6 (rtl/rfi_regfile.sv:83 and 99), with whatever the banks' read
   outputs hold (P read no bank: ``bank_read = proceed && match_hit``,
   rtl/rfi_control.sv:339), and ``info_halved[s]``.
3. ``coef`` is read only through the combine and cancel address registers, and
   a lane loads the read value only with ``comb_valid`` or ``canc_valid``
   (rtl/rfi_lane.sv:123 and 238). Both are set only for windowed tones, on their
   own slot (``comb_load``, ``canc_begin`` and ``canc_valid``,
   rtl/rfi_control.sv:423, 467 and 504). Passed tones leave through the
   samples-only read.
4. ``info_halved`` is read only at REF_TAP of a windowed tone, for its own slot
   (rtl/rfi_control.sv:453).
5. P writes while it holds s. The tone before it released s after its last
   cancel read (rtl/rfi_control.sv:560), so it no longer reads s. The next
   windowed tone W in s writes ``coef[s]`` and ``info_halved[s]`` at its own front
   stage 6, and starts only after that (``front_done`` or ``front_finishing`` in
   ``head_ready``, rtl/rfi_control.sv:348). So every value P wrote is overwritten
   before anything reads it.

Mutant 104, lane 1's sample write without ``beat_write``
(rtl/rfi_regfile.sv:93), so the slice writes ``beat_data`` into
``sample[beat_slot][rows of beat_index]`` on every clk edge:

1. ``beat_data`` and ``beat_index`` load together when ``in_valid && ready_q``
   (rtl/rfi_input.sv:159), ``beat_slot`` when a tone is admitted (line 167). In
   between they hold.
2. For a kept beat the correct slice writes the same word one cycle later
   (``beat_valid <= keep``, line 178). The mutant writes it too and then rewrites
   the same word each cycle until the next beat, which changes nothing.
3. The three registers differ from a kept beat only after a beat that is not
   kept: a beat discarded after a core reset, or a beat loaded in the first
   cycle of a core reset, while ``ready_q`` is still 1 and in_ready
   (``ready_q && rst_n``, line 87) already 0. The mutant then writes that beat
   into ``beat_slot``, the slot of a tone that the reset has already dropped.
4. The core reset frees every slot and stops every read port; discarding lasts
   only until the first in_sym beat, whose admission loads ``beat_slot`` anew.
5. A slot is read (combine, cancel or samples-only, each loaded only on its
   valid) only after its tone's four beats are written (``samples_done`` in
   ``head_ready``), and those four beats cover all of the slot's rows. So the
   stray words are overwritten before any read.

The prover decided neither within its minute. What they change is write
activity in the register files, which no port shows.

Which checks run where
~~~~~~~~~~~~~~~~~~~~~~

============================== ======== ========== =========== ===================
Check                          RTL      Netlists   Mutant draw tb/run.sh
============================== ======== ========== =========== ===================
Commit timing (in_ready,       yes      yes        yes         yes
STATUS[0])
Idle clock gates               extra    not run    extra bench yes (RTL)
                               bench
============================== ======== ========== =========== ===================

The netlist column was checked outside the sign-off: the routed netlist of run
fx16 (DEF 058f8487...), as an earlier full sign-off flattened it for gatesim,
rebuilt with this bench, passes all 12 runs from a random start (seed 2) and
from all ones. The synthesized netlist was not rerun. tb/run.sh passes all 12
runs on the RTL.
