Release 1.2
===========

Release 1.2 of ``rfi_canceller`` is commit a38e115. It implements the block
again from the RTL, with ECO 1's input-stage clock gate in rtl/ and tb/
(commit 5183ad0) and the scan chains stitched again in clock-tree order after
the tree (runs/scan_order.rst). Two more flow changes came out of its trial
layouts: every input port keeps its buffer through the repairs, with the
stream inputs' cones free of slow edges, and the routed ECO trims the
``clk`` register skew by branch.

Runs
----

A fresh clone of a38e115, with ``build/`` linked to an empty folder under
/var/cache, ran ``make signoff`` at eight threads (run rel12): the flow to
GDS with CI's checks (early sign-off, floorplan, constraints, the scan chain
check on the tree database and its bad case, equivalence), the views, the
full sign-off with the record, and the own checks. It took 67 minutes and
ended without an error. The routed DEF has the SHA-256 7e58dab1f3c305b4...,
the same as that of trial run rel12-d in the working tree, so the trial's
records (the views, runs/signoff.csv) are the release's. The release run
followed on the same build:

    signoff run signoff/rfi_canceller.toml --release --out build/release

========================== ================================================= ===========
Run                        Verdict                                           Time
========================== ================================================= ===========
Sign-off                   SIGNOFF PASS: 30 passed, record included; not     about 31 min
                           applicable: frozen, antenna, levels, faults
Own checks                 every check passes: resets, scan shift of 16      about 20 min
                           chains, clocks at SS, TT and FF, idle power,
                           register file, LEF pins
--release                  SIGNOFF PASS: 30 passed; not applicable: frozen,  about 31 min
                           antenna, levels, faults
========================== ================================================= ===========

The release run counts the design's own bench alone. Coverage stays at 99.9%
of lines and 99.1% of branches, and the mutants are caught 28 of 30 and 17 of
20, against 26 and 14 required. The survivors are 17 and 20 (caught only by
the idle clock-gate probe), 109 (caught only by the commit-traffic bench) and
102 and 104, which no port can see (runs/mutants.rst). Nothing else differs
from the normal run.

The records of the generated tables were made on run rel12's build:
``make cell-count RUN=rel12``, ``make regfile-record RUN=rel12`` and
``make power-groups`` (runs/cell_count.rst, runs/register_file.rst,
runs/idle_power.rst). ``make check-cases-own`` was run on trial rel12-d's
build, with every check failing on its bad input. The consoles are in
runs/signoff_rel12.txt and runs/release_rel12.txt, and the own checks' lines
in runs/own_checks_rel12.txt. The routed layout is runs/routed_rel12.png.

Figures
-------

================================== ================================= ==========================
Figure                             Run rel12                         Report
================================== ================================= ==========================
Setup slack, worst over modes      +14.9 ps                          sign-off slack
Hold slack, worst over modes       +5.6 ps                           sign-off slack
``clk`` register skew, SS, TT, FF  17.8, 15.5, 16.5 ps               own clock check
Input gate, SS                     clocked at 166.6 ps, its 434      own clock check
                                   registers at 320.7 to 330.7 ps;
                                   enable slack +161.9 ps with OCV
``in_valid`` setup and hold        +61.4 ps at SS, +28.9 ps at FF    routed timing, make views
``in_sym`` setup and hold          +60.0 ps at SS, +19.0 ps at FF    routed timing, make views
Standard-cell power, full load     56.925 mW (sign-off 56.40 mW)     own power check; goals
Idle, and with a commit pending    4.2% (2.416 mW), 6.5% (3.689 mW)  own power check
Shift-path hold buffers            90                                make cell-count
Gate changes on the chains         25                                make chain-check
Placed standard cells, taps        112,616                           make cell-count
Register file                      5,117.8 um2, read +38.6 ps at SS  own check
LEF                                outline and 348 pins equal to     make check-pins
                                   release 1.1's
Static IR drop                     0.75% VDD, 0.54% VSS              sign-off ir
Latency, symbol                    30 and 31 cycles, 24,576 cycles   sign-off bench and goals
================================== ================================= ==========================

The input gate's enable path at SS, with 5% OCV, from the own clock check
(``clocks_SS.txt``). The gate hangs on ``clkbuf_leaf_2_clk``, 158.6 ps ahead
of its registers' mean, and its enable comes from ``take_now`` on a free
leaf:

.. code-block:: text

   Startpoint: u_input.take_now$_SDFF_PP0_
   Endpoint: u_gate_input.u_cell
             (rising clock gating-check end-point clocked by clk)
    128.1  471.4 ^ u_input.take_now$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     66.7  597.6 v u_input._4075_/Y (OR5x1_ASAP7_75t_L)
      6.1  653.4 v u_gate_input.u_cell/ENA (ICGx1_ASAP7_75t_L)
      1.3  860.6 ^ u_gate_input.u_cell/CLK (ICGx1_ASAP7_75t_L)
    -47.2  815.3   library setup time
           161.9   slack (MET)

``in_valid``'s setup slack at its budget is +61.4 ps at SS, above release
1.0's +57.4 ps. The timing models give the routed slack at ``in_valid`` and
``in_sym`` at every corner (difference 0.0 ps), and at every port that
``make views`` checks within 0.5 ps. The LEF comparison with release 1.1's
(``make check-pins``):

.. code-block:: text

   FIGURE lef_pins 348
   FIGURE lef_pin_faults 0
   PASS LEF pins: outline 488.268 x 245.970 um and 348 pins (layer, shapes, direction, use) equal to .../pins_reference.lef

CI
--

A fresh clone of commit 069b57f (release 1.2 with its records) ran
``.ci/run`` with an empty HOME: the sign-off of the sources, the flow to GDS
with its checks, the scan chain check and its case, and the equivalence proof
passed in 797 seconds, with the routed DEF of run rel12 (7e58dab1...).

What went unchecked
-------------------

The sign-off's notes name what it left out, as for the earlier releases:
equivalence with ``scan_en`` and ``test_mode`` low only, one set of RC rules
for the slow and fast corners, paths through the SRAMs as estimates, no
antenna rules in the kit, and DRC on 245 of the die's 1,225 windows. The
views of release 1.2 were not used by a parent. The register file's hold and
write paths were not timed. The two enable terms of the input gate found
redundant in ECO 1 (runs/mutants.rst) are still in the RTL.
