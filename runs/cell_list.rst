One cell list for synthesis and layout
======================================

Run fx16 (commit d53cac9) had 33,710 cells of the xp sizes (XOR2xp5,
INVxp33, XNOR2xp5 and others) in its placed layout, although synthesis and
the flow both barred ``*xp*``. Synthesis had mapped none of them: the
synthesized netlist has no xp cell. They came from the setup repairs that run
inside the flow's detailed placement step (flow/place_repair_legal.tcl), and
the routed hold repair (flow/eco.tcl) added 841 more (HB1xp67 and HB2xp67).
Those two steps set no don't-use list of their own, unlike the flow's global
placement, resizing, clock tree and global routing steps, so the repairs in
them could pick any cell, while the repairs in the other steps could only
size the xp cells into the sizes the list allowed. The worst placed paths of
fx16 ran through such cells.

Both hook scripts now set the layout's list before they repair, so every
layout step works from one list. Four lists were then tried from the same
RTL, outline and flow, each taken at least to placement:

========== ======================== ========================== ================
Run        Synthesis bars           Every layout step bars     Taken to
========== ======================== ========================== ================
fx16       xp and x1p               xp and x1p, except in the  sign-off (before)
                                    two hook scripts
fx17       xp and x1p               xp and x1p                 final
fx18       x1p                      x1p                        placement
fx19       xp and x1p               x1p                        timing sign-off
fx20       xp and x1p               x1p and the HB delay cells timing sign-off
========== ======================== ========================== ================

All five bar the same other cells (scan flops, clock gates, latches,
DFFHQx4, DFFLQx4 and FAx1). Run fx17 is the literal single list, and fx18
lets synthesis and every repair use the xp sizes. Runs fx19 and fx20 keep
synthesis as it was and let every layout repair use and size the xp logic
cells. The synthesized netlist of fx16, fx17, fx19 and fx20 is the same
file. Runs fx16 to fx19 ran on six threads and fx20 on eight, which gave
the same placed DEF as six for fx19's list.

=================================== ========= ========= ========= ========= =========
Figure                              fx16      fx17      fx18      fx19      fx20
=================================== ========= ========= ========= ========= =========
Synthesis slack (ps)                -78.7     -78.7     -163.4    -78.7     -78.7
Synthesized cells                   98,196    98,196    95,384    98,196    98,196
Placed WNS (ps)                     -25.45    -35.30    -141.32   +10.22    +4.33
Placed TNS (ns)                     -0.25     -0.60     -16.43    0         0
Placed cells                        109,414   109,397   not read  110,641   110,672
Placed area (um2)                   15,407    15,915    14,099    15,481    15,500
Placed xp cells                     33,710    0         66,707    34,655    34,470
Routed setup, flow report (ps)      +21.2     +3.9      not run   +25.0     +18.4
Routed hold before the ECO (ps)     +2.3      +2.0      not run   +5.3      -1.7
Hold buffers of the routed ECO      321       517       not run   none      483
Routed cells, taps included         115,518   116,635   not run   115,311   116,675
Routed area (um2)                   16,044    16,673    not run   15,899    16,065
Routed SLVT share                   9.9%      8.4%      not run   13.7%     13.6%
Sign-off setup, SS (ps)             +27.5     not run   not run   +24.0     +26.6
Sign-off hold, FF (ps)              +8.0      not run   not run   +6.3      +9.3
Sign-off slew                       met       not run   not run   19 pins   met
                                                                  over
=================================== ========= ========= ========= ========= =========

Barring the xp sizes in every step (fx17) cost 10 ps of placed slack, 17 ps
of routed slack and 4% of area, because the repairs could no longer shrink
the loads along the critical paths. Letting synthesis map them (fx18) left
the netlist 85 ps further from the clock, and placement could not recover
it. Run fx19 was the best at placement and after routing, but its hold
repairs took 3,930 HB delay cells in place of buffers, and 19 of them drove
their nets past the 320 ps slew limit at SS (``hold39774/Y`` 360 ps). Run
fx20 bars the HB cells in every layout step as well, so the hold repairs use
BUFx2 and BUFx4 as in fx16.

Run fx20 is kept. Against fx16 it meets the clock at placement with 4 ps to
spare, where fx16 missed by 25 ps, and its sign-off setup is 0.9 ps lower,
its hold 1.3 ps higher, its area 0.1% larger and its cell count 1.0% larger.
Every layout step now uses the one list in tools/tools.mk, and synthesis
adds the xp sizes to it.

The figures come from each run's flow reports (3_detailed_place.rpt,
6_finish.rpt, the fillcell log), from a count of masters in each stage
database, and for fx19 and fx20 from ``signoff run --only
slack,clocks,electrical``. Placed cells of fx18, the routed stages of fx18
and the sign-off of fx17 were not run or read.
