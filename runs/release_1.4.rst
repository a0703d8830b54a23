Release 1.4
===========

Release 1.4 of ``rfi_canceller`` is commit ce1964a: release 1.3 with ECO 2, a
count clear on COMMIT bit 2 and ID version 2, made on release 1.3's routed
layout with 22 of its spare cells and metal alone (runs/eco2.rst). The
repository's ``rtl/``, ``tb/`` and ``model/`` stay release 1.3's; the change
is ``eco/count_clear.patch`` and the ECO stage.

Run
---

Free disk (73 GB) and memory (44 GB available) were checked first, and no
other job ran beside it. A fresh clone of ce1964a, with ``build/`` linked to an
empty folder under /var/cache, ran ``make signoff SIGNOFF_FLAGS=--release`` at
eight threads (run rel14). It took 142 minutes and ended without an error:

- release 1.3: the flow to GDS with CI's checks, the views, the sign-off
  command with the release bars, the own checks and their bad cases;
- ECO 2: the sign-off's lock, design and bench groups on the patched copy, the
  patched synthesis, the ECO stage on the layout just built, the finish, the
  equivalence proof, the spare check with the ECO file and its bad cases, the
  chain check on the ECO layout and its bad cases, the hand mutants, the
  views, the sign-off command with the release bars, the own checks, the cell
  count and the own checks' bad cases.

The release bars ran inside the run, in place of a separate ``--release`` run
after it: each configuration's sign-off is ``signoff run ... --release``, which
makes every check of the plain run and the release bars on top.

================================== ================================================ ============
Step                               Result                                           Time
================================== ================================================ ============
Release 1.3: flow to GDS, CI's     every step passes; routed DEF is run rel13's     about 14 min
checks, views
Release 1.3: sign-off --release    SIGNOFF PASS: 30 passed (record included); not   about 29 min
                                   applicable: frozen, antenna, levels, faults
Release 1.3: own checks and cases  every check passes and fails on its bad input    about 29 min
ECO 2: bench groups, synthesis,    bench passes; 22 spares, 78 pins cut, 41 nets    about 4 min
stage, finish, equivalence, spare  routed, layout clean; proof EQUIVALENT; spare
and chain checks                   and chain checks pass, their cases fail
ECO 2: hand mutants, views         clean copy passes 12 runs, the four mutants      about 9 min
                                   fail and the no-op mutant survives; views
                                   rebuilt, models within 0.4 ps
ECO 2: sign-off --release          SIGNOFF PASS: 31 passed (record included); not   about 28 min
                                   applicable: antenna, levels, faults
ECO 2: own checks, cell count and  every check passes (spares with the ECO file,    about 29 min
cases                              114,505 cells) and fails on its bad input        
================================== ================================================ ============

Release 1.3's routed DEF is run rel13's bit for bit (SHA-256
15eed5cd67bcf060...), so the ECO starts from the layout that release 1.3
signed off. The ECO's routed DEF (1d395817abae2f35...) and its ECO file are
those of the trial runs eco2-a and eco2-b in the working tree.

Excerpts: runs/signoff_rel14.txt (the sign-off consoles) and
runs/own_checks_rel14.txt (the own checks, their bad cases and the ECO steps).

Results
-------

The targets table is in the README. Every figure there is from run rel14 and
equals the trial run eco2-b's. Against release 1.3 (run rel13), setup and hold
slack, the ``clk`` register skew and the clock tree are unchanged, full-load
standard-cell power rises by 0.003 mW to 57.587 mW, idle power by 0.002 mW,
and ``in_valid`` and ``in_sym`` gain 0.2 ps of setup slack at SS and 0.8 ps of
hold slack at FF (runs/eco2.rst).

After the run, ``make eco-table RUN=rel14`` and ``make eco-picture`` on its
build gave runs/eco2_file.rst and runs/eco2_spares.png, and ``make
eco-cell-count`` within it gave the cell count with a row of spares in use
(114,505 cells; 1,669 spares; 22 in use).
