Runs
====

One row a run that decided something. Slack is setup at SS with 5% OCV,
hold at FF. Area is the standard-cell area without macros.

=============== ===== ========== ========= ========== ======== ========= ========== ============== ===========================
Run             LANES Stage      WNS (ps)  TNS (ns)   Hold     Overflow  DRC        Cell area um2  Record
=============== ===== ========== ========= ========== ======== ========= ========== ============== ===========================
lanes4-place    4     placement  -475      -400       not run  not run   not run    16,164         first_synthesis.rst
lanes2-r1       2     global rt  -139      -70.5      +6.5     none      not run    16,156         lanes2_route.rst
lanes2-r2       2     global rt  -311      -108.8     +5.8     none      not run    16,506         lanes2_route.rst
lanes2-r3       2     global rt  -63       -4.3       +7.9     none      40         16,388         lanes2_route.rst
lanes2-r4       2     placement  -398      -138.9     not run  not run   not run    15,162         lanes2_route.rst
lanes2-r4       2     global rt  -26       -1.9       +5.0     none      not run    16,233         lanes2_route.rst
lanes2-r4       2     final      -13       -0.3       -4.1     none      0          16,233         lanes2_route.rst
lanes2-r5       2     placement  -307      -313.7     not run  not run   not run    15,930         lanes2_route.rst
lanes2-r5       2     global rt  -68       -18.6      +2.3     none      not run    17,258         lanes2_route.rst
lanes2-r5       2     final      -62       -6.1       +5.0     none      0          17,258         lanes2_route.rst
ci-c46f6b6      2     final      -114      -13.4      not read not read  0          not read       this table; README
signoff-c46f6b6 2     sign-off   -119.6    -11.2      -5.6     n/a       0 (DRC)    17,004         first_signoff.rst
fx1             2     placement  -327      -387.0     not run  not run   not run    not read       repair_settings.rst
fx1             2     final      -21.9     -0.08      +6.0     6         0          17,105         repair_settings.rst
fx1 sign-off    2     sign-off   -24.5     -0.05      met      n/a       not run    17,105         repair_settings.rst
fx2             2     placement  -81       -5.1       not run  not run   not run    not read       repair_settings.rst
fx2             2     final      -39.7     -1.98      not read not read  0          16,611         repair_settings.rst
fx1 full        2     sign-off   -24.5     -0.05      met      n/a       0 (DRC)    17,105         README
fx3             2     final      -26.7     -0.35      not read not read  0          not read       this table
fx4             2     final      +27.8     0          -4.5     not read  0          17,339         README
fx4 sign-off    2     sign-off   +15.9     0          -4.6     n/a       not run    17,339         README
fx4             2     placement  -395.6    not read   not run  not run   not run    not read       README
fx5             2     final      -54.2     -0.74      +8.4     not read  0          17,718         this table
fx6             2     placement  -395.6    not read   not run  not run   not run    not read       closure.rst
fx6             2     final      +27.8     0          not read not read  0          not read       closure.rst
fx7             2     placement  -281.0    -39.9      not run  not run   not run    not read       closure.rst
fx7             2     final      -100.9    -6.38      +5.1     not read  0          not read       closure.rst
fx8             2     placement  -255.9    not read   not run  not run   not run    not read       closure.rst
fx8             2     final      +15.6     0          +10.0    not read  0          not read       closure.rst
fx9             2     placement  -391.0    not read   not run  not run   not run    not read       closure.rst
fx9             2     final      +14.3     0          +9.7     not read  0          not read       closure.rst
fx10            2     placement  -195.7    not read   not run  not run   not run    not read       closure.rst
fx10            2     final      +18.3     0          +5.9     not read  0          not read       closure.rst
fx11            2     placement  -391.0    not read   not run  not run   not run    not read       closure.rst
fx11            2     final      +23.8     0          +9.9     not read  0          not read       closure.rst
fx12            2     placement  -35.1     not read   not run  not run   not run    not read       closure.rst
fx12            2     final      +28.2     0          +8.9     not read  0          not read       closure.rst
fx13            2     placement  -52.4     not read   not run  not run   not run    not read       closure.rst
fx13            2     final      +22.9     0          +8.2     not read  0          not read       closure.rst
fx14            2     placement  -25.45    not read   not run  not run   not run    not read       closure.rst
fx15            2     placement  -25.74    not read   not run  not run   not run    not read       closure.rst
fx16            2     placement  -25.45    -0.25      not run  not run   not run    15,291         closure.rst; README
fx16            2     final      +21.2     0          +8.0     none      0          16,044         closure.rst; README
fx16 sign-off   2     sign-off   +27.5     0          +8.0     n/a       0 (DRC)    15,929         signoff_fx16.txt; README
ci-22a2f93      2     final      +21.2     0          +8.0     none      0          16,044         README (same DEF as fx16)
fx17            2     placement  -35.30    -0.60      not run  not run   not run    15,915         cell_list.rst
fx17            2     final      +3.9      0          +9.7     none      0          16,673         cell_list.rst
fx18            2     placement  -141.32   -16.43     not run  not run   not run    14,099         cell_list.rst
fx19            2     placement  +10.22    0          not run  not run   not run    15,481         cell_list.rst
fx19            2     final      +25.0     0          +5.3     none      0          15,899         cell_list.rst
fx19 timing     2     sign-off   +24.0     0          +6.3     n/a       not run    15,899         cell_list.rst (slew failed)
fx20            2     placement  +4.33     0          not run  not run   not run    15,500         cell_list.rst
fx20            2     final      +18.4     0          +9.4     1         0          16,065         cell_list.rst
fx20 timing     2     sign-off   +26.6     0          +9.3     n/a       not run    16,065         cell_list.rst
rel1            2     final      +18.4     0          +9.4     1         0          16,065         release_1.0.rst; README
rel1 sign-off   2     sign-off   +26.6     0          +9.3     n/a       0 (DRC)    15,949         signoff_rel1.txt; README
rel1 release    2     sign-off   +26.6     0          +9.3     n/a       0 (DRC)    15,949         release_1.0.rst
c46-rebuild     2     final      -114      -13.4      not read not read  not read   not read       idle_power.rst
eco1-a          2     ECO        +0.8      0          +9.5     n/a       0          not read       eco1.rst
eco1-b          2     ECO        +4.3      0          +9.5     n/a       0          not read       eco1.rst
eco1-b sign-off 2     sign-off   +17.3     0          +9.5     n/a       0 (DRC)    15,983         eco1.rst
eco1-c          2     ECO        +4.5      0          +9.5     n/a       0          not read       eco1.rst
eco1-d          2     ECO        +3.4      0          +9.5     n/a       0          not read       eco1.rst; README
eco1-d sign-off 2     sign-off   +17.2     0          +9.5     n/a       0 (DRC)    15,976         eco1.rst; README
rel11 sign-off  2     sign-off   +26.6     0          +9.3     n/a       0 (DRC)    15,949         release_1.1.rst
rel11 ECO       2     sign-off   +17.2     0          +9.5     n/a       0 (DRC)    15,976         release_1.1.rst; README
eco1-d release  2     sign-off   not read  not read   not read n/a       not run    not read       release_1.1.rst (no verdict)
rel11 release-1 2     sign-off   not read  not read   not read n/a       not read   not read       release_1.1.rst (disk full)
rel11 release   2     sign-off   +17.2     0          +9.5     n/a       0 (DRC)    15,976         release_1.1.rst
rel12-a         2     final      not read  not read   not read not read  0          not read       scan_order.rst (port buffers)
rel12-b         2     final      not read  not read   not read not read  0          not read       scan_order.rst
rel12-c         2     sign-off   +14.9     0          +5.0     n/a       0 (DRC)    15,658         scan_order.rst (skew 21.3 ps)
rel12-c s15     2     final      +8.7      not read   +5.9     not read  0          not read       scan_order.rst (same tree)
rel12-c s20     2     final      +8.7      not read   +5.9     not read  0          not read       scan_order.rst (same tree)
rel12-d         2     sign-off   +14.9     0          +5.6     n/a       0 (DRC)    15,658         scan_order.rst
rel12 sign-off  2     sign-off   +14.9     0          +5.6     n/a       0 (DRC)    15,658         signoff_rel12.txt; README
rel12 release   2     sign-off   +14.9     0          +5.6     n/a       0 (DRC)    15,658         release_1.2.rst; README
rel13-a         2     sign-off   +15.2     0          +9.5     n/a       0 (DRC)    15,899         spares.rst (views, rebuilt)
rel13-b         2     final      not read  not read   +9.7     not read  0          not read       spares.rst (gated hold)
rel13-c         2     sign-off   +15.2     0          +9.5     n/a       0 (DRC)    15,900         spares.rst (skew FF 22.2)
rel13-d         2     sign-off   +15.2     0          +9.5     n/a       0 (DRC)    15,904         spares.rst (power 57.647)
rel13-e         2     final      not read  not read   +9.7     not read  0          not read       spares.rst
rel13 sign-off  2     sign-off   +15.2     0          +9.5     n/a       0 (DRC)    15,902         signoff_rel13.txt; README
rel13 release   2     sign-off   +15.2     0          +9.5     n/a       0 (DRC)    15,902         release_1.3.rst; README
eco2-a          2     sign-off   -399.4    not read   +9.5     n/a       not run    not read       eco2.rst
eco2-b          2     sign-off   +15.2     0          +9.5     n/a       0 (DRC)    15,902         eco2.rst
rel14           2     sign-off   +15.2     0          +9.5     n/a       0 (DRC)    15,902         release_1.4.rst; README
ci-069b57f      2     final      not read  not read   not read not read  0          not read       release_1.2.rst (same DEF)
wg1             2     final      +26.4     0          +9.7     none      0          14,756         write_gates.rst; README
ci-01df53a      2     final      not read  not read   not read not read  0          not read       write_gates.rst (same DEF)
cl1             2     sign-off   -0.7      -0.0007    +9.9     n/a       not read   14,764         release_2.0.rst
cl2             2     sign-off   +4.0      0          +9.9     n/a       0 (DRC)    14,764         release_2.0.rst
rel20           2     sign-off   +4.0      0          +9.9     n/a       0 (DRC)    14,764         release_2.0.rst; README
ci-03dc46a      2     final      not read  not read   not read not read  0          not read       README (same DEF)
ci-94c61fd      2     final      +18.4     0          +10.0    not read  0          not read       this table (same DEF)
ci-ee47ddd      2     final      +18.4     0          +10.0    not read  0          not read       README (same DEF)
sl1             2     final      +10.9     0          +9.9     not read  0          not read       sram_leaves.rst
sl1 sign-off    2     sign-off   +18.7     0          +9.9     n/a       not run    not read       sram_leaves.rst
sl2             2     final      +10.9     0          +9.9     not read  0          not read       sram_leaves.rst
sl3             2     sign-off   +18.7     0          +9.9     n/a       0 (DRC)    14,760         sram_leaves.rst; README
ci-8e8c778      2     final      +10.9     0          +9.9     not read  0          not read       README (same DEF as sl2)
sl4             2     sign-off   +18.7     0          +9.9     n/a       0 (DRC)    14,760         sram_leaves.rst; README
=============== ===== ========== ========= ========== ======== ========= ========== ============== ===========================

Run ``ci-c46f6b6`` is the CI flow on a fresh clone at commit c46f6b6, after the
last RTL timing changes and the halving fix. Its setup figure is worse than
lanes2-r5's, and the cause has not been looked into yet. Its hold, overflow
and area were not read.

Run ``fx1 full`` is the whole sign-off with ``--record`` on fx1's layout: 26
groups pass (DRC, LVS, gate simulation, mutants, coverage, equivalence, IR
drop and power among them), slack and clock slew stay open. Run fx3 is fx1
with the tree's sink clusters bounded to 30 um, which left the long leaf nets
as they were, so the bound was not kept. Run fx4 is the frozen outline with
the input stage on the free clock and a 60 ps clock-path limit in the SDC:
setup is met at sign-off and the routed netlist proves equal to the RTL, but
one hold end misses by 4.6 ps and 2,895 clock pins exceed 60 ps at TT.

Run fx5 is fx4 rebuilt from the clock tree with a hold margin of 15 ps
instead of 5 ps, against fx4's one hold miss. Hold then met by 8.4 ps in the
flow report, but setup fell to -54.2 ps, so the margin was not kept and was
not taken to sign-off. A trial of registered clock-gate enables (one flop
beside each gate, set a cycle ahead) passed all 12 bench runs and was placed
once: the enable paths met after the clock tree, but placed TNS went from
-387 ns to -1,173 ns and the gates stayed open 11 to 33% longer on the banks
and the scale memory, so it was not committed.

Runs fx17 to fx20 try one cell list for synthesis and every layout step
(cell_list.rst), and fx20's list is kept. Run rel1 is ``make signoff`` on a
clean checkout of commit eac73a7, release 1.0: the flow rebuilt fx20's routed
DEF bit for bit, and the full sign-off and the release run both end in SIGNOFF
PASS.
Run c46-rebuild is the flow of commit c46f6b6 run again to compare its idle
power with fx16's (idle_power.rst). Its final report matched run ci-c46f6b6.

Runs eco1-a to eco1-d are ECO 1 on release 1.0's routed database, each with the
stage's own report after its repair (runs/eco1.rst); eco1-d is kept. Run eco1-d
sign-off is the full sign-off of the ECO configuration with ``--record``, in
the working tree of commit cbbe295. Runs eco-mut and eco-mut2 are the ECO's
mutant draws without and with the new extra bench (mutants.rst, ECO 1 draw).
Run rel11 is ``make signoff`` on a clean checkout of commit 6084ce2: release
1.0 rebuilt bit for bit and signed off, then ECO 1 built, signed off and
released (release_1.1.rst).

Runs rel12-a to rel12-d are release 1.2's trial layouts in the working tree,
after the RTL fold (scan_order.rst): the reorder alone, then the stream
cones' sizing, the port buffers and the skew trim. Runs rel12-c s15 and s20
are rel12-c's flow from the clock tree with ``-max_skew`` 15 and 20 ps; the
figures are the routed ECO's report before its repair (flow timing, both
corners), and both gave rel12-c's tree and 21.3 ps of register skew at SS.
Run ci-069b57f is ``.ci/run`` on a fresh clone of commit 069b57f. Run rel12 is ``make
signoff`` on a clean checkout of commit a38e115; it rebuilt rel12-d's routed
DEF bit for bit (7e58dab1...), and the full sign-off and the release run end
in SIGNOFF PASS (release_1.2.rst).

Runs rel13-a to rel13-e are release 1.3's trial layouts in the working tree
(spares.rst): the spares alone, then the inputs' hold into gated registers,
the buffers' names for the cell count, the skew trim at both corners and the
trim without larger cells for the mean. The hold of the final rows is the
flow's own figure at the fast corner. Run rel13 is ``make signoff`` on a clean
checkout of commit 37a1708; it rebuilt rel13-e's routed DEF bit for bit
(15eed5cd...), and the full sign-off and the release run end in SIGNOFF PASS
(release_1.3.rst). Run ci-37a1708 is ``.ci/run`` on a fresh clone of commit
37a1708, which passed in 874 seconds with the same routed DEF.
Run ci-d0a23fb is ``.ci/run`` on a fresh clone of commit d0a23fb (release 1.3
with its records), which passed in 850 seconds with the same routed DEF. The
record runs after the release run (``--record``, runs/release_1.3.rst) renewed
runs/signoff.csv and were not sign-offs.

Runs eco2-a and eco2-b are ECO 2's trial layouts in the working tree
(eco2.rst), both with the same routed DEF: eco2-a signed off with release
1.3's constraints and missed setup on the held bit, eco2-b with the patched
constraints passed the full ECO sign-off with the record. Run rel14 is ``make
signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit ce1964a: release
1.3 rebuilt and signed off, then ECO 2 built and signed off, the command with
the release bars on both (release_1.4.rst). Its row is the ECO's sign-off. Run ci-5ab995f is ``.ci/run`` on a fresh clone of
commit 5ab995f (release 1.4 with its records) with an empty HOME, which passed
in 1,179 seconds with run rel14's two routed DEFs.

Run wg1 is release 2.0's trial layout: ``make ci-flow`` on the sources of
commit a92d4e0 (ECO 2 in the RTL and write clock gates in the register file)
through routing, with its own checks and a sign-off run of the layout's groups
(write_gates.rst). DRC is the router's count; the sign-off's DRC did not run. Run ci-01df53a is ``.ci/run`` on a fresh clone
of commit 01df53a with an empty HOME, which passed in 793 seconds with run
wg1's routed DEF, bit for bit.

Runs cl1 and cl2 are release 2.0's closing trials in the working tree, both
from wg1's placement (release_2.0.rst). cl1 hangs the free ``clk`` registers
on buffers of their own before the tree. Its own power and clock checks
passed, idle power 2.384 mW and ``clk`` register skew 17.4 and 15.5 ps at SS
and FF, and its
sign-off failed one setup check at SS by 0.7 ps, on an SRAM read path, while
the flow read +49.5 ps. The sign-off of cl1 ran while the flow rebuilt the
layout as cl2, so of its groups only the slack result above is cl1's. cl2 adds
the routed ECO's setup repair on the SRAM read nets with their wires derated.
Its full sign-off with ``--record`` ended in SIGNOFF PASS and wrote
runs/signoff.csv, and its routed DEF (8e4de176...) is run rel20's. Run rel20 is
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit df6bf6b
(release_2.0.rst).
Run ci-03dc46a is ``.ci/run`` on a fresh clone of commit 03dc46a (release 2.0
with its records) with an empty HOME, which passed in 807 seconds with run
rel20's routed DEF, bit for bit.

Run ci-94c61fd is ``.ci/run`` on a fresh clone of commit 94c61fd with an empty
HOME, on the machine that replaced ci-03dc46a's. It passed in 1,410 seconds with
run rel20's routed DEF, bit for bit. Its CI read no slack. ``make slack``, run
afterwards on its routed layout with the scripts of commit ee47ddd, read setup
+18.4 ps at SS and hold +10.0 ps at FF in the functional mode, in the flow's
own extraction, where run rel20's sign-off reads +4.0 and +9.9 ps. Run
ci-ee47ddd is the same on commit ee47ddd, whose CI holds the slack gate. It
passed in 1,296 seconds with the same DEF, the same twelve slack figures
(worst: setup +18.4 ps at SS, +45.9 ps in scan shift; hold +10.0 ps at FF in
both modes) and every bad case of the gate failing.

Runs sl1, sl2 and sl3 size the SRAM leaf buffers for the SDC's 60 ps limit on
clock pins (sram_leaves.rst). sl1 rebuilt the layout from the tree stage in
the working tree and ran ``make slack`` and ``signoff run --only
slack,electrical``. sl2 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 79bc9ab; its sign-off failed rebuilt and record. sl3 is the
sign-off with the release bars on sl2's build at commit c102bef, after the
views and the record were committed: SIGNOFF PASS. Run ci-8e8c778 is
``.ci/run`` on a fresh clone of commit 8e8c778 with an empty HOME: it passed
in 824 seconds with sl2's routed DEF. Run sl4 is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit 8e8c778 in one pass: the
same DEF, SIGNOFF PASS and every own check passing, in 70 minutes. The two
ran side by side. The final rows give the
flow's own slack gate (``make slack``), the sign-off rows the sign-off's
slack.
