Hand-off views of run fx16
==========================

The block goes to its parent as a hard macro. The parent needs its outline and pins
(an abstract LEF), its timing at each corner (Liberty models), and for flat checks its
GDS, routed netlist, parasitics and constraints. ``make views`` makes all of them from
the routed results of a build (``6_final.odb`` and ``6_final.def`` of the flow, and
``final/rfi_canceller.gds``) into ``build/rfi_canceller/views``. It never runs the flow,
and it stops with a message when one of these files is missing.

This is the first run of the target, on a copy of run fx16's build (commit d53cac9,
routed DEF SHA-256 058f8487...59f7307242eb), with ``THREADS=3``. The abstract and the
three models are committed in ``views/``. Each names in its header the target, the
script and the DEF's SHA-256, and holds no date or machine path, so a rebuild of the same
layout gives the same files. Two runs gave the same bytes in the abstract, the models,
the netlists and the constraints (the SPEF files were not compared).

Views
-----

================================================== ===================================================
File                                               Content
================================================== ===================================================
``rfi_canceller.gds``                              the signed-off GDS, copied
``rfi_canceller.lef``                              outline, 346 signal pins, VDD and VSS, obstructions
``rfi_canceller_{SS,TT,FF}.lib``                   timing model of the functional mode
``rfi_canceller.v``, ``rfi_canceller.pg.v``        routed netlist without and with VDD and VSS
``rfi_canceller_{SS,TT,FF}.spef``                  extracted parasitics
``rfi_canceller_{func,scan_shift}_{SS,TT,FF}.sdc`` each mode's constraints as resolved at that corner
``rfi_canceller_{SS,TT,FF}_ports.txt``             the model against the routed timing, below
================================================== ===================================================

The abstract is written by ``flow/views_layout.tcl`` from the database's shapes. The
signal pins are the placed ones, 145 on M4 at the west edge, 111 on M4 at the east edge
and 90 on M5 at the north edge. VDD and VSS are the grid's straps of ``flow/pdn.tcl``, 1.6 um wide at a
21.6 um pitch, horizontal on M8 and vertical on M9. M1 to M7 are obstructed over the
whole outline except for one track around each signal pin, so that a parent's wire can
reach the pin from outside. M8 and M9 carry no obstruction, so a parent can route between
the straps. The layout tool's own abstract writer was tried first and not kept: it blocks
M8 and M9 over the whole block, covers the pins with the obstruction, and gives VDD and
VSS on M9 only.

The netlists leave out the cells without a signal pin (taps, fill), as the flow's
netlist does. The netlist without supplies equals ``6_final.v`` but for the header line.

Timing views
------------

``flow/views.tcl`` runs once for each corner and mode, so that every session has one
corner loaded. It reads the kit's libraries of the corner from ``$PLATFORM_DIR/lib/NLDM``
(LVT, SLVT and RVT, at TT too, which the flow itself never reads) and the SRAMs' typical
views, then the routed database. The functional session extracts the parasitics
as the sign-off did in its full run of fx16 (once, for all three corners): the platform's
``rcx_patterns.rules``, model 0 (``define_process_corner -ext_model_index 0``), and the
via resistances of the platform's ``setRC.tcl`` (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7), which the rules do not hold. ASAP7 has one set of rules, so the three
SPEF files hold the same extraction (169.59 pF of wire in each).

The session then reads ``constraints/func.sdc`` with the tree taken as built, and writes
the model with ``write_timing_model``. The SDC's ``set_driving_cell`` calls are held back
until the model is written, because the model would count each input's driver into that
input's arcs, and the clock port's driver into every arc, where the parent has drivers of
its own. The drivers are then set, the SPEF is read again, and the constraints are
written out. A second session per corner writes the scan shift constraints from the same
SPEF. The port budgets of both modes count from a reference register that the sign-off's
``at_mean_arrival`` picks at the session's own corner, which is why the constraints are
written once per corner. The target fails if any view names ``/opt/signoff``. Read back in
a fresh session, each written SDC gives the same worst slack as the committed SDC:

============ ====== ========== ========== ========== ==========
Mode         Corner Setup (ps) Setup (ps) Hold (ps)  Hold (ps)
                    committed  written    committed  written
============ ====== ========== ========== ========== ==========
func         SS     +21.19     +21.19     +22.54     +22.54
func         FF     +175.10    +175.10    +8.03      +8.03
scan_shift   SS     +53.53     +53.53     +22.54     +22.54
scan_shift   FF     +364.89    +364.89    +8.03      +8.03
============ ====== ========== ========== ========== ==========

The model holds the SDC's derates in its setup and hold arcs (5% on cells and wires, 10%
on the SRAMs), but none in its delay arcs (clock to output, clock tree), which take the
parent's derates. A parent must therefore put its own derate on the instance, as the
block's SDC does for every cell, and no check derate. Early times are in the timing groups
marked ``sdf_cond "1'b1"``. The SRAMs have typical Liberty views only, so every arc
through them is an estimate at all three corners. Each model's header says so.

Run
---

::

    make views BUILD=<copy of fx16's build> THREADS=3

The whole target took 68 to 76 s in three runs, at a peak of 1.35 GB. The layout tool
was wrapped in ``/usr/bin/time`` for the figures below (``PNR_EXE`` on the command line).

================== ============= ============= ============= ============
Session            SS            TT            FF            Peak memory
================== ============= ============= ============= ============
func (model, SPEF)  20.2 s        19.6 s        18.4 s       1.35 GB
scan_shift          6.4 s         5.0 s         4.5 s        1.14 GB
model check         0.05 s        0.03 s        0.04 s       37 MB
================== ============= ============= ============= ============

The abstract and netlists took 0.8 s at 0.66 GB.

Models against the budgets and the routed timing
------------------------------------------------

``flow/views_check.tcl`` reads each model against its SDC. It reads the technology LEF,
the abstract and the model, puts the block alone in a top, and takes from the written
functional SDC the clocks, uncertainties, loads, the design-wide derates and the port
budgets (in_* 280 ps, out_* 320 ps, ahb_* 1.25 ns, all with a minimum of 0). The budgets
count from a copy of each clock whose source latency stands for the reference register.
The routed session gives the same ports' worst slack (``report_checks`` figures through
``find_timing_paths``), with and without the SDC's drivers, and the clock reconvergence
credit of each path. The model cannot carry that credit, since it cannot know which
register the parent's budget counts from. The check fails when a model's slack differs
from the routed slack less the credit by more than 1 ps, or its clock tree latency from
the routed latency by more than 1 ps. At SS (ps):

================ ===== ======= ======== ====== ===== ========== =========
Port             Check Routed  Undriven Credit Model Difference Budget
                                                                margin
================ ===== ======= ======== ====== ===== ========== =========
in_valid         setup 57.4    65.7     0.0    65.7  0.0        91.4
in_valid         hold  47.1    43.4     0.0    43.4  0.0        69.2
in_data[0]       setup 190.4   199.3    0.0    199.3 0.0        225.1
in_data[0]       hold  49.2    44.3     0.0    44.3  0.0        70.0
in_sym           setup 66.4    75.2     0.0    75.2  0.0        100.9
in_sym           hold  42.1    38.5     0.0    38.5  0.0        64.2
in_ready         setup 56.9    56.9     7.5    49.2  -0.1       75.0
in_ready         hold  193.1   193.1    16.8   175.9 -0.4       201.7
out_ready        setup 27.6    33.2     0.0    33.2  0.0        59.0
out_ready        hold  67.2    65.2     0.0    65.2  0.0        91.0
out_valid        setup 39.8    39.8     7.5    31.9  -0.4       57.6
out_valid        hold  118.3   118.3    7.5    110.7 -0.1       136.4
out_data[0]      setup 170.2   170.2    7.5    162.5 -0.2       188.2
out_data[0]      hold  75.8    75.8     7.5    67.9  -0.4       93.6
ahb_hsel         setup 639.6   648.9    0.0    648.9 0.0        663.3
ahb_hsel         hold  144.0   140.8    0.0    140.8 0.0        155.1
ahb_haddr[0]     setup 544.5   551.4    0.0    551.3 -0.1       565.6
ahb_haddr[0]     hold  201.1   199.5    0.0    199.5 0.0        213.8
ahb_hwdata[0]    setup 583.6   607.0    0.0    607.0 0.0        621.3
ahb_hwdata[0]    hold  85.6    71.0     0.0    71.0  0.0        85.3
ahb_hrdata[0]    setup 967.0   967.0    12.5   954.9 0.5        969.2
ahb_hrdata[0]    hold  177.0   177.0    12.5   164.0 -0.4       178.3
ahb_hreadyout    setup 861.2   861.2    12.5   848.6 -0.1       862.9
ahb_hreadyout    hold  279.4   279.4    12.5   266.6 -0.2       280.9
================ ===== ======= ======== ====== ===== ========== =========

Routed is the slack as signed off (with the SDC's BUFx2 drivers), undriven the slack as
the model is written, and difference the model's slack less (undriven less credit). The
budget margin is what the model's own arcs leave when the budget counts from the mean
clock arrival, as the specification defines it. For in_data[0] at SS the model gives a
setup time of -167.2 ps (falling data, no slew) and a hold time of 272.1 ps against clk;
with the period of 709 ps, the uncertainties of 21 and 8 ps and the mean arrival of
350.1 ps, the 280 ps budget leaves 709 - 21 + 167.2 - 350.1 - 280 = 225.1 ps for setup,
and 350.1 - 272.1 - 8 = 70.0 ps for hold.

================ ================ ================= ===================
Corner           Largest          Least budget      Least routed
                 difference (ps)  margin (ps)       slack (ps)
================ ================ ================= ===================
SS               0.5              57.6 (out_valid)  27.6 (out_ready)
TT               0.4              45.6 (in_data[0]) 30.4 (in_data[0])
FF               0.3              32.6 (in_data[0]) 19.8 (in_data[0])
================ ================ ================= ===================

The clock pins agree as well. The model's clock tree paths at clk are 335.0 and 383.5 ps
at SS, and with the SDC's 0.95 and 1.05 they give 318.2 and 402.6 ps, the routed
earliest and latest flop (318.3 and 402.6 ps; mean 350.1 ps). At hclk they give 192.1
and 226.1 ps against 192.1 and 226.1 ps. TT and FF agree to 0.1 ps in the same way.

What does not agree, and why
----------------------------

The drivers. The signed-off figures time every input behind a BUFx2, the model none, so
the routed and undriven columns differ by up to 23 ps at the inputs (ahb_hwdata[0]) and
not at all at the outputs, where the clock port's driver moves launch and reference
alike.

The reconvergence credit, 7.5 ps at the core outputs and 12.5 ps at the AHB outputs at
SS (5.5 and 9.7 at TT, 4.4 and 8.0 at FF), is left out of the model. The model is the
more pessimistic by that much.

The delay arcs. Before the check put the design-wide derate on the model's delay arcs,
the outputs read 13 to 32 ps better in the model than routed over the three corners,
about 5% of the launch path. With the derate the difference is under 0.5 ps. A
parent that sets no derate on the instance will see outputs that much too optimistic,
and one that sets a check derate will count the block's derates twice.

The sign-off's timing. The views use the layout tool's extraction, with the same rules
and via resistances as the sign-off, which runs OpenROAD's. The two give different
wire capacitance and different port figures:

================================= ============= ==============
Figure, fx16                      Views         Sign-off
================================= ============= ==============
Wire capacitance                  169.59 pF     156.25 pF
Worst setup, func, SS             +21.2 ps      +27.5 ps
Worst setup, scan_shift, SS       +53.5 ps      +58.3 ps
Worst hold, FF                    +8.0 ps       +8.0 ps
out_data[0] setup, SS             +170.2 ps     +213.2 ps
out_valid setup, SS               +39.8 ps      +86.2 ps
out_data[0] hold, SS              +75.8 ps      +119.6 ps
in_data[0] setup, SS              +190.4 ps     +190.3 ps
================================= ============= ==============

The worst setup of the views equals the flow's final report (+21.2 ps), which uses the
same extraction. The output ports differ by more than the wires explain. An OpenROAD
session on the sign-off run's database and SPEF, reading ``constraints/func.sdc``, gave
out_data[0] +213.17 ps and in_data[0] +190.28 ps at SS. Its report shows why: for an
output's required time, OpenROAD takes the reference register's late latency (388.8 ps),
where the layout tool takes its early latency (331.3 ps, against 384.3 ps late) and then
gives back the reconvergence credit. At the inputs both take the late latency and agree. The
sign-off figures come from its full run of fx16 (``timing/func/*/sta.tsv``). The models
stand for the layout tool's reading, and are the more pessimistic at the outputs.

The reference registers differ from the sign-off's (at SS, u_control.multiplicand[2]
against a register of u_lane[0] for clk), since either timer picks the register nearest
its own mean. The sign-off also reads the SEQ libraries with the ``when`` of the clock
gates' clock arc taken out, and the views read the kit's libraries as they are. In the
functional mode the gates' test enable is held low, so that arc times either way. In scan
shift the views' reference registers are those of the functional mode at every corner.

The three SPEF files hold the same totals, but about 40 of their lines differ in how a
few nets are split into segments, which the layout tool's extraction decides with the
corner's libraries loaded.

Checks of the target
--------------------

Each check of the target was seen to fail on a bad input. ``make views`` on an empty
build stopped at once with "views: .../6_final.odb is missing; the views are made from a
routed build (make final)" and wrote nothing. The model check, given a copy of the SS
model whose falling setup table at in_data[0] was moved by 20 ps, printed a difference
of -20.0 ps and stopped with "the SS model is more than 1.0 ps off the routed timing:
setup at in_data[0]"; given an empty file of routed figures, it stopped with "no routed
figures". The search for ``/opt/signoff``, run on a folder that held a copy of
``constraints/rfi_canceller.sdc``, named that file and failed.

The abstract and the three models were read by OpenROAD too, without a warning. The
committed views are listed under ``[[rebuilt]]`` in ``signoff/rfi_canceller.toml``, and
``make signoff`` makes the views before the sign-off run. ``signoff validate`` accepts the
configuration, and ``signoff run ... --only rebuilt``, run in a copy of the project whose
``build/`` held this run's views, passed 4 of 4 items ("0 entries differ" for each
model, the LEF equal).

Not checked
-----------

No parent has read the views, so a router's access to the pins, the abstract's
obstructions in a real top, and the models in a parent's timing were not tried. The LEF
was not compared with the GDS: both come from the same database, and the GDS is the
flow's own. The netlists were neither simulated nor proved against the RTL; the one
without supplies equals the proved ``6_final.v``. There is no model of the scan shift
mode, whose timing at a parent needs the netlist and the written SDC. How far the
SRAMs' typical views are off at SS and FF was not measured. The SPEF and the written SDC
were not tried in a flat timing of a parent.

Release 1.0 (run rel1)
----------------------

The views committed in ``views/`` come from the routed layout of run fx20
(DEF SHA-256 be45183f...), which ``make signoff`` on a clean checkout of commit
eac73a7 (run rel1) rebuilt bit for bit at eight threads. The sign-off's rebuilt
group then passed (4 of 4 items), so the committed LEF and Liberty equal the ones
that run built. Each corner's model agreed with the routed timing at the compared
ports within 0.4 ps at SS, 0.3 ps at TT and 0.6 ps at FF, and every compared port met
its budget at all three corners. The smallest routed slack was ``out_ready`` hold:

====== ================== ===================== ============================
Corner Largest difference Smallest routed slack Smallest margin on the
                                                mean clock budget
====== ================== ===================== ============================
SS     0.4 ps             45.2 ps               62.3 ps
TT     0.3 ps             30.0 ps               44.7 ps
FF     0.6 ps             23.6 ps               34.9 ps
====== ================== ===================== ============================

The figures are read from ``build/rfi_canceller/views/rfi_canceller_{SS,TT,FF}_ports.txt``
of run rel1. The rest of this record is the first run of the target, on run fx16.
