Clock tree and routing at two lanes
===================================

We took the LANES = 2 netlist (94,524 synthesized cells, 16,150 registers) from
placement through the clock tree, global route and detailed route to GDS. Four
runs decided the settings now in ``flow/``. Every run used the same netlist
and the floorplan of the first synthesis record, with the core at 476.0 x
237.9 um and 62.5% utilization. Placement holds 102,600 cells, so the block is
about a fifth over the planned 85,000.

Clock tree
----------

The tree is built from the north-centre clock pin with ``-max_skew 30``. The
SRAM clock pins leave their nets before the tree and each joins the leaf net
of its own gated branch nearest its pin afterwards (23 to 66 um away). After
the tree the SDC is read again with ``clock_tree_built`` set, so the port
budgets count from the mean register arrival, and timing is repaired.

In run r1 the unit clock gates were moved to the die centre, but the tree
builder moved each one back out to its loads. Run r2 held them at the root.
The tree then reached the gates 353 ps before the last register, and every
gate enable lost that time::

    CTS-0927 clk reaches a clock gate or divider 352.9 ps before its last register
    u_control.slot_busy[5] -> u_gate_input.u_cell/ENA   slack -311.5  skew -310.7

No repair recovers a skew of that size, so the gates are left to the tree
builder (``CLOCK_GATES_AT_ROOT = 0``). The gated branches still stop the whole
tree of a unit. Gates at the root only pay off with enables that come straight
from a register beside the gate, which is a change to the RTL.

Stream stages
-------------

At placement in r1 the output registers were spread over the die, and the
east-edge port paths lost up to 480 um of wire out of their 389 ps::

    out_data[15] from u_output.out_data[15]   slack -137.2  distance 484 um  buffers 220 ps

Run r2 kept ``u_output`` in the strip east of the bank row and ``u_input`` in
the strip west of it. The output paths then met, but the input stage's window
match fans out to every bank, and the far banks missed by 300 ps::

    u_input.active_init[0] -> u_bank[13].u_logic.buffer_code[38]   slack -295.9  length 1092 um

From r3 on only the output stage has a region, and the input stage is placed
freely.

Supply straps and macro spacing
-------------------------------

Run r3 was the first within 100 ps at global route, so it went on to detailed
route. Signal routing closed with no violation after five rounds, but 40 stayed
on fixed shapes: 33 between the VDD and VSS straps on M8 and M9, which were 0.4
um apart where 1.6 um straps over the die's length need 1 um, and 7 on M4
between bank pairs that abutted on their pinless sides, where the macros' wide
M4 shapes need 72 nm. Run r4 widened the strap spacing to 1 um and set pairs
0.2 um apart, and it routed with no violation.

Results
-------

========================= ========== ========== ========== ==========
Figure                    r1         r2         r3         r4
========================= ========== ========== ========== ==========
WNS at placement (ps)     -452       -893       -390       -398
WNS after the tree (ps)   -142       -495       -176       -164
WNS at global route (ps)  -139       -311       -63        -26
TNS at global route (ns)  -70.5      -108.8     -4.3       -1.9
Hold at global route (ps) +6.5       +5.8       +7.9       +5.0
Router violations         not run    not run    40         0
WNS, final (ps)           not run    not run    not run    -13
========================= ========== ========== ========== ==========

Global route left no edge over its tracks in any run. In r4, 39 gcell edges
are over the adjusted capacity by one track each, and the tightest spot is the
mouth of the scale memory's channel at (236.0, 87.8) um, at 101% of what
detailed routing can fill. The tree of clk has 795 buffers, latencies of 345
to 433 ps and 88 ps of skew by the builder. Repair added 5,468 hold buffers
after the tree, mostly on scan shift paths, and 717 more at global route. The
final layout holds 110,225 cells, 14.0% of them SLVT, at 63.4% utilization.
The register file takes 5,158 um2 (31,858 cells) with a worst read slack of
-44.7 ps at placement.

The final report (extracted, both corners) gives -13.3 ps of setup, on
``u_lane[1].u_datapath.u_power``, and -4.1 ps of hold into
``u_bank[15].u_logic.u_sram.u_macro/wd_in[5]``, whose 50 ps hold time the
repair at global route did not fully cover.

Long paths
----------

These paths of r3 at global route are mostly RTL structure. Logic is the
time in gates, depth the number of gates, and the wire share the time in
buffers and wires over the path's whole delay from the clock pin.

================================================= =========== ======= ===== =========== ===========
Path                                              Slack (ps)  Logic   Depth Distance    Wire share
================================================= =========== ======= ===== =========== ===========
u_control.uncorr_step[3] to g_lane_clock[1]       -66.9       177 ps  8     294 um      43%
u_gate_slice ENA (skew -239 ps)
u_lane[1].u_datapath.upd_coef[24] to              -61.4       422 ps  15    150 um      29%
u_power.re_carry[15]
u_output.hold to g_bank_clock[15].u_gate ENA      -45.7       131 ps  5     113 um      64%
(skew -167 ps)
u_lane[0].u_datapath.coef_stage[0][23] to         -44.8       516 ps  16    28 um       14%
u_cancel.im_carry[13]
u_control.bank_sweeping to u_bank[8]              -39.6       338 ps  10    100 um      40%
buffer_code[38]
u_input.active_init[19] to u_bank[11]             -35.5       336 ps  12    261 um      36%
buffer_code[38]
u_input.port_tone[2] to u_input.match_address[2]  -29.8       406 ps  17    26 um       32%
================================================= =========== ======= ===== =========== ===========

The first three are new: enables of unit clock gates computed in the cycle
before the gate (from the ECC step, and from ``u_output.hold``), and the
coefficient power sum of the update pass. The carry-save stages of the cancel
and combine sums hold 16 gates in a cycle with almost no wire.

Newer RTL
---------

Run r5 took the RTL as it stood after r4 (97,648 synthesized cells, 17,606
registers) through the same settings, from a clean build. It routed with no
violation, at -62 ps of setup and +5 ps of hold in the final report, with
116,941 cells (14.4% SLVT) at 63.7% utilization. Its worst paths at global
route are new:

================================================= =========== ======= ===== =========== ===========
Path                                              Slack (ps)  Logic   Depth Distance    Wire share
================================================= =========== ======= ===== =========== ===========
u_control.wb_count[0] to u_bank[2].u_logic        -79.5       100 ps  3     186 um      76%
stage_flip[38], and the other banks' stage flops
u_control.wb_arm[4] to g_bank_clock[15].u_gate    -70.5       280 ps  11    240 um      37%
ENA (skew -156 ps)
in_tone[1] to u_input.g_bounds[4].active_below    -65.1       298 ps  8     43 um       13%
u_control.corr_flags[1] to g_lane_clock[1]        -56.0       246 ps  8     166 um      32%
u_gate_slice ENA (skew -218 ps)
================================================= =========== ======= ===== =========== ===========

The first is wire: one write-back count fans out from ``u_control`` to every
bank's staging flops. The third takes 298 ps of logic after a 280 ps port
budget.

Not run
-------

Sign-off was not run on either final layout, so its timing, IR drop, DRC and
LVS are unchecked. The equivalence proof of r5's routed netlist ended without
an answer twice (exit 2). The first try named no reset. The second held both
resets for four cycles and used up its search budget after 1,459 s, with the
note that registers which no reset sets may need ``unset_registers:
chosen_after_reset``. The check therefore stands as failed. ``ci-flow`` took 711 s
from a clean build through the placement checks and the early sign-off; the
detailed-route stage that it now runs was not timed inside it, though the
whole flow of r5 took 498 s from synthesis to GDS on six threads.
