Cell count by unit and by layout step
=====================================

The routed layout of run rel1 (commit eac73a7, release 1.0) holds 116,675 standard
cells, taps included, where the early plan had about 85,000. Its synthesized netlist
already holds 98,179 standard cells, so most of the excess was in the early figures for
the units, not in what layout adds (the plan was 66,000 synthesized cells at four lanes,
runs/first_synthesis.rst). Layout adds 18,496 cells net: 3,971 taps and end caps that
the outline fixes, 859 clock tree cells, 339 port buffers and tie cells, 7,441 setup and
design repair cells net of the 5,875 synthesized cells that the repairs took out or
rebuilt, and 5,886 hold buffers. The corrected plan is in the specification
(doc/spec.rst, Size): 114,400 cells, give or take 7,000. Run fx16 (commit d53cac9),
before the repairs shared one cell list, had 115,518.

We counted every database of the flow with the layout tool (``checks/cell_list.tcl``)
and followed each cell from the step that made it. A step's cells are known by the
names it gives them: ``TAP_TAPCELL_ROW_*`` and ``PHY_EDGE_ROW_*`` for the taps, copies
of the tie cell at the floorplan, ``input*`` and ``output*`` for the port buffers,
``clkbuf_*`` for the tree, ``clkbuf_memory_*`` for the SRAM leaves that
``flow/clock_tree_done.tcl`` adds, ``hold*`` for hold buffers, ``rebuffer*`` and
``load_slew*`` for repair buffers and ``remap*`` for logic that the repairs rebuilt. A
created cell of any other name, or one that appears at a step that should not make it,
fails the count. So does a total that differs from the flow's final report, and a
difference between the databases and the flow's own messages on the taps, ties, tree
and hold buffers inserted. Fillers, decaps and the 17 macros are left out.

Hold buffers on scan shift paths
--------------------------------

3,330 hold buffers (2.9% of the routed cells) serve only scan shift paths, and 18 more
serve shift and functional paths together. All but one stand on a chain link whose two
flops hang on different leaf buffers of the tree. 2,670 of them stand on the 1,809 links
whose two flops lie under different clock gates, and 84% of those links carry at least
one.

The chains are stitched by location after the first global placement
(``flow/scan_stitch.tcl``), in 10 um bands across 15 vertical slices of the die, before
there is a tree. The tree builder then groups each unit clock gate's flops by their final
places. The gates' flops share the placement regions (a lane's file slice and its
datapath, the bank logic under a lane), so the snake changes clock gate 1,809 times,
where 58 changes would do if each chain took every gate's flops together. On such a
link the two clock paths part near the root, and the common-path pessimism removal
takes back little of the 5% derate: the effective skew is 17.0 ps on average, against
0.4 ps under one leaf. At FF the scan flop's clock to QN is about 28 ps, its hold time
about 6 ps, the hold uncertainty 8 ps and the repair margin 5 ps, so a short link fails
hold once its effective skew passes about 9 ps. That matches the table below: 85% of the
links between 10 and 20 ps got a buffer, 0.3% of those under 5 ps.

A stitch that follows the clock gates and their leaves, made after the tree, would need
about 760 of these buffers (the 669 now on links between leaves of one gate, and about
1.5 for each of some 60 changes of gate), by that estimate. That is a change of the flow and was not tried
here.

What was not checked
--------------------

The shift and functional split is structural: a buffer is on a shift path by the pins it
drives, not by a timing report in the shift mode. The effective skew takes the rising
edge only and the pessimism at the last common tree pin as the late less the early
arrival there, which matches the timer's reports on the paths we compared but was not
checked on every link. Hold buffers that the earlier steps inserted and later steps no
longer needed were not looked for: in run fx16 the first hold path we read (``hold34944`` before
``u_ahb.hrdata[22]``) keeps 21.9 ps of slack with its buffer, and about 9 ps without it.
The clock arrivals come from the functional constraints at FF with the routed parasitics.

The tables are made again on a new layout by ``make cell-count RUN=name`` (with
``BUILD`` and ``CHECKS_OUT`` for the build to read and the outputs), and
``make cell-count-cases`` shows the count failing on a flow report that disagrees by one
cell, on a stage left out, on a cell list cut short and on a database that is not there.

The tables below are those of run rel20 (release 2.0, commit df6bf6b): 99,741
routed standard cells with the 1,691 spares, 14,764 fewer than release 1.4's
114,505, because each storage flop of the register file lost its hold
multiplexer to the write gates. 130 hold buffers serve shift paths alone (115
in run rel13, 90 in run rel12, 3,330 in run rel1). The 31 buffers of the free
``clk`` registers and their copies are counted apart from the rest of the tree
(runs/release_2.0.rst). The prose above describes run rel1, whose tables this
file held first; its figures are quoted there and in runs/scan_order.rst.

.. The rest of this file is generated by make cell-count.

Synthesized cells by unit
-------------------------

Synthesized netlist of run rel20, 82,708 standard cells and 17 SRAM macros. Routed is how many of the unit's cells are still in the routed layout under their own names; the repairs removed or rebuilt the rest.

=========================== ====== ========= ======
Unit                         Cells Registers Routed
=========================== ====== ========= ======
lane 0 datapath             12,490     1,235 11,422
lane 1 datapath             12,497     1,224 11,476
lane 0 file slice            8,632     3,658  8,490
lane 1 file slice            8,653     3,658  8,541
16 bank wrappers            16,978     3,632 16,430
reference unit               7,858       877  7,724
control                      7,279     1,362  7,058
input stage                  2,834       642  2,611
output stage                 1,710       497  1,694
AHB registers and crossings  3,110       807  3,093
scale memory wrapper           442        65    441
unit clock gates                25         0     25
write clock gates               80         0     80
core reset synchronizer          7         3      6
top level                      113         0     16
Total                       82,708    17,660 79,107
=========================== ====== ========= ======

What layout adds
----------------

Standard cells of the routed layout of run rel20 (6_final), taps included, without 158,282 fillers and decaps and 17 macros. Created counts every cell of the kind that a step made, removed those that a later step took out again.

================================================== ======= ======= ====== ======
Cells                                              Created Removed Routed  Share
================================================== ======= ======= ====== ======
Synthesized standard cells                          82,708   3,601 79,107  79.3%
Taps and end caps                                    3,971       0  3,971   4.0%
Spare cells                                          1,691       0  1,691   1.7%
Tie cells, one for each load                            16       0     16   0.0%
Port buffers                                           340       6    334   0.3%
SRAM leaf buffers                                       17       0     17   0.0%
Buffers of the free clk registers and their copies      31       0     31   0.0%
Clock tree buffers and inverters                     1,424       0  1,424   1.4%
Hold buffers at placement                              114       0    114   0.1%
Hold buffers after the tree                          1,399       0  1,399   1.4%
Hold buffers at global route                           898       0    898   0.9%
Hold buffers in the routed ECO                         107       0    107   0.1%
Input hold buffers into gated registers                  6       0      6   0.0%
Repair buffers at placement                          9,325   3,261  6,064   6.1%
Repair buffers after the tree                        1,453     139  1,314   1.3%
Repair buffers at global route                         372       0    372   0.4%
Logic rebuilt by the repairs at placement            2,267   1,189  1,078   1.1%
Logic rebuilt by the repairs after the tree          1,350     575    775   0.8%
Logic rebuilt by the repairs at global route         1,023       0  1,023   1.0%
Total                                                              99,741 100.0%
================================================== ======= ======= ====== ======

The synthesized cells that stay include 17,657 flops swapped for scan flops, 6,412 cells that the repairs moved to the other threshold voltage and 25,608 that they gave another size.


Stage by stage
--------------

Standard cells in each database of the flow. Every count equals the one before plus the cells the step created less those it removed.

===================== ====== ======= =======
Database               Cells Created Removed
===================== ====== ======= =======
1_synth               82,708       0       0
2_1_floorplan         82,723      16       1
2_2_floorplan_macro   82,723       0       0
2_3_floorplan_tapcell 86,694   3,971       0
2_4_floorplan_pdn     86,694       0       0
3_1_place_gp_skip_io  86,694       0       0
3_2_place_iop         86,694       0       0
3_3_place_gp          95,425   9,497     766
3_4_place_resized     96,050   3,370   2,745
3_5_place_dp          96,129     870     791
4_1_cts               98,917   5,674   2,886
5_1_grt               99,628   2,293   1,582
5_2_route             99,628       0       0
5_3_fillcell          99,741     113       0
6_1_fill              99,741       0       0
6_final               99,741       0       0
===================== ====== ======= =======

The flow's own messages name the same counts of inserted cells:

========= ===== =========
Kind       Logs Databases
========= ===== =========
taps      3,971     3,971
ties         16        16
spares    1,691     1,691
tree      1,424     1,424
hold      2,518     2,518
port_hold     6         6
========= ===== =========

Hold buffers by path
--------------------

A hold buffer is on a shift path when every pin at the end of its fanout, followed through buffers and inverters, is the scan input (SI) of a scan flop or a scan output port. It is functional when none is, and mixed otherwise.

================= ===== ========== =====
Created           Shift Functional Mixed
================= ===== ========== =====
at placement          0        114     0
after the tree       36      1,363     0
at global route      76        822     0
in the routed ECO    18         89     0
Total               130      2,388     0
================= ===== ========== =====

The shift-path hold buffers are 0.1% of the routed standard cells.


Scan chain links and the clock tree
-----------------------------------

A link runs from one chain flop's QN to the next one's SI. Its effective skew is the late clock arrival at the capturing flop less the early one at the launching flop, less the pessimism that the common part of their clock paths removes, at FF with the routed parasitics.

=========================== ====== ======== ============ ========= ========== ===========
Clocks of the two flops      Links Buffered Hold buffers Mean skew Worst skew Mean length
=========================== ====== ======== ============ ========= ========== ===========
same leaf buffer            16,575        0            0       0.3        3.8         2.5
other leaf, same clock gate    961       49           49       3.9       21.1        10.4
other clock gate               105       64           74      12.0       24.7        11.9
from the scan input port        16        3            7
=========================== ====== ======== ============ ========= ========== ===========

Skews are in ps, lengths in um between the two flops (Manhattan). A link is buffered when it holds at least one hold buffer.


============== ====== ======== =====
Effective skew  Links Buffered Share
============== ====== ======== =====
below 5 ps     17,361        2  0.0%
5 to 10 ps        192       45 23.4%
10 to 15 ps        65       52 80.0%
15 to 20 ps        13        8 61.5%
20 to 25 ps        10        6 60.0%
============== ====== ======== =====
