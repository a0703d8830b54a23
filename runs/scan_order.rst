Scan chains in clock-tree order
===============================

Release 1.2 stitches the scan chains a second time, after the clock tree, so
that a chain takes each unit gate's flops together and, inside a gate, each
leaf's flops together. Release 1.0's chains were stitched by location after
the first global placement, before there was a tree. The gates' flops share
the placement regions (a lane's file slice and its datapath, the bank logic
under a lane), so those chains changed gate on 1,809 links. On such a link the
two clock paths part near the root, the pessimism removal takes back little of
the 5% derate, and the effective skew at FF averaged 17 ps, against 0.4 ps
under one leaf. A short link needs a hold buffer once that skew passes about
9 ps, so run rel1 carried 3,330 hold buffers that served only shift paths
(runs/cell_count.rst as it stood for run rel1). They also switch in
functional mode, because every flop's QN drives the next flop's SI.

What the reorder does
---------------------

``flow/scan_reorder.tcl`` runs in the clock-tree stage, after the tree is
built and the SRAMs are hung on it, and before the first hold repair. It finds
the scan flops, their leaf nets and their unit gates by walking the tree from
each flop's clock pin, then:

- orders the 26 groups of ``clk`` (the 25 gates and the free flops) by nearest
  neighbour and 2-opt on their centres, starting next to the scan ports;
- inside a group takes the leaves in nearest-neighbour order, and inside a
  leaf the nearest flop next;
- cuts the sequence into chains 0 to 14 of 1,126 flops, and orders chain 15
  (the 765 ``hclk`` flops) by its leaves the same way;
- moves a synchronizer flop off the end of a chain, as the first stitch does;
- disconnects every SI pin and the input of each ``scan_out`` buffer, and
  connects them again in the new order, from the output of the chain's
  ``scan_in`` buffer to the input of its ``scan_out`` buffer;
- removes the buffers and inverters that served only the old links, and runs
  ``repair_design`` for the new wires.

It writes the chains flop by flop to ``4_1_scan_order.txt`` and one line a
chain to the stage log. ``make chain-check`` reads the tree database with a
script of its own, traces every chain from its SI pins, classes each link,
and compares the chains with the order file. ``make check-scan`` shifts
through the routed netlist and compares the lengths with the stage log.

From the stage log and the chain check of run rel12:

.. code-block:: text

   Scan reorder: clk takes 26 groups in this order: g_bank_clock\[0\].u_gate.u_cell, free, u_gate_input.u_cell, ...
   Scan reorder: chain 0: 1126 flops, 3 gate changes, 61 leaf changes
   Scan reorder: chain 15: 765 flops, 0 gate changes, 41 leaf changes
   Scan reorder: 16 chains, 17655 flops, 25 gate changes, 636 leaf changes, 459 buffers removed
   scan_chains  pass  16 chains, clk chains of 1126 flops, hclk chain of 765
   gate_changes pass  25 links change gate, limit 50
   scan_order   pass  17655 flops in the order of .../4_1_scan_order.txt

Before and after
----------------

Run rel1 is release 1.0 (commit eac73a7), run rel11 is release 1.1 (commit
6084ce2, ECO 1 on rel1's database, so its chains are rel1's), and run rel12
is release 1.2. Hold buffers and links are from ``make cell-count`` (shift,
functional and mixed by the pins that a buffer's fanout ends on; links by the
clocks of their two flops). Skew is the own clock check's ``clk`` register
skew without derates.

=================================== ============== ============== ==============
Figure                              rel1           rel11          rel12
=================================== ============== ============== ==============
Hold buffers on shift paths only    3,330          not counted    90
Hold buffers on functional paths    2,538          not counted    2,130
Hold buffers on both                18             not counted    0
Links under one leaf buffer         11,003         11,003         16,978
Links between leaves of one gate    4,827          4,827          636
Links that change unit gate         1,809          1,809          25
Chains                              15 x 1,126 +   as rel1        15 x 1,126 +
                                    765                           765
``clk`` register skew, SS / FF      16.0 / 16.6 ps 34.3 / 29.3 ps 17.8 / 16.5 ps
Placed standard cells, taps         116,675        116,906        112,616
=================================== ============== ============== ==============

The plan expected about 700 shift-path hold buffers: the 669 that rel1 had
on links between two leaves of one gate, and about 1.5 for each gate change.
Far fewer came. The chains now run leaf by leaf, so a link between two
leaves of one gate is one of about 636, not 4,827, and the nearest-leaf order
puts neighbouring leaves, whose clock paths part late, next to each other.
The link classes at FF in run rel12:

=========================== ====== ======== ============ ========= ========== ===========
Clocks of the two flops      Links Buffered Hold buffers Mean skew Worst skew Mean length
=========================== ====== ======== ============ ========= ========== ===========
same leaf buffer            16,978        0            0       0.4        3.5         1.8
other leaf, same clock gate    636       52           54       5.0       17.7        10.5
other clock gate                25       23           31      17.3       24.5        14.2
from the scan input port        16        3            5
=========================== ====== ======== ============ ========= ========== ===========

Skews are in ps at FF, lengths in um between the two flops.

The standard cells fell by 4,290 cells against release 1.1. The shift-path
buffers account for about 3,200 of that. The rest comes from the RTL fold
(the ECO's copied enable cone and its 39-buffer branch are now built by the
synthesis and the tree builder like the rest) and from a different result of
the repairs. The port buffers are the same 32 on the scan ports, all made at
placement.

What failed on the way
----------------------

Four layouts led to the release run. Each was judged on the full sign-off
and the own checks, and they are in runs/index.rst.

- rel12-a, the reorder alone. The chains were right at once (25 gate
  changes), but the sign-off, stopped after its electrical group, failed
  ``port_buffers`` there: in_valid,
  in_sym and in_data[94] met logic without a buffer. The timing-driven
  placer's resizing had rebuilt logic onto those ports after the port buffers
  went in. ``make views`` also failed, because the timing model read in_sym's
  setup at SS 2.2 ps below the routed slack.
- rel12-b. The model difference came from one slow stage, a BUFx2 with a
  114 ps edge in in_sym's cone. With that buffer at x6 the model agreed to
  0.35 ps, while the offset stayed with an x1 or an x3 input gate, without
  derates and without parasitics. The clock-tree stage now sizes up every
  driver in the stream inputs' cones whose edge passes 60 ps at the slow
  corner, and the models then agreed at every port. The port buffers were
  still missing, because the don't-touch marks came after the placer.
- rel12-c. ``flow/port_buffers.tcl`` after global placement puts each input
  port's buffer back with every load behind it and marks the port nets and
  buffers don't-touch. The sign-off passed but for the record of the new
  cell-power figure, but the own clock check failed: ``clk`` register skew
  21.3 ps at SS (16.5 at FF). The control gate's branch came about 9 ps
  early and bank 9's about 9 ps late. The tree builder gave the same tree with
  ``-max_skew`` 15 and 20.
- rel12-d. The routed ECO now trims the skew by branch. A first version that
  stepped a buffer one size up or down widened the skew to 27 ps, because a
  smaller cell also loads its driver less. The kept version tries every size
  of the branch's top buffer and keeps the one that gives the least register
  skew. It resized one buffer (bank 9's branch, BUFx4f to BUFx6f), and the
  skew fell to 17.8 ps at SS and 16.5 ps at FF.

Release 2.0
-----------

Release 2.0 (run rel20, commit df6bf6b) keeps the reorder. The write gates
make 80 more gate groups, 106 in all, so links that change gate rose to 105
(limit 125), and the held count-clear bit and its waiting copy joined chain
15. From ``make chain-check`` and ``make cell-count`` on run rel20's build:

=================================== ==============
Figure                              rel20
=================================== ==============
Hold buffers on shift paths only    130
Links under one leaf buffer         16,575
Links between leaves of one gate    961
Links that change gate              105
Chains                              15 x 1,126 +
                                    767
``clk`` register skew, SS / FF      17.4 / 15.4 ps
Placed standard cells, taps         99,741
=================================== ==============

The links that change gate hold 74 hold buffers and those between leaves of
one gate 49, at a mean effective skew of 12.0 and 3.9 ps at FF.

What was not checked
--------------------

The order of the 26 groups is a nearest-neighbour tour improved by 2-opt on
their centres, and the chains are not matched to the nearest port pair, so
the port links are long and the scan input links carry 5 hold
buffers. The link classes and the shift or functional split are structural,
as in runs/cell_count.rst. The shift paths' timing is the sign-off's
``scan_shift`` mode, and the shift simulation covers the chains' function.
