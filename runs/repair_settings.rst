Repair settings
===============

Runs fx1 and fx2 took the RTL of commit 280cda8 from synthesis to GDS on four
threads, each in about 22 minutes. The question was why the CI run on c46f6b6
ended at -114 ps while lanes2-r5 had ended at -62 ps.

The clock-tree stage's log gave the answer. Its repair reached -293 ps and
stopped at ``u_gate_input.u_cell/ENA``, a clock-gate enable that no sizing can
mend, and it left 4,297 ends failing. The repair works from the worst end, and
by default it gives up on the others when the worst cannot meet. Run fx1 sets
the layout tool to go on with every end it can still close, to take the high
effort, and to aim every step at the sign-off's timing (tools/tools.mk), and
it runs the repair's last gasp step (flow/config.mk).

===================== ============ ============
Figure                ci-c46f6b6   fx1
===================== ============ ============
after tree repair     -226 ps      -158 ps
final (flow report)   -114 ps      -21.9 ps
final TNS             -13.4 ns     -0.08 ns
sign-off setup, SS    -119.6 ps    -24.5 ps
failing ends, SS      496          5
sign-off hold, FF     -5.6 ps      met
===================== ============ ============

The sign-off run on fx1 (``--only slack,electrical,clocks``) found every
input port buffered, in_sym included, and hold met, so only setup and the
clock slew at TT are open there. Its five failing ends are in_valid to the
input unit's clock gate (-24.5 ps) and four combine tree ends of lane 0 (-18
to -2 ps). The clock slew miss grew to 140 ps at 370 pins. The worst leaf net
(``clknet_leaf_8__0023_``, 25 sinks of bank 5) spans 65 um vertically, so the
next run bounds the sink clusters' diameter.

Run fx2 added a setup repair at the end of detailed placement, to bring the
placed figure near the -35 ps goal. It did: -81 ps after that repair against
-327 ps before. But it ended at -39.7 ps and -1.98 ns after routing, worse
than fx1, so the step was not kept. One draw of each is not enough to tell
the two apart by more than noise, which the tool puts at 1 to 2% of the
period.
