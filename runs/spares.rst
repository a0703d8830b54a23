Spare cells
===========

Release 1.3 puts 89 spare modules into the base layers, so that a late
functional fix can be made by a metal-only change. Release 1.2 had no spares:
a fix after tape-out would have needed a new placement, new base masks and the
whole sign-off. The RTL, the function, the ports and pins, the outline, the
macro placement and the scan and clock plans stay release 1.2's.

Plan
----

A module holds 19 LVT cells: two INVx2, two BUFx2, two NAND2x1, two NOR2x1,
one each of AND2x2, OR2x2, XOR2x1, AOI22x1, OAI22x1 and AO22x1, two plain
DFFHQNx1, one ICGx1 and one each of TIELOx1 and TIEHIx1. It covers 2.32 um2 in
two rows about 4.3 um wide. ``flow/spares.tcl`` runs at global placement, after
the port buffers, and computes the grid from the core, the macros and the rows:

=========================== ======================== ======= =================
Area                        Extent (um)              Modules Pitch (um)
=========================== ======================== ======= =================
Band above the bank row     x 2.00-486.27,           20 x 4  24.21 x 18.83
                            y 168.75-244.08
Column over the scale SRAM  x 231.71-256.93,         1 x 5   25.22 x 16.36
                            y 86.94-168.75
AHB and configuration cells k-means on the placed    4
                            ``u_ahb``, ``u_config``
=========================== ======================== ======= =================

The channels between facing bank pins and the corners beside the bank row
have no rows, so the grid never reaches them. On this grid the worst point of
the band lies 21.5 um (Manhattan) from the nearest module centre, which leaves
3.5 um of the 25 um reach for legalization. Each module is placed on legal
sites next to its grid point, away from the taps and the other modules. A
module whose grid point lies in a lane or output region joins that region's
group before it is placed (52 of the 89), and every spare is then FIXED and
don't-touch. Every input is tied low to the module's TIELOx1, the TIEHIx1 and
every output stay open, and the spare flops are released only while the tree
is built. The plan (grid points and each cell's place) goes to
``3_3_spares.txt`` beside the placed database, and ``runs/spare_table.rst`` is
generated from it and the routed DEF by ``make spare-table``.

.. image:: spares_rel13.png

The picture (``make spare-picture``, run rel13) shows the modules in red over
the dimmed routed layout. Module a0 stands next to b300 at the north-west
corner, where 1,457 of the 3,100 AHB and configuration cells stand nearest to
it.

Findings on the trial layouts
-----------------------------

Runs rel13-a to rel13-e are the trial layouts in the working tree.

Run rel13-a, the spares alone, passed the sign-off except ``rebuilt`` (the
committed views were release 1.2's), but ``make views`` failed: the TT and FF
models gave the hold of ``in_valid`` 4.1 and 3.3 ps, and of ``in_sym`` 1.9 and
3.3 ps, short of the routed timing. Both inputs' worst rising hold ended at
``u_input.window_offset[21]``, behind the input clock gate. Cutting endpoints
off in a scratch session showed the cause: with the gated registers alone the
model read 181.73 ps where the routed timing gave 177.41 (rising) and 166.63
where it gave 163.21 (falling), and with the ungated registers alone both
agreed exactly. Derates, exceptions and the gate's enable were ruled out the
same way. The model writer thus reads the registers behind a clock gate late,
by about 3% of the clock delay below the gate. The routed ECO now keeps each
input's hold into gated registers 6 ps (``GATED_HOLD_MARGIN``) above its hold
into ungated ones, by a buffer at the register's data pin where setup allows,
so that every port's worst hold is one that the model reproduces. Runs
rel13-b and rel13-c took 11 such buffers (named ``port_hold`` with a
running number from rel13-c on, so that the cell count has a kind for them),
and rel13-e, the release layout, one.

Run rel13-c passed every sign-off group, but the own clock check failed at FF
with a ``clk`` register skew of 22.2 ps (limit 20). The flow's skew trim of
release 1.2 sized branches by the slow corner alone. Here the input gate's
branch came early at SS and late at FF, so the size that helped SS pushed FF
from 21.7 to 22.2 ps, and several gated branches shared the late extreme at
FF. The trim now reads both corners, takes a branch that is off at either,
and keeps a size that lowers the worst of the two skews, or brings the branch
nearer the mean while neither the worst skew nor their sum rises. In run
rel13-d it took 30 sizes in four rounds, 13 of them larger cells, and the
flow's estimate went from 17.3 and 21.7 ps to 17.2 and 17.2 ps, but full-load
power came to 57.647 mW against the limit of 57.65. In run rel13-e a
branch is brought nearer the mean only by a cell no larger than its own: 16
sizes in three rounds, 17.3 and 18.1 ps in the flow's estimate, and 57.584 mW.

============================ ========= ========= ========= =========
Run                          rel13-a   rel13-c   rel13-d   rel13-e
============================ ========= ========= ========= =========
Model at in_valid, TT hold   -4.1 ps   0.0 ps    0.0 ps    0.0 ps
``clk`` skew SS, own check   not run   15.1 ps   17.5 ps   17.5 ps
``clk`` skew FF, own check   not run   22.2 ps   16.2 ps   17.3 ps
Full-load power, own check   not run   57.604 mW 57.647 mW 57.584 mW
Sign-off                     29 of 30  30 of 30  30 of 30  not run
============================ ========= ========= ========= =========

Rel13-a failed only ``rebuilt`` in the sign-off, because the committed views
were release 1.2's. Rel13-e is run rel13's layout bit for bit (routed DEF
15eed5cd67bcf060...).

Before and after
----------------

Run rel12 is release 1.2's clean-checkout sign-off, run rel13 release 1.3's
(runs/release_1.3.rst). Leakage is the sign-off's power report of the
standard cells at TT; the skews are the own clock check's.

================================== ================ ================
Figure                             Run rel12        Run rel13
================================== ================ ================
Standard cells, taps included      112,616          114,505
Spare cells                        none             1,691 (89 modules)
Standard-cell area                 15,658 um2       15,902 um2
Utilization, placed and routed     60.6%, 60.9%     60.7%, 61.1%
Standard-cell leakage, TT          0.271 mW         0.280 mW (spares 0.002)
Setup slack, worst over modes      +14.9 ps         +15.2 ps
Hold slack, worst over modes       +5.6 ps          +9.5 ps
``clk`` register skew, SS and FF   17.8, 16.5 ps    17.5, 17.3 ps
Full-load power, own check         56.925 mW        57.584 mW
Standard-cell power, sign-off      56.40 mW         57.08 mW
Idle power, own check              4.2%             4.1%
Shift-path hold buffers            90               115
================================== ================ ================

The spares account for 206 um2 of the 244 um2 that the cell area grew, and
for 0.002 mW of leakage. Full-load power rose by 0.66 mW, most of it in the
clock tree (runs/release_1.3.rst); its limit of 57.65 mW is met by 0.066 mW.

Checks
------

The spare check (``make check-spares``, ``checks/spares.py``) reads the routed
DEF against the plan. On run rel13:

.. code-block:: text

   PASS spare count: 1691 spares in 89 complete modules of 19 cells, by master as in the plan
   PASS spares held: every spare FIXED with the master, place and orientation of the plan
   PASS spare ties: every spare input on its module's tie net, each of the 89 tie nets driven by its TIELOx1 alone and holding nothing else, no spare output connected
   PASS spare isolation: the 89 nets of the spares carry no clock and touch no scan chain
   FIGURE spare_worst_centre_offset_um 0.53 (b216)
   FIGURE spare_worst_distance_um 21.52 (u_lane\[1\].u_slice.sample\[5\]\[6\]\[11\]$_DFFE_PP_, module b216)
   PASS spare reach: every one of 108843 logic cells within 25 um (Manhattan) of a module centre, ...
   PASS spares: 1691 spares in 89 modules as planned, tied, held and within reach of every logic cell

``make check-spares-cases``, part of ``make check-cases-own`` in run rel13,
damages copies of the routed DEF and shows the check failing on each:

.. code-block:: text

   FAIL spare count: 15 faults, the first: module a3 is missing: none of its 19 cells is in the layout
   FAIL spares held: 19 faults, the first: spare_a3_dff0 was removed
   FAIL spare ties: 1 fault, the first: spare_a0_nand0/A is on net _0211_ and not on its tie net spare_a0_lo
   FAIL spares: .../spares_plan_broken.txt line 1784 cannot be read (neither a module nor a cell): module a3 -

The cell count (``make cell-count RUN=rel13``, runs/cell_count.rst) has a row
for the spares, created at global placement, equal to the plan, and checks it
against the placement's own report of the spares:

.. code-block:: text

   Taps and end caps                              3,971       0   3,971   3.5%
   Spare cells                                    1,691       0   1,691   1.5%
   Input hold buffers into gated registers            1       0       1   0.0%
   Total                                                        114,505 100.0%

   spares    1,691     1,691
   PASS cell count: 10 kinds and 14 units add up to the 114,505 routed cells of run rel13

The chain check (``make chain-check``, in CI) counts the 178 spare flops
apart from missed scan swaps and still fails its bad-chain case. Both
equivalence proofs pass with the spare registers in and no added setting:
``make equiv`` (CI) in ``mode: replace`` with free registers, and the
sign-off's ``equiv`` and ``rtl``. The spares' inputs are constant, so the
power check's activity has no toggle on them, and their outputs have no net to
carry activity. They add leakage only, 1.95 uW at TT.

What failed and what went unchecked
-----------------------------------

The failures on the way are above. Unchecked: no metal-only change was made,
so the ``[frozen]`` check with ``base_layers`` has not yet run on this
database, and no spare has been routed to a real load. The spare check traces
clock nets forward through buffers and inverters only, and its module mix is
written in the check as well as in ``flow/spares.tcl``. Its 3 um centre limit
is tighter than the placement's own search (up to 4 um from the grid point for
a row pair), though the worst centre is 0.53 um off. Removing a module inside
the band leaves the reach rule passing (every cell is still within 25 um of a
neighbour), so the count rule catches it. The chains are still not matched to
their nearest scan port pair, and the scan-in links keep their hold buffers.
