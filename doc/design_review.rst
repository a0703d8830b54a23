Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later by a second reading of the plan. Each
row gives a case that failed on the plan, its severity, the fix now in
:doc:`spec` and :doc:`interface`, and the bench run (``+test=NAME``) or flow
run that covers it. Bench runs are listed in ``tb/runs.txt``. The figures in
the failing-case column are those of the plan as it was reviewed, before the
RTL freeze at commit aadf848, and they name no run. They are kept as history
and do not describe the block as built, whose figures are in :doc:`spec` and
the run records.

First review
------------

===== ======== ============================================== ============================================ ==============================
ID    Severity Failing case                                   Fix                                          Covered by
===== ======== ============================================== ============================================ ==============================
R1    high     Below four lanes, passed tones left through    Passed tones leave through a samples-only    ``workload`` at LANES 2; the
               the one-line cancel port, 8 cycles each at two read of four lines a cycle, so they take     smoke bench at 3 and 4:
               lanes, so the workload symbol took 32,768      four cycles at every LANES.                  symbol_cycles and a per-tone
               cycles against 29,375.                                                                      cycle assertion
R2    high     A commit taken at the in_sym tone changed the  Every tone carries its step and initial      ``commit``
               step of the previous symbol's last tones,      coefficient from admission to write-back.
               whose updates come about 25 cycles later. A    The core takes a commit only at an in_sym
               commit pending over a mid-symbol pause applied tone, or before any beat since its reset.
               mid-symbol.
R3    high     The LMS update is orthogonal to the            Halve all 16 coefficients when a component   ``renorm``, and the model's
               coefficients, so their norm only grows and     reaches one half, and lower the scale shift  ``rfi_model_norm_tb``
               saturates after 10^5 to 10^6 symbols.          by two. The model does the same.
R4    high     hresetn during a commit reset the staged       COMMIT loads a held copy without reset.      ``fabric_reset``
               registers while the core copied them.          hresetn clears only the staged registers,
                                                              the handshake and the bus state.
R5    high     Gray-coded ECC counts crossed with several     Counts stay in the core. A read takes a      ``ecc``, ``both_resets``
               bits changing at once, so a read could return  snapshot through a handshake, with wait
               a count that never existed.                    states, and ERROR while the core is in
                                                              reset.
R6    high     in_ready and out_valid stayed high one edge    The synchronized core reset clears both on   ``core_reset``,
               after rst_n fell. An AHB write in the first    its edge. The fabric uses hresetn directly   ``fabric_reset``
               cycle after hresetn rose was lost.             as a synchronous reset.
R7    medium   The sweep after a core reset always wrote the  No commit is taken during a sweep. A commit  ``commit``
               default value, and a commit taken mid-sweep    with clear runs the sweep with the new
               left addresses on the old value.               initial value before the symbol's first
                                                              tone.
R8    medium   A pause inside a tone made the schedule read   Contiguous beats are an interface rule. The  ``backpressure``
               rows not yet written.                          back starts on a slot only when it is
                                                              complete.
R9    medium   A scale read landed inside the unsplittable    A scale read waits up to two cycles behind   ``windows`` (every spacing)
               read-modify-write at some tone spacings.       a read-modify-write.
R10   high     Overlapping windows let a tone read the        Disjoint ranges are a software rule. A       ``overlap``
               coefficients of a tone still in flight, or     matching tone waits at the front until both
               the old scale.                                 coefficients and scale are written.
R11   medium   The bank order fitted only four lanes.         The floorplan script derives bank order and  floorplan check in CI
                                                              region widths from LANES.
R12   low      At two lanes the latency was one cycle more    The latency is 25, 28 and 30 cycles at four, ``workload`` at LANES 2; smoke
               than the plan said.                            three and two lanes.
===== ======== ============================================== ============================================ ==============================

Second review
-------------

===== ======== ============================================== ============================================ ==============================
ID    Severity Failing case                                   Fix                                          Covered by
===== ======== ============================================== ============================================ ==============================
S1    high     A 12-bit reference saturates once the          The reference is 15 bits (Q4.11) through     ``renorm``, ``rfi_model_norm_tb``
               coefficients are halved: real ingress of 0.6   the reference, cancel and update steps.
               on all lines with coefficients of 0.25 needs
               r = 2.4, so the residual never fell below 0.1.
S2    high     A core reset inside a tone left the input      in_sym marks only a symbol's first beat.     ``core_reset``
               stream misaligned for good, since nothing      After a core reset the block discards beats
               marked a tone's first beat.                    until in_sym.
S3    high     Short output stalls added latency that never   A tone is admitted only when the back can    ``stalls``, ``workload`` at
               drained (28, then 34 cycles), and at two lanes start it on its scheduled cycle, so in_ready  LANES 2
               the slots filled and latency reached about 64. stays low until a backlog drains. A tone
                                                              accepted right after out_ready was low may
                                                              leave one cycle late (31 at LANES 2).
S4    medium   rst_n asserted asynchronously cleared          Both edges of rst_n are synchronized, so the ``core_reset``
               in_ready and out_valid in mid-cycle, outside   handshake outputs change only on a clk edge.
               the port budgets.
S5    high     A clear sweep could be overwritten by updates  A requested sweep starts only after every     ``commit``
               of the previous symbol's last tones, or leave  admitted tone has written its coefficients
               an old scale beside new coefficients.          and scale, write buffers included.
===== ======== ============================================== ============================================ ==============================

ECO 1 review
------------

ECO 1 (the input stage's clock gate, :doc:`spec`, Clocking) was read against
the locked testbench and release 1.0's clock tree before the ECO was built.
The covering runs are named in runs/eco1.rst.

===== ======== ============================================== ============================================ ==============================
ID    Severity Failing case                                   Fix                                          Covered by
===== ======== ============================================== ============================================ ==============================
E1    high     The bench's idle clock-gate check expects 24   ``eco/input_gate.patch`` changes that count  The bench group of both
               gates at LANES = 2. With ``u_gate_input`` the  to 25 and nothing else in the bench. The     configurations: the locked
               probe counts 25, so the unchanged bench could  locked bench still runs on release 1.0.      bench on release 1.0, the
               never pass on the ECO.                                                                      patched bench on the patched
                                                                                                           RTL and the ECO netlist
                                                                                                           (gate simulation), and the
                                                                                                           extra bench with the probe:
                                                                                                           25 gates closed while idle
E2    high     The tree clusters sinks by location, so free   The clock pins of the 434 listed registers   ``make eco-fanout`` on the
               and gated registers share leaves. Moving a     move to the gate, under leaf buffers of      ECO netlist, and its case
               mixed leaf behind the gate stops a tone copy   their own, and no other register changes     ``eco-fanout-case`` (a list
               on the ``admit`` edge after an idle stretch.   clock net.                                   with one register put back on
                                                                                                           the free clock); equivalence
                                                                                                           with the patched RTL; gate
                                                                                                           simulation of the ECO
                                                                                                           netlist; the gated branch's
                                                                                                           latency in check-clocks
E3    medium   A commit written while the block idles sets    Accepted and stated: loading the             The idle power check, and its
               ``take_armed`` until the next in_sym tone, so  configuration a cycle later would move the   second idle window with a
               the gate stays open and the idle saving is     commit-carrying tone's timing at the ports.  commit pending
               lost for that stretch.
===== ======== ============================================== ============================================ ==============================

Release 1.2 review
------------------

Release 1.2 (ECO 1 in the RTL, and the scan chains stitched again in
clock-tree order, :doc:`spec`, Clocking and Test) was read against release
1.1's layout and the locked testbench before the work began. The covering
runs are named in runs/scan_order.rst and runs/release_1.2.rst.

===== ======== ============================================== ============================================ ==============================
ID    Severity Failing case                                   Fix                                          Covered by
===== ======== ============================================== ============================================ ==============================
T1    high     Sending ``u_gate_input`` to the root with the  The tree builder places ``u_gate_input``     The own clock check on the
               other gates moves all 25, and gates held at    beside its registers like the other 24       routed netlist: the gate's
               the root lost about 350 ps on every enable in  (``CLOCK_GATES_AT_ROOT`` stays 0). Its       clock arrival against its
               run lanes2-r2.                                 enable is read at SS with OCV after the      registers' and its enable
                                                              tree.                                        path at SS with 5% OCV; setup
                                                                                                           in both modes in the sign-off
T2    medium   Reconnecting the chains at the ports leaves    Each chain starts at its ``scan_in``         Sign-off electrical
               the 32 scan port buffers without a load, so    buffer's output and ends at its ``scan_out`` (port_buffers), and the cell
               the cleanup removes them and the electrical    buffer's input. The ports are never          count by layout step on the
               check fails on the ports.                      touched.                                     new layout, with every port
                                                                                                           buffer made at placement
T3    medium   The chain check ran on the placed database     The chain check runs on the tree database,   ``make chain-check`` in CI,
               and the scan shift check compared lengths      counts gate changes and compares the chains  its case ``chain-check-case``
               with the placement stitch's log, so a bad      flop by flop with the reorder's order file.  (two chain ends swapped,
               reorder would land green, and a change to the  The shift check compares with the reorder's  mixing clocks), and the scan
               reorder would not rebuild the tree stage.      report. The reorder script is in the tree    shift check through all 16
                                                              stage's content stamp.                       chains
T4    medium   A lockup latch at a gate change fails the      No lockup latches. Gate changes take hold    Sign-off structure, and the
               structure check, and the chain checks follow   buffers only.                                chain check's ``scan_paths``
               only buffers and inverters.                                                                 verdict (seen failing on a
                                                                                                           database with one latch put
                                                                                                           before an SI pin)
T5    low      With the lock holding the 25-gate bench, a     The RTL and bench fold is the first commit   The lock, design and bench
               sign-off of release 1.0 or 1.1 fails the lock  (5183ad0). Releases 1.0 and 1.1 are rebuilt  groups on the folded RTL, and
               group, and the lock fails on every landing     at their commits, and runs rel1 and rel11    CI of the landing that
               until the fold lands.                          stand as their evidence.                     carries the fold
===== ======== ============================================== ============================================ ==============================

Release 1.3 review
------------------

Release 1.3 (spare cells in the base layers, :doc:`spec`, Spare cells) was
read against release 1.2's flow and checks before the work began. The covering
runs are named in runs/spares.rst and runs/release_1.3.rst.

===== ======== ============================================== ============================================ ==============================
ID    Severity Failing case                                   Fix                                          Covered by
===== ======== ============================================== ============================================ ==============================
U1    high     The spare flops are on the tree database that  The chain check reads ``SPARE_PATTERN`` from ``make chain-check`` in CI on
               the chain check reads. It counts every plain   the flow settings and counts ``spare_``      the tree database with the
               flop outside the reset synchronizer as a       flops apart, leaving them to the spare       spares in, and its case
               missed scan swap, so it fails on the 178       check.                                       ``chain-check-case``, which
               ``DFFHQNx1`` spares and CI stops there.                                                     still fails
U2    high     The cell count classifies every created cell   The count has a spare kind, created at       ``make cell-count`` on the
               by name and stage, and no kind matches         global placement, with its own row, and the  release run, with a spare row
               ``spare_``, so it stops on 1,691 unknown       flow's own report of the spares is checked   equal to the plan
               cells.                                         against it.
U3    high     Legalized before joining a region, about 50    A spare whose grid point lies in a lane or   The spare check's centre and
               modules would be pushed out of the lane        output region joins that region's group at   reach rules on the routed DEF
               regions that cover most of the north band, and once. The modules are then put on legal
               the distance rule fails.                       sites and set FIXED.
U4    medium   At a 25 um pitch the worst cell lies 24.7 um   Four rows in the band at 18.83 um and 20     The spare check's centre and
               from a module, and PLACED spares move in every columns at 24.21 um (worst point about 21.5  reach rules, and its case with
               later placement and repair, which a count by   um). Spares are FIXED, and the check         module a3 removed
               master cannot show.                            compares routed places and centres with the
                                                              plan.
U5    medium   Spares left free from placement to the routed  Every spare is don't-touch from creation.    The spare check's count by
               ECO can be resized or removed by the repairs,  The flops alone are released just before     master and its held rule
               which shows only in the final count.           the tree is built and marked again right     (master, place and
                                                              after it.                                    orientation) on the routed
                                                                                                           DEF
===== ======== ============================================== ============================================ ==============================

ECO 2 review
------------

ECO 2 (a count clear on COMMIT bit 2 and ID version 2, made with release
1.3's spare cells and metal alone, :doc:`spec`, ECC counts, in the patched
copy) was read against release 1.3's RTL, constraints, spare script and the
sign-off's notes on ECOs before the work began. The covering runs are named
in runs/eco2.rst and runs/release_1.4.rst.

===== ======== ============================================== ============================================ ==============================
ID    Severity Failing case                                   Fix                                          Covered by
===== ======== ============================================== ============================================ ==============================
V1    high     The held copy's crossing is matched by the     The patched constraints add the spare flop   ECO sign-off ``slack``,
               pattern ``*u_config*held*``, which the spare   of the held bit (``spare_a3_dff1``, as the   ``constrained`` and
               flop keeps out of. The held bit into the       ECO file names it) to the held copy, and     ``crossings`` in both modes;
               counts is then timed as a plain ``hclk`` to    the ECO's modes read the patched             the held bit's path to
               ``clk`` path that misses setup by about half   constraints. The flow's own constraints of   ``ecc_corr[8]`` is listed in
               a nanosecond, and a hold check appears.        the ECO stage take the same exception.       runs/eco2.rst
V2    high     Routing a changed net again destroys its       Every other net is held as special wiring    ECO sign-off ``frozen`` with
               wiring, which may reach M6 and M7, and the     in a scratch session from the DEF. A         ``base_layers`` and
               router moves neighbours and clock trunks,      changed net keeps its wire, with only the    ``layers`` V5 and above; the
               which would eat the skew and power margins.    stubs of moved pins cut, and gains           own clock and power checks on
                                                              branches on M2 to M5 that are spliced back.  the ECO layout
V3    high     A ``clk`` flop for the clear loaded from the   No flop on the core side: the counts clear   ``count_clear`` and
               registered take clears one edge late, and one  on the acknowledge edge from the registered  ``count_saturate`` on the
               loaded from the take itself loads the          take and the held bit, as the core's clear   patched RTL, the late-clear
               ``in_valid`` and ``in_sym`` paths.             request is set.                              hand mutant, ``make
                                                                                                           eco-equiv`` and sign-off
                                                                                                           ``equiv`` and ``rtl``
V4    medium   A ``clk`` spare flop may sit behind another    With no ``clk`` flop the case is gone. The   Sign-off ``equiv``, ``rtl``
               unit's clock gate, and a plain flop keeps its  two ``hclk`` spare flops take a leaf of the  and ``crossings`` on the ECO
               functional input in ``scan_shift``, so the     branch that clocks the held copy, chosen by  layout in both modes; the
               crossing check would see an unqualified        arrival (``clknet_leaf_32_hclk``, the held   own clock check at SS and FF
               crossing.                                      clear bit's own leaf).
===== ======== ============================================== ============================================ ==============================

Release 2.0 review
------------------

Release 2.0 (ECO 2 in the RTL and write clock gates in the register file,
:doc:`spec`, Release 2.0) was read against release 1.4's RTL, bench,
constraints, sign-off configuration and scan plan before the work began. Run
rel20, the release run of release 2.0 (runs/release_2.0.rst), closes all
three; the trial runs are in runs/write_gates.rst.

===== ======== ============================================== ============================================ ==============================
ID    Severity Failing case                                   Fix                                          Covered by
===== ======== ============================================== ============================================ ==============================
W1    medium   After the fold ``u_config.held_count_clear``   The held bit joins the qualified crossing    Run rel20: sign-off
               is a plain ``hclk`` flop that drives the       of ``signoff/rfi_canceller.toml``; chain 15  ``crossings``, the chain check
               ``clk`` counters, and the qualified crossing   is stated as 767 flops in :doc:`spec` and    and the scan shift check
               lists only the other held bits, so the         :doc:`integration`.                          (chain 15 of 767)
               crossing check fails at release while the
               lock, design and bench groups stay green.
               Its two new ``hclk`` flops become scan flops,
               so chain 15 grows from 765 to 767.
W2    low      The idle probe samples on the cell's own       The probe samples every gate's enable on     Run rel20: the bench's
               clock pin, which for a write gate is the       the root ``clk``. The workload counts each   ``workload`` run with the probe
               slice's gated clock, stopped through the       write gate's openings against the kept       (the sign-off's extra bench),
               idle stretch, so a write gate left open there  beats and windowed tones that the bench      the sign-off's ``mutants``,
               is never seen. Survivors 102 and 104 of        drives, two of each at LANES = 2. The unit   the unit bench
               release 1.4 rewrite the slot being filled      bench of one slice compares every gate's     ``rfi_regfile_write_tb`` and
               before any read, and with write gates they     opening and every stored row edge by edge,   ``make unit-mutants``
               cost power only.                               discarded beats included.
W3    medium   With ``test_mode`` on the write gates, every   The write gates' test enable is ``scan_en``  Run rel20: the scan shift
               gate passes every capture edge, so a write     (open in shift, following the enable in      check through every chain and
               enable stuck at 1 passes every pattern, and    capture). Both modes hold ``scan_en``        its capture case; the capture
               in the field its 48 flops reload on every      constant, so their timing is unchanged.      case's variant with one write
               open edge and corrupt two lines of the slot.                                                gate on ``test_mode`` fails it
===== ======== ============================================== ============================================ ==============================
