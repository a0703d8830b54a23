Release 1.1
===========

Release 1.1 of ``rfi_canceller`` is release 1.0 (commit eac73a7) with ECO 1,
the input stage's clock gate (runs/eco1.rst), at commit 6084ce2. Release 1.0
is still built by the same commit: its RTL, constraints and flow are those of
eac73a7 but for the opening comment of ``flow/eco.tcl``.

Runs
----

A fresh clone of 6084ce2, with ``build/`` linked to an empty folder under
/var/cache, ran ``make signoff`` at eight threads (run rel11). It rebuilt
release 1.0 to GDS with its checks, views, full sign-off and own checks, and
then ECO 1: the patched copy and its synthesis, the ECO stage, the final
report and GDS, the equivalence proof, the fan-out check and its case, the
views, the full sign-off and the own checks. Release 1.0's routed DEF has the
SHA-256 be45183f81118b78..., the same as run rel1's, and ECO 1's routed DEF
has b594b2f9fc678251..., the same as that of run eco1-d in the working tree.

The run took 123 minutes and stopped in its last step. The disk filled while
the simulator compiled the ECO's idle power check, with the scratch output of
earlier sign-off runs and a release run started beside it, and the compiler
stopped. Every earlier step had passed. After space was freed, the ECO's
power and register file checks were run again on the same build, and the
release run was started again beside them:

    make check-power check-regfile BUILD=build/rfi_canceller-eco1 DESIGN_JSON=eco/design.json CLOCK_BRANCH=u_gate_input.u_cell
    signoff run signoff/rfi_canceller_eco1.toml --release --out build/release


========================== ================================================= ===========
Run                        Verdict                                           Time
========================== ================================================= ===========
Release 1.0, sign-off      SIGNOFF PASS: 30 passed; not applicable: frozen,  about 30 min
                           antenna, levels, faults
Release 1.0, own checks    every check passes (idle 6.3%, 3.613 mW also      about 20 min
                           with a commit pending)
ECO 1, sign-off            SIGNOFF PASS: 31 passed, record included; not     about 32 min
                           applicable: antenna, levels, faults
ECO 1, own checks          resets, scan, clocks with the gated branch, the   about 25 min
                           gate's fan-out and its case pass in the run;
                           power and register file pass when run again
ECO 1, --release           SIGNOFF PASS: 31 passed; not applicable:          about 33 min
                           antenna, levels, faults
========================== ================================================= ===========

Two release runs before that one gave no verdict. A ``--release`` run of
run eco1-d in the working tree (eco1-d release) was stopped after its gate
simulation, when the machine ran out of memory with rel11's sign-off beside
it. The first ``--release`` run on rel11's build (rel11 release-1) ended in
SIGNOFF FAIL with ERROR on ir, power, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, corners, frozen, mutants and gatesim, each one
"No space left on device". None of its failures came from the design, and
the run above repeats it in full.

The release run counts the design's own bench alone. Coverage stays at 99.9%
of lines and 99.1% of branches, and the mutants are caught 28 of 30 and 17 of
20, against 26 and 14 required. The survivors are 17 and 20 (caught only by
the idle clock-gate probe), 109 (caught only by the new extra bench,
runs/mutants.rst) and 102 and 104, which no port can see. Nothing was found
beyond the normal run.

The consoles are in runs/signoff_rel11.txt (both configurations) and
runs/release_rel11.txt, and the own checks' lines in
runs/own_checks_rel11.txt.

Figures of ECO 1
----------------

================================== ================================ =========================
Figure                             Run rel11                        Report
================================== ================================ =========================
Setup slack, SS, func              +17.2 ps                         sign-off slack
Hold slack, FF                     +9.5 ps                          sign-off slack
Idle power, standard cells         4.5% (2.594 of 57.650 mW)        own check
Idle with a commit pending         7.0% (4.044 mW)                  own check
Cell power, workload, sign-off     57.16 mW (goal at most 57.27)    sign-off goals
Frozen                             ports, pins, pin order, outline, sign-off frozen
                                   placement (18 removed leaves
                                   allowed)
Cells added, removed, resized      249, 18, 30; none moved          sign-off frozen
Nets routed again                  579                              sign-off frozen
Gated branch, SS and FF            323.8 to 333.4 ps, 199.7 to      own check
                                   215.2 ps
Static IR drop                     0.82% VDD                        sign-off ir
Register file read, SS             +33.7 ps                         own check
Latency, symbol                    30 and 31 cycles, 24,576 cycles  sign-off bench
================================== ================================ =========================

What went unchecked
-------------------

The sign-off's notes name what it left out, as for release 1.0: equivalence
with ``scan_en`` and ``test_mode`` low only, one set of RC rules for the slow
and fast corners, paths through the SRAMs as estimates, no antenna rules in
the kit, and DRC on a sample of windows. The views of release 1.1 were not
used by a parent. ``.ci/run`` was not run on a fresh clone of 6084ce2; its
steps ran inside run rel11, except the sign-off of the sources for release 1.0
(``make bench-signoff``), whose inputs did not change.
