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

The tables below are those of run rel13 (release 1.3, commit 37a1708), with
the 1,691 spare cells created at global placement (runs/spares.rst): 114,505
routed standard cells, release 1.2's 112,616 and the spares with 198 more, and
115 hold buffers on shift paths (90 in run rel12, 3,330 in run rel1). The
prose above describes run rel1, whose tables this file held before; its
figures are quoted there and in runs/scan_order.rst.

.. The rest of this file is generated by make cell-count.

Synthesized cells by unit
-------------------------

Synthesized netlist of run rel13, 98,281 standard cells and 17 SRAM macros. Routed is how many of the unit's cells are still in the routed layout under their own names; the repairs removed or rebuilt the rest.

=========================== ====== ========= ======
Unit                         Cells Registers Routed
=========================== ====== ========= ======
lane 0 datapath             12,699     1,235 11,828
lane 1 datapath             12,675     1,224 11,786
lane 0 file slice           15,890     3,658 15,678
lane 1 file slice           15,885     3,658 15,604
16 bank wrappers            17,269     3,632 16,858
reference unit               8,054       877  7,880
control                      7,410     1,362  7,080
input stage                  2,909       642  2,739
output stage                 1,726       497  1,705
AHB registers and crossings  3,129       805  3,100
scale memory wrapper           445        65    442
unit clock gates                25         0     25
core reset synchronizer          7         3      7
top level                      158         0     21
Total                       98,281    17,658 94,753
=========================== ====== ========= ======

What layout adds
----------------

Standard cells of the routed layout of run rel13 (6_final), taps included, without 163,174 fillers and decaps and 17 macros. Created counts every cell of the kind that a step made, removed those that a later step took out again.

============================================ ======= ======= ======= ======
Cells                                        Created Removed  Routed  Share
============================================ ======= ======= ======= ======
Synthesized standard cells                    98,281   3,528  94,753  82.8%
Taps and end caps                              3,971       0   3,971   3.5%
Spare cells                                    1,691       0   1,691   1.5%
Tie cells, one for each load                      16       0      16   0.0%
Port buffers                                     339       3     336   0.3%
SRAM leaf buffers                                 17       0      17   0.0%
Clock tree buffers and inverters                 863       0     863   0.8%
Hold buffers at placement                         98       0      98   0.1%
Hold buffers after the tree                    1,349       0   1,349   1.2%
Hold buffers at global route                     845       0     845   0.7%
Hold buffers in the routed ECO                   148       0     148   0.1%
Input hold buffers into gated registers            1       0       1   0.0%
Repair buffers at placement                    9,812   3,179   6,633   5.8%
Repair buffers after the tree                  1,058     164     894   0.8%
Repair buffers at global route                   526       0     526   0.5%
Logic rebuilt by the repairs at placement      1,931     951     980   0.9%
Logic rebuilt by the repairs after the tree    1,213     293     920   0.8%
Logic rebuilt by the repairs at global route     464       0     464   0.4%
Total                                                        114,505 100.0%
============================================ ======= ======= ======= ======

The synthesized cells that stay include 17,655 flops swapped for scan flops, 6,873 cells that the repairs moved to the other threshold voltage and 33,436 that they gave another size.


Stage by stage
--------------

Standard cells in each database of the flow. Every count equals the one before plus the cells the step created less those it removed.

===================== ======= ======= =======
Database                Cells Created Removed
===================== ======= ======= =======
1_synth                98,281       0       0
2_1_floorplan          98,296      16       1
2_2_floorplan_macro    98,296       0       0
2_3_floorplan_tapcell 102,267   3,971       0
2_4_floorplan_pdn     102,267       0       0
3_1_place_gp_skip_io  102,267       0       0
3_2_place_iop         102,267       0       0
3_3_place_gp          111,240   9,943     970
3_4_place_resized     111,743   3,145   2,642
3_5_place_dp          111,824     783     702
4_1_cts               113,800   4,500   2,524
5_1_grt               114,356   1,835   1,279
5_2_route             114,356       0       0
5_3_fillcell          114,505     149       0
6_1_fill              114,505       0       0
6_final               114,505       0       0
===================== ======= ======= =======

The flow's own messages name the same counts of inserted cells:

========= ===== =========
Kind       Logs Databases
========= ===== =========
taps      3,971     3,971
ties         16        16
spares    1,691     1,691
tree        863       863
hold      2,440     2,440
port_hold     1         1
========= ===== =========

Hold buffers by path
--------------------

A hold buffer is on a shift path when every pin at the end of its fanout, followed through buffers and inverters, is the scan input (SI) of a scan flop or a scan output port. It is functional when none is, and mixed otherwise.

================= ===== ========== =====
Created           Shift Functional Mixed
================= ===== ========== =====
at placement          0         98     0
after the tree       30      1,319     0
at global route      54        791     0
in the routed ECO    31        117     0
Total               115      2,325     0
================= ===== ========== =====

The shift-path hold buffers are 0.1% of the routed standard cells.


Scan chain links and the clock tree
-----------------------------------

A link runs from one chain flop's QN to the next one's SI. Its effective skew is the late clock arrival at the capturing flop less the early one at the launching flop, less the pessimism that the common part of their clock paths removes, at FF with the routed parasitics.

=========================== ====== ======== ============ ========= ========== ===========
Clocks of the two flops      Links Buffered Hold buffers Mean skew Worst skew Mean length
=========================== ====== ======== ============ ========= ========== ===========
same leaf buffer            16,983        0            0       0.4        3.7         1.8
other leaf, same clock gate    631       70           75       4.9       24.8        10.0
other clock gate                25       20           31      16.2       29.1        16.5
from the scan input port        16        4            9
=========================== ====== ======== ============ ========= ========== ===========

Skews are in ps, lengths in um between the two flops (Manhattan). A link is buffered when it holds at least one hold buffer.


============== ====== ======== ======
Effective skew  Links Buffered  Share
============== ====== ======== ======
below 5 ps     17,412        8   0.0%
5 to 10 ps        164       40  24.4%
10 to 15 ps        46       27  58.7%
15 to 20 ps        10        9  90.0%
20 to 25 ps         4        4 100.0%
25 ps and over      3        2  66.7%
============== ====== ======== ======
