Closure on the frozen outline
=============================

Runs fx6 to fx15 took the RTL of commit aadf848 (netlist and outline as in run fx4)
from placement to GDS. They asked three questions that fx4 had left open: why the
placed worst slack was -395.6 ps, why 2,895 clock pins were over the 60 ps slew limit
at TT, and how to mend fx4's one hold miss (-4.6 ps at FF) without the setup loss of a
larger hold margin (fx5). Each run was judged on its own reports: the placed timing
report, the clock tree's log, the routed ECO's log, the final report, and a timing run
at TT on the routed database with the flow's own extraction (clock-pin slew, max over
rise and fall, against 60 ps). Slack is setup at SS with 5% OCV in the flow's timing,
and hold is the worst over SS and FF after the routed ECO.

======== ============================================ ========== ======= ======= ========= ============
Run      Change against the row above                 Placed     Tree    Final   Hold      TT clock
                                                      WNS (ps)   skew    WNS     (ps)      pins > 60 ps
======== ============================================ ========== ======= ======= ========= ============
fx6      commit 8265252 rebuilt (as fx4)              -395.6     112.8   +27.8   n.r.      2,983
fx7      setup repair after repair_design; routed ECO -281.0     n.r.    -100.9  +5.1      n.r.
fx8      region members; regions end before the tree  -255.9     6.5     +15.6   +10.0     90
fx9      fx8 without the setup repair at placement    -391.0     6.4     +14.3   +9.7      161
fx10     members leave a region they stand outside;   -195.7     6.5     +18.3   +5.9      0
         each SRAM on a leaf buffer of its own
fx11     fx10 without the setup repair at placement   -391.0     n.r.    +23.8   +9.9      0
fx12     fx10 and one repair on legal places          -35.1      n.r.    +28.2   +8.9      n.r.
fx13     fx12 without the repair after repair_design  -52.4      6.1     +22.9   +8.2      n.r.
fx14     fx12 with two repairs on legal places        -25.45     stopped -       -         -
fx15     fx12 with three repairs on legal places      -25.74     stopped -       -         -
======== ============================================ ========== ======= ======= ========= ============

n.r.: not read. fx14 and fx15 were stopped once their placed figure was known.

Run fx16 is fx14's settings on eight threads (fx6 to fx15 ran on six), the code of
commit d53cac9, taken to GDS by ``make ci-flow``. Its placed figure equals fx14's
(-25.45 ps, TNS -0.25 ns). The tree's log gives 11.3 ps of skew and 46.2 ps of slew at
the registers; after the tree's repair setup was -29.6 ps. The routed ECO took hold from
+2.3 ps to +8.0 ps (615 cells new, resized or moved, 1,166 nets routed again, no router
violation), and the final report reads +21.2 ps and TNS 0. No clock pin is over 60 ps at
TT, 115,518 standard cells stand in the routed layout (taps included, fillers aside),
9.9% of them SLVT, and the routed netlist proves equal to the RTL. The sign-off's
timing (``--only slack,electrical,clocks``) on it: setup +27.5 ps at SS, hold +8.0 ps,
electrical and clock slew met. The register file's read slack is +42.6 ps at SS after
extraction (``make check-regfile``; -30.2 ps on c46f6b6), its area 5,122 um2.

The full sign-off with ``--record`` on fx16 ends in SIGNOFF PASS (runs/signoff_fx16.txt):
28 groups pass, DRC, LVS, gate simulation, equivalence, IR drop (0.77%) and power
among them, and its figures are in runs/signoff.csv. The own checks pass too
(runs/own_checks_fx16.txt): scan shift on all 16 chains, resets, and idle power at 6.5%
of full load. That is up from 2.6% on c46f6b6; the cause was not looked into. One
candidate is that the unit gates now stand beside their loads, so that more of the
tree runs ahead of them.

Placed timing
-------------

In fx6 the worst placed path ran from the stall register ``u_output.hold`` through the
fanout tree that repair_design builds for slew alone, out to the lanes and back to
``u_input.backlog[0]`` (-395.6 ps). That stage repairs no setup. A setup repair right
after repair_design (fx7) reached -8.7 ps in its own count, yet the placed report read
-281 ps. The legalizer had undone it: it keeps every cell that is not a member of a
region outside all regions, and every member inside its own. The repair's new buffers
(no member of any group) were pushed out of the lane regions, and 38 cells that the
repair had moved toward their loads went back to their own region, one of them 180 um
(``u_bank[9].u_logic._1302_``, an inverter of ``front_init`` that synthesis shares with
the banks of the other lane). ``flow/region_members.tcl`` now makes every cell a member
of the region it stands in after the repair, and of none if it stands outside them
(fx8: new buffers only; fx10: both ways).

That left paths from the SRAMs' read pins, whose pins face the channels between the
SRAMs that hold no cells: the worst placed path of fx10 (-195.7 ps) runs from bank 7's
``rd_out[2]`` through three repair buffers with 84 to 87 ps of wire before two of them,
and the legalizer moved some cell up to 83 um. Which cells moved that far was not
read. ``flow/place_repair_legal.tcl`` legalizes
and repairs again on legal places, twice (``PLACE_REPAIR_ROUNDS = 2``): -35.1 ps with
one round, -25.45 ps with two, -25.74 ps with three. The worst placed path is then a
combine tree of lane 1 (``comb_c12_i[0]`` to ``u_combine.re_carry[12]``), 3.6% of the
709 ps period, within the 5% goal. With both repairs the two placement steps that hold
them took 18 s and 40 s on eight threads.

Clock slew
----------

The tree builder places none of its cells inside a region either. In fx6, 357 of the
trees' 711 leaf buffers (both clocks) stood between 230 and 240 um, at the top edge of the lane regions
(234.08 um) and in the band above it, up to 60 um from their registers, and 2,983 clock pins were over 60 ps at TT (170 ps at worst, on bank
staging registers), with 112.8 ps of skew. ``flow/clock_tree.tcl`` now removes the
regions and their groups before the tree; every cell stays where placement put it. In
fx8 the tree's skew fell to 6.5 ps and its wire from 42.6 to 29.7 mm, and 90 pins were
still over the limit, all on leaves that also clocked an SRAM: the SRAM's clock pin
loads 25 fF, more than the 21 flops of such a leaf, which it shared (84 ps at TT). Each
SRAM now gets a buffer of its own, of the leaf driver's cell, fed from that driver's
input and placed at the SRAM's clock pin (``flow/clock_tree_done.tcl``). In fx10 and
fx11 no clock pin is over 60 ps at TT.

Hold
----

``flow/eco.tcl`` runs as the first part of the fill stage, on the routed database: it
extracts the wires, reads them for each corner, and where hold misses 5 ps
(``ECO_HOLD_MARGIN``) repairs hold without breaking setup, legalizes only the new and
resized cells, drops the wires of every net on a changed cell, and routes those nets
again. In fx7 it took hold from -6.8 ps to +5.1 ps with 157 hold buffers, and the
router left no violation. The stage changes nothing where hold meets the margin (fx10).

``runs/routed_fx16.png`` is generated: ``make pictures`` draws the routed DEF of fx16
(``flow/picture.tcl``) and scales it to 900 pixels wide.
