Release 1.0
===========

Release 1.0 of ``rfi_canceller`` is commit eac73a7. The RTL is that of the
freeze (commit aadf848), on the frozen outline of 488.268 x 245.970 um, with the
flow of commits bf86931 and 676c162 (one cell list for every layout step,
runs/cell_list.rst) and the hand-off views of 5693071.

Runs
----

A fresh clone of eac73a7, with ``build/`` linked to an empty folder under
/var/cache, ran ``make signoff`` (run rel1, eight threads): the
flow to GDS with its checks and the equivalence proof, ``make views``, the full
sign-off and the project's own checks. Its routed DEF has the SHA-256
be45183f81118b78..., the same as that of run fx20, which made the committed
views. The release run followed on the same build:

    signoff run signoff/rfi_canceller.toml --release --out build/release

========================= ================================================= ===================
Run                       Verdict                                           Time
========================= ================================================= ===================
make signoff, sign-off    SIGNOFF PASS: 30 passed; not applicable: frozen,  about 25 minutes
                          antenna, levels, faults
make signoff, own checks  every check passes                                about 20 minutes
--release                 SIGNOFF PASS: 30 passed; not applicable: frozen,  about 28 minutes
                          antenna, levels, faults
========================= ================================================= ===================

The release run passed every group that the normal run passed. Its bars count
the design's own bench alone: coverage stays at 99.9% of lines and 99.1% of
branches, and the mutants are caught 28 of 30 (93.3%) and 18 of 20 (90.0%),
against 26 and 14 required. Mutants 17 and 21 (clock-gate enables held open),
which only the extra bench with the idle clock-gate probe catches, are
survivors there, as are 102 and 104, which no port can see
(runs/mutants.rst). Nothing was found beyond the normal run, so nothing was
changed for it.

Figures
-------

================================== ================================ =========================
Figure                             Run rel1                         Report
================================== ================================ =========================
Setup slack, SS, func              +26.6 ps                         sign-off slack
Hold slack, FF                     +9.3 ps                          sign-off slack
Placed setup slack                 +4.33 ps, TNS 0                  3_detailed_place.rpt
Clock-pin slew, TT                 34.1 ps                          sign-off clocks
DRC, router violations             0, 0                             sign-off drc, routing
Static IR drop                     0.78% VDD, 0.57% VSS             sign-off ir
Power, workload at TT              180.7 mW (124.0 mW SRAMs)        sign-off power
Idle power, standard cells         6.3% (3.61 of 57.20 mW)          own check
Placed standard cells              116,675, taps included           runs/cell_count.rst
Die area                           120,099 um2 (goal 120,100)       sign-off goals
SLVT share                         13.6% routed                     own script
Register file                      5,110 um2, read +34.9 ps at SS   own check
Scan                               16 chains, 17,655 flops          own check
Latency, symbol                    30 cycles, 24,576 cycles         sign-off bench
================================== ================================ =========================

The console of the normal run is in runs/signoff_rel1.txt and the own checks in
runs/own_checks_rel1.txt. A later ``signoff run --record`` on the same build
(SIGNOFF PASS, 29 passed, record not applicable while it records) renewed
runs/signoff.csv.

What went unchecked
-------------------

The sign-off's own notes name what it left out: equivalence with ``scan_en``
and ``test_mode`` low only and the scan outputs not compared, one set of RC rules
for the slow and the fast corner, paths through the SRAMs as estimates from
typical-only views, no antenna rules in the kit, and DRC on 245 of the die's
1,225 windows, with 139,104 markers in 13 rules that stock blocks also break not
judged. The
views were not used by a parent, and capture mode was neither timed nor
simulated (doc/integration.rst, Not checked). Commit eac73a7 is tagged v1.0,
and the README names it.
