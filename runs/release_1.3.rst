Release 1.3
===========

Release 1.3 of ``rfi_canceller`` is commit 37a1708. It puts 89 spare modules
of 19 LVT cells into the base layers (runs/spares.rst) and leaves the RTL, the
ports and pins, the outline, the macro placement and the scan and clock plans
as they were in release 1.2. Two flow changes came out of its trial layouts:
the routed ECO keeps each input's hold into gated registers 6 ps above its
hold into ungated ones, because the timing model reads gated registers late,
and the ECO's skew trim reads the fast corner as well as the slow one.

Runs
----

Free disk (64 GB) and memory (29 GB available) were checked first. A fresh
clone of 37a1708, with ``build/`` linked to an empty folder under /var/cache,
ran ``make signoff`` at eight threads (run rel13): the flow to GDS with CI's
checks (early sign-off, floorplan, constraints, the scan chain check on the
tree database and its bad case, equivalence), the views, the full sign-off
with the record, the own checks and, new in this release, each own check's
bad case (``make check-cases-own``). No other sign-off ran beside it. It took
64 minutes and ended without an error. The routed DEF has the SHA-256
15eed5cd67bcf060..., the same as that of trial run rel13-e in the working
tree. The release run followed on the same build:

    signoff run signoff/rfi_canceller.toml --release --out build/release

========================== ================================================= ===========
Run                        Verdict                                           Time
========================== ================================================= ===========
Sign-off                   SIGNOFF PASS: 30 passed, record included; not     about 25 min
                           applicable: frozen, antenna, levels, faults
Own checks                 every check passes: resets, scan shift of 16      about 17 min
                           chains, clocks at SS, TT and FF, idle power,
                           register file, LEF pins, SLVT share, spares
Own checks' bad cases      every check fails on its bad input (16 cases,     about 4 min
                           the three of the spare check and the SLVT
                           share's among them)
--release                  SIGNOFF PASS: 30 passed; not applicable: frozen,  about 27 min
                           antenna, levels, faults
========================== ================================================= ===========

The release run counts the design's own bench alone. The mutants are caught
28 of 30 and 17 of 20, against 26 and 14 required, from the same draw as the
full sign-off (runs/mutants.rst, Release 1.3 draw). The survivors are 17 and
20 (caught only by the idle clock-gate probe), 109 (caught only by the
commit-traffic bench) and 102 and 104, which no port can see. Nothing else
differs from the normal run.

After the release run, ``signoff run ... --only size,routing,power,slack
--record`` and ``--only placement,goals --record`` on the same build renewed
the block's figures in runs/signoff.csv that release 1.3 moves (synthesized
cells, wire length, power, period, setup and hold slack, die, core and cell
area). The second run's goals group failed, as it must without the bench's
and the power's figures in the same run, and ``cell_power_mw`` there stays
release 1.2's (56.40 mW, within 2% of run rel13's 57.08 mW). These were
record runs, not sign-offs.

The generated records were made on run rel13's build after it:
``make cell-count RUN=rel13``, ``make regfile-record RUN=rel13``,
``make power-groups``, ``make spare-table RUN=rel13`` and
``make spare-picture RUN=rel13`` (runs/cell_count.rst,
runs/register_file.rst, runs/idle_power.rst, runs/spare_table.rst,
runs/spares_rel13.png). The consoles are in runs/signoff_rel13.txt and
runs/release_rel13.txt, and the own checks' lines in runs/own_checks_rel13.txt.
The routed layout is runs/routed_rel13.png.

Figures
-------

================================== ================================= ==========================
Figure                             Run rel13                         Report
================================== ================================= ==========================
Spare modules and cells            89 and 1,691, as planned          make check-spares
Worst module centre off its point  0.53 um (b216)                    make check-spares
Farthest logic cell from a module  21.52 um, of 108,843 cells        make check-spares
Setup slack, worst over modes      +15.2 ps                           sign-off slack
Hold slack, worst over modes       +9.5 ps                            sign-off slack
``clk`` register skew, SS, TT, FF  17.5, 16.2, 17.3 ps               own clock check
Input gate, SS                     clocked at 145.5 ps, its 434      own clock check
                                   registers at 318.2 to 332.5 ps;
                                   enable slack +111.8 ps with OCV
``in_valid`` setup and hold        +54.9 ps at SS, +28.9 ps at FF    routed timing, make views
``in_sym`` setup and hold          +62.3 ps at SS, +25.5 ps at FF    routed timing, make views
Standard-cell power, full load     57.584 mW (sign-off 57.08 mW)      own power check; goals
Idle, and with a commit pending    4.1% (2.374 mW), 6.5% (3.757 mW)  own power check
Shift-path hold buffers            115                               make cell-count
Gate changes on the chains         25                                make chain-check
Placed standard cells, taps        114,505 (1,691 spares)            make cell-count
SLVT share of the routed cells     16.3% (17,967 of 110,340)         make check-slvt
Utilization, placed and routed     60.7%, 61.1%                      floorplan check; its script
                                                                     on the routed database
Register file                      5,118.6 um2, read +49.5 ps at SS  own check
LEF                                outline and 348 pins equal to     make check-pins
                                   release 1.2's
Static IR drop                     0.73% VDD, 0.53% VSS              sign-off ir
Latency, symbol                    30 and 31 cycles, 24,576 cycles   sign-off bench and goals
================================== ================================= ==========================

The input gate is clocked 21.1 ps earlier than in run rel12, on the new tree,
and its enable slack at SS with OCV is +111.8 ps (+161.9 ps in run rel12). The full-load power meets its limit of 57.65 mW by 0.066 mW. Against release
1.2 it rose by 0.66 mW, most of it in the clock tree (+0.45 mW in the
power groups of run rel13 against run rel12: the tree behind the unit gates
draws 12.202 against 11.738 mW, runs/idle_power.rst); 0.002 mW of it is the
spares' leakage. Why the tree draws more was not traced further. The first
two-corner trim of run rel13-d, which also took larger cells to bring
branches nearer the mean, left 0.003 mW; the trim now takes no larger cell for
that.

The timing models give the routed slack at ``in_valid`` and ``in_sym`` at
every corner (difference 0.0 ps), and at every port that ``make views``
checks within 0.5 ps. The LEF comparison with release 1.2's
(``make check-pins``):

.. code-block:: text

   FIGURE lef_pins 348
   FIGURE lef_pin_faults 0
   PASS LEF pins: outline 488.268 x 245.970 um and 348 pins (layer, shapes, direction, use) equal to .../pins_reference.lef

CI
--

A fresh clone of commit 37a1708, with ``build/`` linked to an empty folder,
ran ``.ci/run`` with an empty HOME beside the own checks of run rel13: the
sign-off of the sources, the flow to GDS with its checks, the scan chain check
and its case, and the equivalence proof passed in 874 seconds, with the routed
DEF of run rel13 (15eed5cd...). The commits after 37a1708 change records,
documents and the wording of the spare table's heading only.

What went unchecked
-------------------

The sign-off's notes name what it left out, as for the earlier releases:
equivalence with ``scan_en`` and ``test_mode`` low only, one set of RC rules
for the slow and fast corners, paths through the SRAMs as estimates, no
antenna rules in the kit, and DRC on 245 of the die's 1,225 windows. No
metal-only change was made, so ``[frozen]`` stays unused, and no spare has
been routed to a load. The views were not used by a parent. The register
file's hold and write paths were not timed. The two enable terms of the input
gate found redundant in ECO 1 (runs/mutants.rst) are still in the RTL.
