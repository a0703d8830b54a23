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

ECO 1 draw
----------

ECO 1 (eco/input_gate.patch) adds ``u_gate_input``, the input stage's clock gate,
with the enable ``!core_rst_n || input_gate_enable``; ``gate_enable`` in
rtl/rfi_input.sv ORs take_now, take_armed, beat_first, match_valid, front_valid
and backlog. The active configuration, the match stage, the bank read stages
and the backlog now run on the gated clock. The draw ran with ``signoff run
signoff/rfi_canceller_eco1.toml --only bench,coverage,mutants`` on the patched
copy in build/rfi_canceller-eco1/src: run eco-mut on the configuration as
written, and run eco-mut2 with the new extra bench described below. The full
sign-off of run eco1-d drew the same mutants with the same verdicts. In both
runs all 12 bench runs pass, with bench_symbol_cycles 24,576 and
bench_latency_cycles 30. Coverage stays at 99.9% of lines (1,122 of 1,123) and
99.1% of branches (579 of 584). The extra bench with the idle clock-gate probe
prints ``idle clock gates: all 25 closed on every clk edge of the idle
stretch``.

The control draw is the one of run rel1, mutant for mutant (90 to 112). The
draw over all modules has lost rel1's mutant 1 (``window_last[80]`` stuck at
0, a register whose always_ff line the patch rewrote) and gained a caught
mutant 32 in rfi_booth_pp. Some mutants are numbered anew. The output tone
count's mutant is now 20 (21 in rel1), and the bank gate's clock pin is now 21.
No mutant of either run falls in ``gate_enable``, ``enable_input`` or
``u_gate_input``.

================================= ================ ================
Draw                              All modules      Control logic
================================= ================ ================
rel1 (runs/signoff_rel1.txt)      30 of 30         18 of 20 (90%)
eco-mut, with the extra bench     30 of 30         17 of 20 (85%)
eco-mut, the design's bench       28 of 30 (93%)   17 of 20 (85%)
eco-mut2, with the extra benches  30 of 30         18 of 20 (90%)
eco-mut2, the design's bench      28 of 30 (93%)   17 of 20 (85%)
================================= ================ ================

Mutants 17 and 20 are caught in the gate-probe bench's workload run, as
in rel1. The survivors of eco-mut, each run against all 12 runs and the extra
bench:

=== ================================================= ===========================================
#   Mutant                                            Why no test caught it
=== ================================================= ===========================================
102 front_windowed stuck at 1 (rtl/rfi_input.sv:262)  As in rel1. The patch changed only the
                                                      block's clock. It loads on proceed, which
                                                      needs match_valid, so the gate is open on
                                                      every load. Passed tones write unused
                                                      coefficients that the next windowed tone
                                                      overwrites before use.
104 a slice's beat write stuck at 1                   As in rel1, and not in code the patch
    (rtl/rfi_regfile.sv:93)                           touched: stray sample writes are
                                                      overwritten before any read.
109 take stuck at 1 in the load of active_init        New with ECO 1 (caught in test=registers
    (rtl/rfi_input.sv:145)                            in rel1). active_init then loads cfg_init
                                                      on every gated edge. No bench run reads an
                                                      uncorrectable word while a commit waits
                                                      for its in_sym tone.
=== ================================================= ===========================================

Mutant 109 was caught in rel1 because the input stage ran on clk. There,
active_init took the held copy, which has no reset, on the first edge after
the core reset, so the reset sweep wrote a wrong initial coefficient. This was
checked by hand on a copy of rtl/: the new bench below then fails from its
first symbol on. With ECO 1 the gate stays closed through the reset sweep, so
the sweep uses 0x2000. Later the gate opens only for a commit, which loads
cfg_init anyway, or for a tone. What the mutant still changes is the initial coefficient of
tones admitted while a commit waits for its in_sym tone, because take_armed
holds the gate open. That value is used only when a bank word is
uncorrectable (doc/spec.rst). test=commit commits a new initial coefficient
against traffic, but the banks then hold no uncorrectable word. test=ecc
commits only between symbols.

tests/units/rfi_commit_traffic_tb.sv builds exactly that case. It is the
``[[extra_bench]]`` entry rfi_commit_traffic_tb in signoff/rfi_canceller_eco1.toml,
with one run, ``+seed=1``, 2 us of simulated time and 0.03 s of wall time. The
bench commits A with initial coefficient I1 and a two-bit injection into bank
0, and takes it at once. It then sends tone 5, which writes an uncorrectable
word at address 5. In the middle of the same symbol it commits B, with I2, a
new step and a new window, and checks that STATUS[0] stays set. It then sends
tone 5 again, which must take I1, and tone 100, which must still pass.
Finally an in_sym tone takes B. It passes on the patched copy and on rtl/ of
release 1.0. On a scratch copy of the patched RTL with mutant 109 applied by
hand, it fails with 32 errors:

.. code-block:: text

   ERROR 1693.095 ns: tone 5 line 0: got 64b1fb expected 5f519b
   9 tones checked, 32 errors
   BENCH FAIL

In eco-mut2, mutant 109 is caught in ``rfi_commit_traffic_tb.seed=1``, and
with no mutant on every run passes. Nothing else changes. Like the
gate-probe bench, the new bench counts for mutants and coverage but not at a
release. By the design's own bench the ECO therefore stays at 28 of 30 and 17
of 20 (93.3% and 85.0%), above the bars of 26 and 14, with survivors 17, 20,
102, 104 and 109.

The enable itself was not in the draw, so each term was mutated by hand in
scratch copies of the patched RTL. Each copy ran the new bench and tb/run.sh
(the 12 runs of tb/runs.txt, with the gate probe):

======================================== =========================================================
Hand mutant                              Result
======================================== =========================================================
take_armed, beat_first, match_valid,     Caught: 9, 12, 12, 12 and 10 of the 12 runs fail
backlog or ``!core_rst_n`` term stuck 0  (wrong coefficients, or streams that never drain); the
                                         new bench fails on each
``enable_input`` stuck at 1              Caught in the workload run: ``1 of 25 clock gates open
                                         in the idle stretch ... u_gate_input``
take_now term stuck at 0                 All pass. Redundant: take_now rises only while no beat
                                         has come since the reset, and take_armed then rises
                                         with it (no slot busy, no match, no backlog)
front_valid term stuck at 0              All pass. Redundant: a proceed sets backlog to at least
                                         8, so backlog is at least 5 while front_valid is not 0
======================================== =========================================================

The two redundant terms change no output, so no test can catch a mutant in
them. A drawn one should be proved equivalent and replaced.

Release 1.2 draw
----------------

Release 1.2 has ECO 1's patch in rtl/ and tb/ (commit 5183ad0), and the
block's configuration runs the commit-traffic bench as an extra bench. The
full sign-offs of runs rel12-c and rel12-d (trial layouts of release 1.2, on
the release's RTL) drew the same 56 mutants. Over all modules 30 of 30 are
detected: 29 fail a run and mutant 22 hangs in rel12-c, and in rel12-d
mutant 2 (``beat_count[1]`` stuck at 0) hangs in ``test=backpressure``
instead of failing it. In control logic 18 of 20 are caught. By the design's
own bench alone it is 28 of 30 and 17 of 20 (93.3% and 85.0%), above the bars
of 26 and 14. Mutants 17 and 20 are caught by the gate-probe bench's workload
run and 109 by ``rfi_commit_traffic_tb``. The survivors are 102 and 104,
which change no output (see the first table). Two mutants over all modules
and three in control logic were proved equivalent, and one was set aside by
the command's rule (a RAM's idle pin). Coverage stays at 99.9% of lines and
99.1% of branches by the design's own bench. The release run's draw is in
runs/release_1.2.rst.

Release 1.3 draw
----------------

Release 1.3 leaves the RTL, the bench and the extra benches as they were in
release 1.2, and run rel13's full sign-off drew the same 56 mutants as run
rel12, with the same verdicts but for mutant 2, which now fails
``test=backpressure`` instead of hanging in it (mutant 19 is now caught first
by another test). By the design's own bench alone it catches 93.3% over all
modules and 85.0% in control logic (28 of 30 and 17 of 20), above the bars of
26 and 14, and the survivors with the extra benches are again 102 and 104,
which change no output. The release run's draw is in runs/release_1.3.rst.
