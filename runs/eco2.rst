ECO 2: count clear on COMMIT bit 2
==================================

The ECC counts saturate at 0xFFFF and were cleared only by the core reset, so
firmware that watches the memories learned nothing more once a bank with a weak
bit had counted 65,535 corrections. ECO 2 lets a commit clear them. COMMIT bit
2 acts with bit 0, is held and waits exactly as bit 1, and both counts become 0
on the ``clk`` edge that acknowledges the commit (the edge after the one that
takes it). A count due on that edge is dropped, and a snapshot captured on it
returns the counts from before. ID[7:4] reads 2. Nothing else changes.

The change is made on release 1.3's routed layout as a metal-only change: 22
of its 1,691 spare cells are connected, and no cell is added, removed, moved or
resized. Release 1.3 (commit 37a1708, run rel13) stands as it was. The RTL,
bench and document changes are ``eco/count_clear.patch``, which ``make
eco-source`` applies to a copy in ``build/rfi_canceller-eco2/src``; that copy
is synthesized as the equivalence reference and never laid out.

Logic
-----

The core side takes no flop (review row V3). The counts clear from the
registered take (``take_q``, which the control already receives) and the held
bit, on the acknowledge edge. The fabric side takes two spare ``DFFHQNx1`` in
``hclk``, for the waiting and the held copy of bit 2, clocked from the held
copy's own branch: ``clknet_leaf_32_hclk``, the leaf of ``held_clear``,
chosen over the other leaves of that branch by its arrival (221.3 ps at SS,
equal to the held copy's). They are outside the scan chains. The ID change
clears ``hrdata[4]`` and sets ``hrdata[5]`` on a read that loads the ID.

``flow/eco2_logic.py`` writes this in the RTL's terms and finds the nets it
needs (``commit_load``, ``commit_start``, ``hwdata[2]``, the core reset,
``take_q`` and the AHB read decode) in release 1.3's routed netlist by their
function, simulating it with random values at flops and ports. It maps each
gate onto the nearest free spare of the right master, checks the edited
netlist against the RTL's next states by the same simulation, and writes the
ECO file. A count bit is cleared where the last gate of its next state
already takes the core reset on a pin that forces it to 0. 27 of the 32 bits
have such a pin, and 26 of those pins move to the new nets
``eco2_count_keep`` (no reset and no clear) and ``eco2_count_zero`` (reset or
clear). The other six bits get an AND of their next state with
``eco2_count_keep``. One of those six,
``ecc_corr[6]``, has a reset pin, but the first route found no way into it
(its pin lies between a fixed wire's line end and the neighbouring gate), so
the script gates that bit at its D pin instead. The ECO file of run rel14
(``make eco-table``):

.. include:: eco2_file.rst

Routing
-------

``flow/eco2_wires.py`` applies the ECO file to release 1.3's DEF. From every
net that loses a pin it cuts the wire that served that pin alone, back to the
first junction or kept pin, and where that leaves a junction with less than
the layer's minimum area it keeps a patch over the first part of the cut
piece. In run rel14 52 nets changed and 78 pins were cut off (34 moved logic
pins and 44 spare inputs taken off their tie nets), removing 79 V1, 51 V2 and
13 V3 vias and 46, 30 and 7 pieces of M2, M3 and M4 wire.

The route runs in a scratch session from that DEF (review row V2). Every
other net, 109,832 of them, is held as special wiring, so the router can
neither move nor reroute it. The 41 nets that gain pins are routed, with new
wire kept to M2 to M5 by a net setting (a top layer would have the router
route anew the nets that already reach M6). The result is spliced back into
the cut DEF, and the router's check of the whole spliced layout finds no
fault and no violation. The new shapes of run rel14 are 137, 175, 106 and 39
pieces of M2 to M5 wire, 24, 5 and 11 patches on M2 to M4, and 100 V1, 198
V2, 128 V3 and 78 V4 vias. The masks that change are therefore M1 (the V1
vias' landing), V1 to V4 and M2 to M5, and V5 and above are unchanged.

The router re-laid three old min-area patches on M2 of nets that gained a
branch (two of ``net6830``, one of ``u_ahb._0526_``) where a branch now
covers the spot. Everything else of the old wiring of the changed nets is
kept as it was, apart from the cut stubs.

.. image:: eco2_spares.png

The picture (``make eco-picture``, run rel14) shows the taken spares and the
nets that gained pins in yellow over the dimmed layout of the north edge, x
60 to 200 um and y 206 to 246 um. The vertical pair on the right reaches
module b207, where two of the counters' AND gates stand.

``[frozen]`` of the ECO sign-off compares the routed DEF with release 1.3's:

===================== =====
Figure                rel14
===================== =====
cells_added           0
cells_removed         0
cells_resized         0
cells_moved           0
nets_rerouted         52
===================== =====

It passes with ``ports``, ``pins``, ``pin_order``, ``outline`` and
``base_layers`` kept and the layers V5 and above held, with no ``except``.

Timing, clock and power
-----------------------

The held bit's crossing takes the held copy's exception (review row V1): the
patched constraints add ``spare_a3_dff1`` to it by the ECO file's name. Its
worst path, to ``u_control.ecc_corr[8]`` through ``spare_b306_nor1``,
``spare_b307_nor1`` and ``spare_b306_ao0``, has +264.1 ps of slack against the
709 ps bound at SS.

====================================== ================= =================
Figure                                 rel13             rel14
====================================== ================= =================
Setup slack, both modes, SS, TT, FF    +15.2 ps          +15.2 ps
Hold slack, both modes, SS, TT, FF     +9.5 ps           +9.5 ps
``clk`` register skew, SS and FF       17.5 and 17.3 ps  17.5 and 17.3 ps
``hclk`` register skew, SS and FF      4.3 and 4.1 ps    3.5 and 4.2 ps
Full-load standard-cell power          57.584 mW         57.587 mW
Idle power                             2.374 mW, 4.1%    2.376 mW, 4.1%
Idle with a commit pending             3.757 mW, 6.5%    3.759 mW, 6.5%
``in_valid`` setup at SS, hold at FF   +54.9, +28.9 ps   +55.1, +29.7 ps
``in_sym`` setup at SS, hold at FF     +62.3, +25.5 ps   +62.5, +26.3 ps
====================================== ================= =================

The ``clk`` tree is untouched, so the register skew is release 1.3's. The
``hclk`` leaf gains two sinks, and the ``hclk`` register skew stays within
4.2 ps. The figures are from the own checks (runs/own_checks_rel14.txt), the
sign-off's slack and the views' port reports. Full-load power rises by 0.003 mW and stays 0.063 mW under the 57.65
mW limit.

Function and equivalence
------------------------

The patched bench keeps every release 1.3 run and check. The count-clear tests
follow the ECC test in its run, each after a core reset that returns the
counts to 0, because the specification allows twelve bench runs. They cover a
clear with no traffic, a clear under traffic with words due one edge before
and on the clear edge (32 words dropped on a clear edge in seed 10), a clear
of saturated counts (65,535, reached with 4,099 commits that arm all 16
banks), a clear with bit 1, count reads whose snapshot falls on the clear edge
(61 reads judged against their snapshot edge), bit 2 without bit 0, a clear on
a commit that waits, an AHB reset and a core reset with a clear pending, and
the ID. Release 1.3's bench, run unchanged on the patched RTL, fails all its
runs on its ID check alone, and passes all of them once only the ID's
expected version is changed.

The four hand mutants of the patched RTL (``eco/mutants``) each fail the
patched bench (``make eco-mutants``): no clear, the clear one edge late, one
count only and bit 2 lost while the commit waits. A no-op mutant survives, so
the check is seen to fail on it.

``make eco-equiv`` proves the ECO's routed netlist equal to the patched RTL.
With the spare flops under their spare names the proof found no partner for
them and ended INCONCLUSIVE at its 600 s budget (run eco2-a); with the
reference's names given only as a hint it was still searching after 900 s of
1,200 s, when it was stopped. The copy that it
proves now names the two flops as the ECO file's roles say (``EQUIV_NAMES``),
and it proves in under a minute. The sign-off's ``equiv`` and ``rtl`` prove
the netlist under its own names, ``rtl`` with 70 of 54,177 points resting on
random runs.

What failed on the way
----------------------

Runs eco2-a and eco2-b are the trial layouts in the working tree; the routed
DEF came out the same in each.

- Run eco2-a signed off with release 1.3's constraints (the patch did not yet
  carry the constraints) and failed setup by 399.4 ps at SS on the held bit
  into ``ecc_corr[8]``, timed as a plain ``hclk`` to ``clk`` path: the case of
  review row V1. Run eco2-b, with the patched constraints, passes.
- A first scratch route with the changed nets' old wire held as fixed shapes
  of their own, and their old pins set aside, left 236 violations where those
  shapes met the pins; with the old pins kept, the router found no access to
  pins covered by their own net's fixed wire. Routing the nets that gain pins
  with their wire in place serves, and the router then re-lays only what a
  branch needs.
- A cut that left a via stack alone at a junction broke the minimum area on
  M4, which the router mended by moving the stack; the cut now keeps a patch.
- ``ecc_corr[6]``'s reset pin could not be reached (three end-of-line
  violations left after 28 rounds), so that bit is gated at its D pin.
- With the two count runs of their own the bench had 14 runs, over the
  specification's twelve; they now run inside the ECC run.

Weaknesses of the bench's count-clear tests:

- The late-clear mutant is caught in one place only, the count read lined up
  with a clear one edge before its snapshot. At two lanes no earlier tone's
  words can land after the clear edge, so the tests under traffic cannot tell
  the clear edge from the one after it. Only LANES = 2 was built.
- The bench relies on two timings read once from the RTL with a probe that is
  not part of it: a tone's words count on the ninth ``clk`` edge after its
  first beat, and a count read's snapshot falls on the fourth ``clk`` edge
  after its address phase. Both are now written in the patched specification.
- That the commit in the waiting case really waits is not visible at the
  ports; the probe showed it once, and the waiting-bit mutant's failure
  supports it.
- The AHB reset is tried 0, 5 and 10 cycles into the commit only, not at the
  few edges where the core may still take a commit whose request the reset
  has withdrawn. The core-reset case shows little, because the reset already
  clears the counts. Only ECC_CORR is saturated.
- Two of 63 count reads are not judged against their snapshot edge, because
  the previous read ended too recently.

Not checked: scan shift through the new logic beyond the chain check (the two
new flops are outside the chains); antenna rules, which the sign-off does not
judge for this kit; the bench at any clock period but the functional one.

The gated tree's power in rel13
-------------------------------

Release 1.3's gated clock trees draw 12.202 mW at full load against 11.738 mW
in rel12, 0.464 mW more, with the same RTL. The project's power-group script,
rerun unchanged on both builds with a per-cell dump of the tree, gives the
figures back exactly. 355 uW of the rise is the buffers' internal power, and
110 uW switching (43 uW from wire, 66 uW from larger buffer inputs). The sinks
(16,659), the leaves (620 and 622) and the gates' open fractions are the same
in both runs, and each buffer type draws about the same power per cell. The
tree builder chose larger buffers: the sum of drive strengths behind the gates
rose 11%, with more BUFx24, BUFx12f and BUFx6f. Seven branches carry the rise,
the reference branch (+0.143 mW, 47 mostly BUFx4f leaves became 34 BUFx12f),
the input stage (+0.110 mW, one level more), lane 1's datapath (+0.079 mW),
the control (+0.064 mW), the output (+0.030 mW), bank 2 and the scale memory
(+0.022 mW each). The sizes are set at the clock-tree stage and do not change
later. The placement going into that stage was nearly the same (registers a
median 0.32 um apart), but the builder moved the gates 17 to 229 um towards
their loads, up to 34 um differently between the runs, and built those
branches with another depth and mix. The spares themselves sit on no clock
net. Whether the builder gives the same tree twice on one placement was not
tried, and nothing was changed for it in release 1.3's layout.
