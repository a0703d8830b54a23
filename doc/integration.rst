Integration notes
=================

``rfi_canceller`` is one flat hard macro in ASAP7. The core runs on ``clk``
at 1.41 GHz (0.709 ns) and the AHB-Lite slave on ``hclk`` at 400 MHz
(2.5 ns), and the two clocks are asynchronous. The input stream enters on the
west edge, the output stream leaves on the east edge, and the AHB port, the
clocks and the resets are on the north edge. The supply is taken on M9 over
the whole block. Ports, registers and stream rules are in :doc:`interface`,
the behaviour in :doc:`spec`.

The layout described here is release 2.0's RTL, constraints and floorplan,
with each SRAM's clock leaf buffer sized for the 60 ps clock-pin slew limit
at every corner (runs sl2 and sl3, commits 79bc9ab and c102bef; against
release 2.0's run rel20 the routed layout, its GDS, netlist, parasitics and
Liberty models change, and the LEF differs only in the layout hash it
names). Release 2.0 implemented the block again from the RTL, which now holds ECO 2's count clear and 80
write clock gates in the register file (:doc:`spec`, Release 2.0 and
Clocking). COMMIT bit 2 asks a commit to clear both ECC counts, and the ID
register's version field (bits 7 to 4) reads 2, as in release 1.4
(:doc:`interface`, Registers). For the parent nothing changes at the pins.
The ports, the pin positions, the outline, the macro placement and the spare
grid are those of release 1.4, and the LEF's 348 pins equal release 1.4's.
The parent takes new base layers with a new GDS, routed netlist, Liberty
models and LEF (`Views`_). Standard-cell power at full load falls from
57.587 mW in release 1.4 (run rel14) to 41.469 mW (`Power`_). The held
count-clear bit and its waiting copy, which release 1.4 keeps in two spare
flops outside the chains, are scan flops of chain 15, which now holds 767
flops. The write gates take ``scan_en`` as their test enable, not
``test_mode``, and pattern generation must model them that way (`Scan`_).
Run sl3's full sign-off gives setup slack +18.7 ps at SS, on a path in lane
0's datapath, and hold slack +9.9 ps at worst over SS and FF. Paths through
the SRAMs are estimates (`SRAMs`_). Every measured figure below names the report it
comes from.

Earlier releases
----------------

======= ======= ========= ===============================================
Release Commit  Evidence  Contents
======= ======= ========= ===============================================
1.0     eac73a7 run rel1  RTL frozen at commit aadf848, 24 unit gates
1.1     6084ce2 run rel11 release 1.0 with ECO 1 applied to its routed
                          database, views in ``views/eco1/`` there
1.2     a38e115 run rel12 ECO 1 in the RTL, scan chains stitched in
                          clock-tree order
1.3     37a1708 run rel13 1,691 spare cells in the base layers, views in
                          ``views/``; the layout that ECO 2 starts from
1.4     ce1964a run rel14 release 1.3 with ECO 2 as a metal-only change
                          with 22 spare cells, views in ``views/eco2/``
                          there
======= ======= ========= ===============================================

Release 1.1 kept the pins, their order and shapes, the outline and the supply
of release 1.0, and its LEF differed only in the DEF checksum of its header.
Every release in the table is rebuilt at its own commit, because the head
builds release 2.0 alone. ECO 1's patch, stage and views, which releases 1.0
and 1.1 need, are no longer in the repository, and neither are ECO 2's patch,
stage, configuration and views, which left the head when the count clear went
into the RTL. Releases 1.2 and 1.3 are built from RTL without the count clear
and the write gates. Check out the commit, link ``build/`` to an empty folder
so that nothing is taken from an earlier build, and run ``make signoff``. At
ce1964a this builds release 1.3 and then ECO 2 on it. The lock now holds
release 2.0's bench (105 gates in the idle count, the probe on the root
``clk`` and the write-gate counts), so the lock group of a sign-off at an
earlier commit finds that commit's bench changed. The runs in the table
therefore stand as the evidence of their releases (runs/signoff_rel1.txt and
runs/release_1.0.rst, runs/signoff_rel11.txt and runs/release_1.1.rst,
runs/signoff_rel12.txt and runs/release_1.2.rst, runs/signoff_rel13.txt and
runs/release_1.3.rst, runs/signoff_rel14.txt and runs/release_1.4.rst).

Views
-----

``make views`` builds the views of the routed layout into
``build/rfi_canceller/views``. The LEF and the Liberty of release 2.0 are
committed under ``views/`` for the parent: ``views/rfi_canceller.lef`` and
``views/rfi_canceller_SS.lib``, ``views/rfi_canceller_TT.lib`` and
``views/rfi_canceller_FF.lib``. The own pin check
(``checks/lef_pins.py``) compares the LEF with ``views/rfi_canceller.lef`` at
commit ce1964a, whose pins release 1.4 kept, and finds the outline and all
348 pins equal.

==================== ========================================================
View                 Contents
==================== ========================================================
GDS                  the routed layout, SRAMs as references only (see `SRAMs`_)
LEF                  abstract of the outline and the pins
Liberty              SS, TT and FF, built from the routed netlist with that
                     corner's parasitics
Netlist              the routed netlist, with and without supply pins
SPEF                 parasitics, one file for each corner
SDC                  one for each mode, ``func`` and ``scan_shift``
==================== ========================================================

Outline and pins
----------------

The die is 488.268 x 245.970 um (120,099 um2), with the core 484.272 x
242.190 um inside margins of 1.998 um left and right and 1.890 um top and
bottom. The outline was frozen with the RTL. Pins are placed by
``flow/pins.tcl`` and sit on the die edge, 0.084 x 0.024 um on M4 on the side
edges and 0.024 x 0.084 um on M5 on the north edge. Buses run most
significant bit first, from the top of a side edge downwards and from the
centre of the north edge outwards. The south edge has no pins.

The pins have not changed since release 1.0, and the counts below are taken
from the routed DEF of run rel1.

====== ===== ==== ================================================== ==========================
Edge   Layer Pins Ports                                              Position (um)
====== ===== ==== ================================================== ==========================
West   M4    111  in_valid, in_sym, in_tone[11:0], in_data[95:0],    y 242.076 down to 170.508,
                  in_ready                                           0.651 apart
West   M4    34   scan_en, test_mode, scan_in[15:0], scan_out[15:0]  y 164.508 down to 5.868,
                                                                     beside the bank row
North  M5    52   ahb_hsel, ahb_hwrite, ahb_hready, ahb_htrans[1:0], x 236.124 down to 184.140
                  ahb_hsize[2:0], ahb_haddr[11:0], ahb_hwdata[31:0]
North  M5    4    rst_n, clk, hclk, hresetn                          x 241.116 to 247.116,
                                                                     2 apart
North  M5    34   ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]         x 252.156 to 284.124
East   M4    111  out_valid, out_sym, out_tone[11:0],                y 242.076 down to 170.508,
                  out_data[95:0], out_ready                          0.651 apart
South         0
Top    M9    2    VDD, VSS, 23 straps each                           see `Supply`_
====== ===== ==== ================================================== ==========================

That makes 145 pins on the west edge, 90 on the north edge and 111 on the
east edge, 346 signal pins in all. The streams face the FFT reorder (west)
and the vectoring canceller (east) at the same height, above the bank row.

Supply
------

The block has one supply, VDD and VSS, at 0.7 V typical. The grid is built by
``flow/pdn.tcl``: rails on M1 and M2, straps on M5 to M7, and top straps on M8
(horizontal) and M9 (vertical). The M9 straps are the supply pins.

===== ========== ======= ======= ============================================
Layer Direction  Width   Pitch   Extent
===== ========== ======= ======= ============================================
M8    horizontal 1.6 um  21.6 um x 3.398 to 482.598 um, not pins
M9    vertical   1.6 um  21.6 um y 1.881 to 244.089 um, the supply pins
===== ========== ======= ======= ============================================

Each net has 23 straps on M9, VSS centred at x = 3.998 + 21.6k um and VDD at
x = 6.598 + 21.6k um (k = 0 to 22), so that each VSS strap has its VDD strap
1.0 um to its right. The parent must connect its grid to every one of these
straps. Signals inside the block use M2 to M7 (``flow/config.mk``).

The block's share of the static IR-drop budget is 3% of the supply on each
rail. It was measured from an ideal supply on all 23 M9 straps of each net,
with 5 mW for each bank and 3 mW for the scale memory, so the drop in the
parent's grid up to the straps comes on top and is the parent's to budget.
Run sl3 measured 0.78% (5.47 mV) on VDD and
0.52% (3.63 mV) on VSS, static, at the full-load power below (IR
group of its full sign-off, reports ``ir/VDD.log`` and ``ir/VSS.log``). Both
are estimates, because the SRAM power rests on their Liberty and the fixed
figures above.

Clocks
------

============ ====== ========= ===============================================
Clock        Port   Period    Gated inside
============ ====== ========= ===============================================
core         clk    0.709 ns  by unit (25 gates) and in the register file
                                (80 write gates below the slice gates), 208
                                registers of the input stage run free
AHB          hclk   2.5 ns    not gated
============ ====== ========= ===============================================

The clocks are asynchronous to each other, and every crossing inside the
block is a synchronizer or a handshake, so the parent needs no relation
between them. Both clock pins are at the north centre, and each clock has its
own tree. The port budgets (see `Port timing`_) count from the mean clock
arrival at the block's registers, so the parent's registers that face the
block should see their clock at about the block's mean insertion delay.

Insertion delay is the mean arrival at the register clock pins from the clock
pin, and skew the spread over every clock pin of that clock, SRAMs included.
They come from the project's own clock check on the routed netlist of run
sl2, with the layout's parasitics, each corner's cells and
no OCV derates (``build/rfi_canceller/checks/own/clocks_SS.txt``,
``clocks_TT.txt`` and ``clocks_FF.txt``).

====== =================== ======== ==================== =========
Corner clk insertion delay clk skew hclk insertion delay hclk skew
====== =================== ======== ==================== =========
SS     335.8 ps            28.6 ps  226.4 ps             3.8 ps
TT     246.7 ps            19.4 ps  170.0 ps             3.0 ps
FF     196.2 ps            20.4 ps  137.7 ps             3.5 ps
====== =================== ======== ==================== =========

Resets
------

======== =============================================== ==================================
Reset    Kind                                            Minimum low time
======== =============================================== ==================================
rst_n    core, asynchronous, synchronized inside on both 16 clk cycles and 4 hclk cycles
         edges through three stages
hresetn  AHB, released in step with hclk, synchronous    2 hclk cycles
======== =============================================== ==================================

Both clocks must run while their resets are low, because the core reset
takes effect on ``clk`` edges and ``hresetn`` is a synchronous reset.
``hclk`` may stop between AHB transfers while ``hresetn`` is high. A commit's
handshake finishes once ``hclk`` runs again.
The two resets may come alone or together, in any order and with any
overlap, each for at least its own minimum (bench run ``both_resets``). The
first AHB transfer may follow the release of ``hresetn`` at once.

After the core reset ends, the block sweeps every coefficient and scale
address (2,048 cycles plus a few) with ``in_ready`` low, and then discards
input beats until one with ``in_sym`` set. A core reset alone returns the
core's active configuration to its reset values (no window enabled) and
keeps the staged AHB registers, so software must write COMMIT again. Count
reads during a core reset get ERROR. An AHB reset alone clears the staged
registers and leaves the core running with its active configuration. The
details are in :doc:`spec` (Clocks and resets).

Port timing
-----------

A budget is the parent's share of the clock period, counted from the mean
clock arrival at the block's registers. For an input it is the latest arrival
of the data at the pin. For an output it is the time the parent needs from
the pin to its own register, setup included. The minimum delay is 0 on every
timed port, so inputs must not change before that clock edge, and outputs do
not change before it either. The figures are those of
``signoff/rfi_canceller.limits.toml`` and ``constraints/rfi_canceller.sdc``.

====================================== ===== ============ =====
Ports                                  Clock Budget       Load
====================================== ===== ============ =====
in_valid, in_sym, in_tone, in_data     clk   280 ps
in_ready                               clk   280 ps       5 fF
out_valid, out_sym, out_tone, out_data clk   320 ps       5 fF
out_ready                              clk   320 ps
AHB inputs, hresetn                    hclk  1.25 ns
AHB outputs                            hclk  1.25 ns      10 fF
rst_n                                  none  asynchronous
scan_en, test_mode, scan_in            none  held low
scan_out                               none  unused
====================================== ===== ============ =====

The table is for the functional mode. The AHB inputs are ahb_hsel,
ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata and ahb_hready, and
the AHB outputs ahb_hrdata, ahb_hreadyout and ahb_hresp. Every input was
timed with a ``BUFx2_ASAP7_75t_L`` as its driver. ``rst_n`` has no budget,
and inside the block it is bounded to one core period from the pin to its
synchronizer. In the scan shift mode both clocks run at 10 ns and every port
has a budget of 2 ns.

Every signal port bit has a buffer of its own beside its pin. The layout keeps
these buffers and the port nets from placement on, so that no later repair
rebuilds logic onto a pin.

Streams
-------

Both streams move a beat in a cycle where valid and ready are both high, and
a source holds its beat until it is taken. A tone is four beats on
consecutive cycles, and ``in_sym`` is set on the first beat of a symbol's
first tone only. The block keeps ``in_ready`` high through a tone once it has
taken its first beat, and lowers it only between tones or in a core reset.
``out_ready`` may fall in any cycle. After a core reset the block discards
beats until one with ``in_sym`` set, so a source that was not reset is
realigned at the next symbol.

At LANES = 2 the latency from a tone's first beat in to its first beat out is
30 cycles (one more for a tone taken right after ``out_ready`` was low), and
a windowed tone may leave with gaps between its beats. The bound of 32 cycles
holds for contiguous beats with ``out_ready`` high, under the conditions that
:doc:`spec` (Slots and admission) gives.

Scan
----

There are 16 chains on the same scan ports as in every release since 1.0.
They are stitched by location after placement and stitched again in
clock-tree order once the tree is built (:doc:`spec`, Test), so their order
changes with every layout and the tester's patterns must come from the same
run. The flow writes each chain's flops in order to ``4_1_scan_order.txt``
among its results. ``scan_en`` high selects shift and opens every write gate.
``test_mode`` high holds the core reset inactive and opens every unit gate.
Both are low in the functional mode. All flops but the three of the core
reset synchronizer and the spare flops (`Spare cells`_) are on a chain,
17,657 in all.

The block has 105 clock gates. The 25 unit gates are opened by ``test_mode``,
as in earlier releases. The 80 write gates of the register file take
``scan_en`` as their test enable instead, so they are open through shift and
follow their enables in capture. A capture pattern must therefore load the
registers behind the write enables with the write it intends. These are
``u_input.beat_valid``, ``beat_slot`` and ``beat_index`` for the sample gates
and each slice's ``coef_write`` bits for the coefficient gates. A storage
flop whose group is not written keeps its value on the capture edge, and
pattern generation must model the write gates as gates whose enable is live
in capture.

The chain lengths are set by the reorder. The project's own scan check, a
shift simulation of the routed netlist
(``build/rfi_canceller/checks/own/scan.log``, read by
``checks/scan_chains.py``), compares them with the reorder's report and
reports whether each chain inverts. Its capture case shifts in a pattern that
holds every write-gate enable low, gives one capture edge with ``scan_en``
low and shifts out. In run sl2 all 7,168 storage flops kept their values.

======== ===== ========================== ========== =========
Chains   Clock Ports                      Flops      Inverting
======== ===== ========================== ========== =========
0 to 5   clk   scan_in[i], scan_out[i]    1,126 each no
6 to 9   clk   scan_in[i], scan_out[i]    1,126 each yes
10 to 14 clk   scan_in[i], scan_out[i]    1,126 each no
15       hclk  scan_in[15], scan_out[15]  767        yes
======== ===== ========================== ========== =========

Every scan flop of the kit has only an inverted output, and a link between
two flops may hold an inverter, so which chains invert depends on the layout
and is taken from the scan check of the same run.

Spare cells
-----------

Release 1.3 put 1,691 spare cells in 89 modules into the base layers, so
that a later functional fix can be made as a metal-only change (:doc:`spec`,
Spare cells). Release 2.0 places the same grid on its new base layers, and
none of its spares is in use.

The spares are the netlist's instances named ``spare_<module>_<cell>``. Their
inputs are tied low and their outputs left open, so their leakage is the only
power they add. A later change that uses them alters metal and via layers
only, and the cells and their places, fill included, stay as they are.

The 178 spare flops, two in each module, are plain flops outside the 16 scan
chains, and a flop that a later change takes is not scan-tested. Their clock
pins are tied, so the clock tree does not reach them. A change that uses one
connects its clock pin to the nearest leaf net of the right clock, and hold
and the clock checks must then be run again.

ECO 2 took 22 of release 1.3's spares (runs/eco2.rst), among them two
``DFFHQNx1`` for the waiting and the held copy of COMMIT bit 2 on ``hclk``,
which release 1.4 keeps outside the scan chains. In release 2.0 these two
bits are registers of ``u_config`` in the RTL (``count_clear_waiting`` and
``held_count_clear``) and scan flops of chain 15, so a scan test of the
parent reaches them.

SRAMs
-----

================================= ================== ===== ==================
Instance                          Macro              Count Size (um)
================================= ================== ===== ==================
u_bank[l].u_logic.u_sram.u_macro  fakeram7_2048x39   16    20.330 x 166.600
u_scale.u_sram.u_macro            fakeram_256x128    1     16.720 x 84.000
================================= ================== ===== ==================

Both are the kit's example macros, with a LEF and a typical-only Liberty and
no layout. The block's GDS places them as references to cells it does not
contain, so the parent's merge must supply those cells. Sign-off uses the
typical Liberty at every corner with a 10% derate, so every timing path that
starts or ends at an SRAM is an estimate, and so are their power and their
part of the IR drop. DRC and LVS took them as black boxes with the pins of
their LEF.

Power
-----

Full load is the workload symbol (4,096 tones, 2,048 windowed) at TT, and
idle is a symbol's time with no input and both clocks running.

=========================================== ========= ============================
Figure (runs sl2 and sl3)                   Value     Report
=========================================== ========= ============================
block at full load, estimate                165.18 mW sign-off record (power_mw)
standard cells at full load, limit 46.0 mW  41.469 mW own checks (power/power.txt)
standard cells idle, limit 2.45 mW          2.291 mW  own checks (power/power.txt)
idle against full load, limit 15%           5.5%      own checks (power/power.txt)
standard cells idle with a commit pending   3.638 mW  own checks (power/power.txt)
the same against full load                  8.8%      own checks (power/power.txt)
=========================================== ========= ============================

The block figure is an estimate, because the SRAMs' share rests on their
Liberty. The activity comes from a simulation without cell delays, so glitch
power is left out. A commit written while the block idles holds the input
gate open until the next tone with ``in_sym`` set (:doc:`spec`, Clocking),
which the last two rows measure. Idle power with the SRAMs was not measured.

Not checked
-----------

- Timing, power and IR drop of the SRAMs rest on their typical-only models,
  and the SRAMs have no layout in the block's GDS.
- The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal
  and vias to the cells' pins without extracting devices, and no antenna
  check was made.
- DRC ran on 245 of the die's 1,225 windows, and
  140,520 markers in 16 rules that the kit's stock blocks
  break too were not judged.
- One set of RC rules serves the slow and the fast corner.
- Equivalence with the RTL was proved with ``scan_en`` and ``test_mode`` low
  only, and the scan outputs were not compared.
- Of the test modes only scan shift is constrained and timed. Capture was
  simulated only by the own scan check, without cell delays and with one
  pattern that holds every write-gate enable low. It was not timed, and the
  project has no test patterns.
- The crossings were checked for structure. Their pulse widths and data
  stability rest on the bench.
- IR drop is static. Dynamic drop was not analysed.
- Routing of the parent over the block was not checked.

Figures and their reports
-------------------------

Each figure above is from run sl2, ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of commit 79bc9ab, or from run sl3, the sign-off with the
release bars on sl2's build at commit c102bef, and is read from one report. The exceptions are the pin
counts, which are those of run rel1, and release 1.4's full-load power in the
introduction, which is run rel14's (runs/own_checks_rel14.txt). The files
under runs/ are excerpts of the run's consoles, and the full reports are
under ``build/rfi_canceller/`` of that run.

================================== ==============================================================
Figures                            Report
================================== ==============================================================
setup and hold slack               runs/signoff_sl3.txt (setup_slack_ns, hold_slack_ns),
                                   slack group of build/rfi_canceller/signoff
block power at full load           runs/signoff_sl3.txt (power_mw)
IR drop                            build/rfi_canceller/signoff/ir/VDD.log and ir/VSS.log
DRC markers not judged             runs/signoff_sl3.txt (drc group)
standard-cell power and idle share runs/own_checks_sl2.txt
                                   (build/rfi_canceller/checks/own/power/power.txt)
clock insertion delay and skew     runs/own_checks_sl2.txt (build/rfi_canceller/checks/own/
                                   clocks_SS.txt, clocks_TT.txt, clocks_FF.txt)
scan chains and capture            runs/own_checks_sl2.txt (build/rfi_canceller/checks/own/
                                   scan.log, read by checks/scan_chains.py)
scan chain order                   ``4_1_scan_order.txt`` in the flow's results
LEF pins against release 1.4's     runs/own_checks_sl2.txt
                                   (build/rfi_canceller/checks/own/pins.txt)
spare cells                        build/rfi_canceller/checks/own/spares.txt
pin counts and positions           routed DEF of run rel1 (build/rfi_canceller/final/rfi_canceller.def)
supply strap positions             routed DEF, from ``flow/pdn.tcl``
================================== ==============================================================
