SRAM leaves sized for the clock slew limit
==========================================

Runs sl1, sl2 and sl3. The layout of release 2.0 (run rel20) is rebuilt with
each SRAM's leaf buffer sized until its edge keeps within the SDC's limit on
clock pins at every corner. RTL, constraints, outline, pins, macros and the
spare grid are release 2.0's.

The limit and the miss
----------------------

``constraints/rfi_canceller.sdc`` sets ``set_max_transition 60 -clock_path``
on ``clk`` and ``hclk``, and both sign-off modes source it, so the limit holds
at SS, TT and FF. Each SRAM is clocked by a leaf buffer of its own
(``clkbuf_memory_0`` to ``_16``, ``flow/clock_tree_done.tcl``), which took the
cell of the buffer that drives the nearest register leaf. An SRAM's clock pin
loads 25 fF. On release 2.0's layout, rebuilt at commit 2c8c090 with run
rel20's routed DEF (8e4de176...), the flow's extraction gave:

============================== ========= ========= =========
Edge at the SRAM leaf output   SS        TT        FF
============================== ========= ========= =========
4 leaves of BUFx4f             82.9 to   54.7 to   39.8 to
                               84.3 ps   55.8 ps   40.6 ps
11 leaves of BUFx6f            58.1 to   39.0 to   28.7 to
                               59.0 ps   39.6 ps   29.2 ps
2 leaves of BUFx12f            34.9 and  24.4 and  18.8 and
                               35.5 ps   25.0 ps   19.1 ps
============================== ========= ========= =========

At SS, in both modes, eight pins were over 60 ps: the outputs of
``clkbuf_memory_0``, ``_7``, ``_12`` and ``_16`` and the clock pins of the
SRAMs of banks 0, 1 and 6 and of the scale memory (62.4 to 63.7 ps). Run
rel20's sign-off passed its electrical group on that layout. These figures
were read in a layout-tool session that loads the layout as
``flow/checks/slack.tcl`` does, then runs ``report_check_types -max_slew
-max_capacitance -max_fanout -violators`` and prints ``slew_max`` of each
``clkbuf_memory_*/Y`` and of the SRAM pin it drives.

The change
----------

- ``flow/clock_tree_done.tcl``: once every SRAM leaf is in place, each is
  sized up one cell at a time (the next larger buffer that no bar names)
  until the edge at its output and at its SRAM's clock pin is at most
  ``MEMORY_CLOCK_SLEW`` at both corners of the flow, with placement
  parasitics.
- ``flow/config.mk``: ``MEMORY_CLOCK_SLEW = 50`` ps, the 60 ps limit less
  10 ps for the routed wire.
- ``make slack`` (CI): beside setup and hold, each mode at each corner now
  reads the pins over the SDC's and the libraries' slew and capacitance
  limits, and the gate fails on any that ``signoff/known_issues`` does not
  list with its figure (README, Using it).

The 15 leaves of BUFx4f and BUFx6f became BUFx8, at 46.7 to 47.0 ps with
placement parasitics; the two BUFx12f leaves stayed. Routed, in run sl2's
layout (read as above):

============================== ========= ========= =========
15 leaves of BUFx8             SS        TT        FF
============================== ========= ========= =========
at the leaf output             48.6 to   33.2 to   25.0 to
                               49.5 ps   33.9 ps   25.7 ps
at the SRAM clock pin          36.9 to   25.6 to   19.7 to
                               38.1 ps   26.8 ps   21.0 ps
============================== ========= ========= =========

No pin is over a slew or capacitance limit at any corner in either mode
(``make slack`` in run sl2). The tightest clock-pin edge is 51.2 ps at SS.
The mean SRAM clock arrival at SS is 348.5 ps, 12.7 ps after the registers'
mean (rel20: 349.1 ps, 12.0 ps after), from the own clock check.

Runs
----

===== ======================================================= ==================================
Run   What ran                                                Result
===== ======================================================= ==================================
sl1   ``make final`` and ``make slack`` in the working tree   gate: setup +10.9 ps at SS, hold
      of commits 03f7914 and 6c0927c, from commit 2c8c090's   +9.9 ps at FF, no pin over a
      placed build (the tree stage onwards), then ``signoff   limit; sign-off: setup +18.7 ps,
      run --only slack,electrical``                           hold +9.9 ps, both groups pass
sl2   ``make signoff SIGNOFF_FLAGS=--release`` on a clean     routed DEF 7e5d1ad6..., as sl1's;
      clone of commit 79bc9ab, ``build/`` linked to an        the flow's checks pass; sign-off FAIL on
      empty folder; then ``make check-own check-cases-own     rebuilt and record, 28 groups
      hand-mutants unit-mutants`` on its build                passed; every own check, bad case
                                                              and mutant passes
sl3   ``signoff run signoff/rfi_canceller.toml --release``    SIGNOFF PASS, 30 groups passed
      on sl2's build at commit c102bef, after the views
      (d250e31) and ``signoff run --only slack --record``
sl4   ``make signoff SIGNOFF_FLAGS=--release`` on a clean     routed DEF 7e5d1ad6..., as sl2's;
      clone of commit 8e8c778, in one pass                    SIGNOFF PASS, 30 groups; every
                                                              own check, bad case and mutant
                                                              passes, with sl2's and sl3's
                                                              figures
===== ======================================================= ==================================

Run sl1 took 5 minutes from the tree stage to the slack gate, and run sl2 41
minutes to the sign-off's verdict, on this machine with 8 threads. The
comments of ``flow/clock_tree_done.tcl`` changed between sl1 and sl2, and
both runs gave the same routed DEF.

Results
-------

================================ ============================ ============================
Figure                           Release 2.0 (rel20)          Head (sl2, sl3)
================================ ============================ ============================
Clock-pin slew, worst at SS      84.3 ps, 8 pins over 60 ps   51.2 ps, none over
Setup, both modes, SS/TT/FF      +4.0 ps (SRAM read path)     +18.7 ps (lane 0 datapath)
Hold, both modes, SS/TT/FF       +9.9 ps                      +9.9 ps
``clk`` register skew, SS and FF 17.4 and 15.4 ps             17.2 and 17.2 ps
Mean ``clk`` arrival at SS,      337.1 and 349.1 ps           335.8 and 348.5 ps
registers and SRAMs
Full-load standard-cell power    41.697 mW                    41.469 mW
Idle standard-cell power         2.384 mW, 5.7%               2.291 mW, 5.5%
Routed standard cells            99,741                       99,917
SLVT share                       18.7%                        14.4%
Static IR drop, VDD and VSS      0.79% and 0.53%              0.78% and 0.52%
================================ ============================ ============================

Slack, IR drop and the bench come from the sign-off command (run sl3), the
slew from ``make slack`` (run sl2), power, skew, arrivals and SLVT share from
the own checks and the cell count from ``make cell-count RUN=sl2``, all on
run sl2's build (runs/signoff_sl3.txt, runs/own_checks_sl2.txt,
runs/cell_count_sl2.rst).

The whole layout was made again from the tree stage, and the repairs after it
took other paths, so the setup, SLVT and cell figures moved by more than the
17 leaves account for. The sign-off's five worst ``clk`` setup paths at SS
are in lane 0's datapath (+18.7 to +22.1 ps, ``timing/func/SS/setup.rpt``
under the sign-off's build folder); where the SRAM read paths now stand was
not read beyond that they lie above +22.1 ps.

What was not run
----------------

- The sizing was not tried with another value of ``MEMORY_CLOCK_SLEW``. The
  10 ps for the routed wire rests on this run: 46.9 ps at placement became
  49.5 ps routed at SS.
- Run sl2's ``make signoff`` stopped at the sign-off's failures, so its own
  checks ran in a second command on the same build, at commit c102bef, whose
  changes (views, record) they do not read. Run sl4 then ran the whole of
  ``make signoff`` in one pass and gave the same figures.
- The sign-off command's electrical group passed both layouts. On rel20's it
  passed with the SRAM leaves at 84.3 ps at SS against the SDC's 60 ps
  clock-pin limit, and at SS it names as the worst slew a data pin against
  the libraries' 320 ps limit. The project's own gate (``make slack``) reads
  the clock-pin limit at every corner.
