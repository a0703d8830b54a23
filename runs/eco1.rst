ECO 1: a clock gate for the input stage
=======================================

Release 1.0 (run rel1, commit eac73a7) idles at 6.3% of full-load
standard-cell power, and the largest idle consumer is the input stage: its 642
registers on the free ``clk`` and the leaves that serve them. ECO 1 puts 434 of
them behind a new unit gate, ``u_gate_input``. These are the active
configuration, the match stage, the bank read stages and the backlog, whose
loads have a registered superset (doc/spec.rst, ECO 1). The port samples and
the admitted tone stay on ``clk``.

The ECO follows the specification's form. ``make`` still rebuilds release 1.0
from the frozen RTL, constraints and flow. ``eco/input_gate.patch`` is applied
to a copy of ``rtl/`` and ``tb/`` (``make eco-source``), and that copy is
synthesized (``make eco-synth``). It is the equivalence reference and the
source of the gate's enable logic. The layout change is a scripted stage on
release 1.0's routed database (``flow/eco1.tcl``, ``make eco-layout``),
followed by the flow's own final report and GDS merge (``make eco-final``).
``signoff/rfi_canceller_eco1.toml`` signs it off with the block's limits, a
``[frozen]`` table that starts from release 1.0's routed DEF, and ECO 1's own
goals.

The stage
---------

``flow/eco1_patch.py`` reads the patched netlist and writes, as Tcl lists, the
gate, the 14 cells of its enable cone (back to register outputs and the
``test_mode`` port) and the 434 registers that the gate clocks there. The
stage then does the following on a copy of release 1.0's ``6_final.odb``:

1. It extracts the routed wires and reports setup and hold, with the gated
   registers' mean clock arrival at the slow corner (350.4 ps with 5% OCV).
2. It removes the fillers and starts incremental global routing.
3. It copies the enable cone with new names, reading the registers by name and
   ``test_mode`` from the nearest buffer of its input tree.
4. It places the gate at the gated registers' centre and moves the 434 clock
   pins, and only those, to its output. The 18 release 1.0 leaf buffers that
   clocked nothing but these registers are removed, since they would
   otherwise toggle with no load. ``[frozen]`` lists them under ``except``.
5. It legalizes the new cells with every other cell locked, and lets the tree
   builder cluster the 434 registers under a tree of its own behind the gate.
6. It chooses the gate's clock tap. The five tree buffers whose arrival comes
   nearest the target, by arrival alone, are tried with the wire to the gate,
   and the one that lands the gated registers nearest their earlier arrival
   is kept (``clkbuf_leaf_0_clk``).
7. It drops the wires of every new net and of every net that lost a pin, and
   routes them again.
8. It extracts, repairs setup and hold with only new and resized cells
   legalized, and routes the repaired nets again.
9. It fills, connects the supplies, extracts, reports, and writes
   ``6_1_fill.odb``.

The stage takes about one minute at eight threads, and ``make eco-final``
about two with the final report and the GDS merge. The log lines of run eco1-d
(``6_0_eco1.log``):

.. code-block:: text

   ECO 1, before: worst setup 18.4 ps, worst hold 9.4 ps
   ECO 1: 434 gated registers, mean clock arrival 350.4 ps before
   ECO 1: 18 leaf buffers left without a load removed: clkbuf_leaf_42_clk ... clkbuf_leaf_97_clk
   ECO 1: gate clocked from clkbuf_leaf_0_clk, 39 tree cells, branch 168.2 ps, gated registers 354.0 to 362.0 ps (mean 355.6, target 351.7)
   ECO 1: 54 cells added, 137 nets routed again
   ECO 1, routed: worst setup -31.7 ps, worst hold -5.4 ps
   ECO 1 repair: 225 cells new or resized, 402 nets routed again
   ECO 1, after: worst setup 3.4 ps, worst hold 9.5 ps
   ECO 1, after: gated registers' clock 339.9 to 350.0 ps at the slow corner (mean 342.8, 350.4 before)

The setup miss after the first route is at ``in_ready``. The enable cone reads
the core reset synchronizer's output, whose net was routed again, and one
upsized cell mends it. The hold repair inserts 199 buffers, most of them on
scan shift paths between gated and free registers.

The gate's fan-out
------------------

``make eco-fanout`` (``checks/gate_fanout.py``) follows the gate's output
through the buffers of its tree in the routed netlist. It passes only if
exactly the registers that the gate clocks in the patched netlist are found
there, and if every other register keeps the clock net it had in release
1.0. On run eco1-d it finds 434 registers behind the gate, all listed, and no
other register moved. ``make eco-fanout-case`` puts one listed register back
on the free clock in a copy of the patched netlist, and the check then fails
with ``FAIL gate fan-out: 1 registers behind the gate are not listed``.

The gated branch is the gate (``ICGx3_ASAP7_75t_L``) and a tree of 39 buffers
(BUFx8 to BUFx16f) built by the tree builder, five levels deep, under which
the 434 registers sit in clusters of up to 16 within 80 um.
``runs/eco1_gate.png`` (``make eco-picture``) shows the gated registers and
their tree in red, and the stage's free registers and their leaves in blue.

.. image:: eco1_gate.png

Attempts
--------

====== ===================================================== ================================================
Run    Gated branch                                          Result
====== ===================================================== ================================================
eco1-a A copy of each leaf buffer with gated registers, at   The gated registers spread from 315.8 to 402.2 ps
       their centre, under copies of the 11 parent buffers,  at SS after routing. The far parents (x 162 and
       driven by one BUFx12f behind an x1 gate; leaves that  232 um) came 60 ps late on the one trunk. Not
       held only gated registers moved behind it whole       kept.
eco1-b The tree builder's own tree behind an x1 gate         The branch spread 7 ps, but came 25 ps late even
                                                             from the best tap (mean 363.2 against 350.4 ps
                                                             after routing). Signed off (SIGNOFF FAIL only on
                                                             the views not yet committed and on the record),
                                                             but the timing models read in_valid and in_sym
                                                             hold 5.1 ps below the routed slack at SS, so
                                                             ``make views`` failed.
eco1-c As eco1-b with the gate at x3                         Mean 342.9 ps after routing. Models agree. The
                                                             18 leaves that lost all their registers stayed,
                                                             toggling with no load.
eco1-d As eco1-c, with those 18 leaves removed               Kept: release 1.1's layout
====== ===================================================== ================================================

Why the x1 gate made the models read in_valid's hold 5.1 ps low (3.3 ps at
TT, 2.6 ps at FF) was not found. The worst hold path of both inputs then ended
at a gated register of the active configuration. With the x3 gate the same
ports agree to 0.0 ps at every corner.

Before and after
----------------

Run eco1-d sign-off ends in SIGNOFF PASS: 30 groups passed, and antenna,
levels, faults and record not applicable (record because that run wrote the
ECO's rows of runs/signoff.csv). ``[frozen]`` passes with ports, pins, pin
order, outline and placement kept, the 18 removed leaves allowed by
``except``. Equivalence of the routed netlist with the patched RTL passes in
the sign-off and in ``make eco-equiv`` (EQUIVALENT, exit 0). The bench and
gate simulation pass on the patched copy and on the ECO's netlists, the extra
bench with the probe counts 25 gates closed while idle, and the ECO's goals
(latency 30 and 31 cycles, symbol 24,576 cycles, cell power) pass.

Release 1.0 is run rel1 (runs/signoff_rel1.txt and runs/own_checks_rel1.txt).
ECO 1 is run eco1-d in the working tree of commit cbbe295, signed off as run
eco1-d sign-off (``signoff run signoff/rfi_canceller_eco1.toml --record``),
with its own checks run by hand in the same tree.

======================================== ==================== ==================== =================
Figure                                   Release 1.0 (rel1)   ECO 1 (eco1-d)       ECO 1 target
======================================== ==================== ==================== =================
Idle standard-cell power, own check (TT) 3.61 mW, 6.3%        2.59 mW, 4.5%        at most 5.0%
Idle with a commit pending               3.61 mW, 6.3%        4.04 mW, 7.0%        stated
Full-load standard-cell power, own check 57.20 mW             57.65 mW             at most 57.8 mW
Full-load cell power, sign-off           56.70 mW             57.16 mW             at most 57.27 mW
Setup slack, SS, 5% OCV                  +26.6 ps             +17.2 ps             met
Hold slack, worst corner                 +9.3 ps (FF)         +9.5 ps (FF)         met
Clock skew, clk registers, SS / FF       16.0 / 16.6 ps       34.3 / 29.3 ps       reported
Gated branch latency, SS                 not gated            323.8 to 333.4 ps    within the tree
Gated branch latency, FF                 not gated            199.7 to 215.2 ps    within the tree
Latency, symbol                          30 and 31, 24,576    30 and 31, 24,576    unchanged
Static IR drop, VDD                      0.78%                0.82%                at most 3%
Cells added, removed, resized, moved     none                 249, 18, 30, 0       reported
Nets routed again                        none                 579                  reported
Placed cells, sign-off count             112,704              112,935              reported
Register file read slack, SS             +34.9 ps             +33.7 ps             reported
in_valid setup / hold slack, SS          +57.4 / +47.1 ps     +34.3 / +62.8 ps     met
Scan                                     16 chains, 17,655    16 chains, 17,655    all shift
======================================== ==================== ==================== =================

The release 1.0 commit-pending figure is the same check on release 1.0's
routed netlist, where ``take_armed`` gates nothing. The clock skew rows are
the span of register clock arrivals without derates (own check
``check-clocks``). At SS the free registers span 309.5 to 343.8 ps and the
gated branch lies inside that span. At FF the branch sets the latest arrival,
215.2 ps, 4.7 ps after release 1.0's latest register (210.5 ps). The three
registers at 309.5 ps (``beat_slot``) hang on ``clkbuf_leaf_41_clk``, whose
parent lost three removed leaves and now drives one, so they arrive early.
Setup and hold are met on every path through them.

The saving is 1.02 mW idle, close to the plan's 1.12 mW. A commit written
while the block idles opens the gate until the next in_sym tone, and then the
block idles at 4.04 mW. That is more than release 1.0's 3.61 mW, because the
gate's own tree (0.69 mW at full load, by ``make power-groups``) then toggles
on top of the free leaves that still serve the stage's other registers. Full
load rises by 0.45 mW, mostly the gated tree and the new hold buffers.

What failed or went unchecked
-----------------------------

- The first route of each attempt missed setup at ``in_ready`` by about 31 ps
  before the repair, on the rerouted core reset net. The repair met it.
- Two terms of the enable, ``take_now`` and ``front_valid != 0``, are
  redundant (runs/mutants.rst, ECO 1 draw). They are kept as the plan gives
  them, and a drawn mutant in them would change no output.
- A second gate for the port samples at leaf level was not tried (doc/spec.rst,
  ECO 1).
- The three early registers on ``clkbuf_leaf_41_clk`` were left as they are.
- ``in_valid``'s setup slack at its budget fell from +57.4 to +34.3 ps at SS
  (``make views``, runs/views.rst for release 1.0). Its paths into the active
  configuration now end on gated registers that the new branch clocks earlier
  than the free ones, which may explain part of it. The path was not traced.
- The cause of eco1-b's model difference was not found.
