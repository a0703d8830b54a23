Release 2.0
===========

Release 2.0 of ``rfi_canceller`` is commit df6bf6b, implemented again from the
RTL. ECO 2's count clear is in the RTL (COMMIT bit 2, ID version 2), and the
register file's 7,168 storage flops are clocked through 80 write clock gates,
one for each slot and beat index and one for each slot's coefficients, so a
storage flop sees only the edges that write it and needs no hold multiplexer
(doc/spec.rst, Release 2.0). Ports, pin positions, outline, macro placement
and the spare grid are release 1.4's. Run rel20 built and signed it off from
a clean clone.

What changed from release 1.4
-----------------------------

- RTL: the count clear folded in from ``eco/count_clear.patch``, and the write
  gates in ``rtl/rfi_regfile.sv``, 40 a slice, fed from the slice gate, with
  ``scan_en`` as their test enable. The block has 105 clock gates.
- Bench: the idle gate count of 105, the probe on the root ``clk`` and the
  write-gate opening counts (commit 95af185, now in the lock). A unit bench
  of one slice, ``tests/units/rfi_regfile_write_tb.sv``, runs as an extra bench
  of the sign-off, and ``make unit-mutants`` shows it failing on three
  register-file mutants.
- Flow: the free ``clk`` registers hang on buffers of their own before the
  tree is built (`Idle power`_), and the routed ECO repairs setup on the
  SRAMs' read nets with their wires derated (`SRAM read wires`_).
- Own checks: the scan capture case, the write-gate enable slack, power limits
  of 46.0 and 2.45 mW, power groups by write gate, and ``make check-clocks``
  over all three corners with the cause of a failure and the earliest and
  latest pins (`clk register skew`_).
- Views: ``views/`` holds release 2.0's LEF and Liberty, and release 1.3's
  views left the head. Releases 1.3 and 1.4 are rebuilt at their commits.

The trial layouts are wg1 (runs/write_gates.rst), cl1 (the free-register
buffers) and cl2 (cl1 with the SRAM read-net repair), all from wg1's
placement in the working tree. cl2's routed DEF is run rel20's.

Idle power
----------

Trial run wg1 idled at 2.503 mW against the limit of 2.45 mW. The unit gates,
the write gates and the registers behind them idled as in release 1.4, and the
rise was in the free ``clk`` tree ahead of the unit gates. ``make clock-tree``
(``flow/checks/clock_tree.tcl``) splits that tree on the routed layout at TT
into trunk cells, which drive other tree cells or gates, and leaf cells, which
drive registers, and prices both at the clock's own activity, which the
workload does not change:

========================================= ============ ============ ============
Free ``clk`` tree at TT, routed            rel13        wg1          rel20
========================================= ============ ============ ============
Trunk cells                               59           81           54
Leaf cells of the 251 free registers      19           52           36
Power of trunk and leaves                 0.776 mW     0.934 mW     0.759 mW
Mean latency of the free registers        239.9 ps     255.7 ps     248.0 ps
Mean latency of the write-gated registers none         257.8 ps     247.4 ps
========================================= ============ ============ ============

The 251 free registers (208 in the input stage, 40 configuration copies and
the 3 of the core reset) stand where they stood in rel13, 193 of them in a
block of about 50 x 56 um at the west edge and most of the rest along the
north edge, far from the root at the north centre. The write gates put a
third gate level under each slice gate, the registers behind them came 16 ps
later at TT than rel13's gated registers, and the tree had to bring the free
registers to that latency too. The builder did it cluster by cluster: in wg1
each free leaf drives 1 to 7 registers through its own chain of small
buffers, and depths 8 to 10 of the trunk, 30 cells and 0.150 mW, serve the
free registers alone (rel13: 14 cells and 0.066 mW at depths 7 to 9). The
builder was asked for ``-max_skew 30`` alone, and its leaf message (LPN-0154)
names 64 pins as the bound, so the small leaves were its way of adding delay,
not a limit.

The tree stage was run again from wg1's placement with six settings, each
judged on the tree's own estimate at TT before routing:

======================================================== ====== ====== ========== ==================
Tree settings, from wg1's placement                      Trunk  Free   Free tree  clk latency at SS
                                                                leaves (mW, est.) (tree builder)
======================================================== ====== ====== ========== ==================
``-max_skew 30`` (wg1)                                   81     52     0.969      360.9 to 368.4 ps
``-sink_clustering_size 20``                             70     52     0.882      370.5 to 381.9 ps
``-no_timing``                                           89     25     0.963      371.4 to 384.7 ps
``-useful_skew 0``                                       81     52     0.969      360.9 to 368.4 ps
``-useful_skew 0 -sink_clustering_max_diameter 40``      93     29     1.081      387.5 to 395.7 ps
free registers on one buffer per 80 um tile (kept)       54     36     0.801      345.5 to 353.4 ps
======================================================== ====== ====== ========== ==================

The builder's own options move the padding around but do not remove it. The
kept change (``flow/clock_tree.tcl`` with ``FREE_CLOCK_TILE = 80``,
``FREE_CLOCK_MIN = 16`` and ``FREE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L``) takes
the free registers off the root net before the tree is built. Each 80 um tile
that holds 16 free registers or more gets one buffer at their centre (three
buffers, for 193, 30 and 22 registers), and the few scattered ones stay on the
root net. The builder then pads the way to each buffer once and splits its
load into leaves, most of 11 to 14 registers, and the whole tree comes 15 ps
earlier at SS, because the far west registers no longer set its latency. The
unit gates stay beside their registers (``CLOCK_GATES_AT_ROOT = 0``) and the
gate count stays 105. Idle power fell from 2.503 to 2.384 mW and full load
stayed at 41.7 mW (`Results`_, and runs/idle_power.rst for the groups).

``clk`` register skew
---------------------

In wg1 the latest registers at SS were storage flops under lane 1's slot-3
sample gates (356.5 ps), two gates below the root, and the earliest were ECC
count registers under the control gate (335.6 ps): 20.9 ps against the limit
of 20. The write-gated registers as a class came last (mean 350.6 ps at SS,
against 346.8 ps for the unit-gated ones), since every other branch was
padded toward them. With the free registers on their own buffers the tree is
about 8 ps earlier at SS, and the write-gated registers sit inside the spread
(242.1 to 252.2 ps at TT, all registers 241.0 to 256.0 ps). The routed ECO's
skew trim (``flow/eco.tcl``, unchanged) then found sizes that help, where on
wg1's tree it found none. By the stage's own count, without derates, the skew
went from 21.3 ps at SS and 18.0 ps at FF to 16.2 and 15.8 ps in four rounds,
first by stepping ``clkbuf_3_1__f_clk``, the trunk buffer of 874 early
registers, down from BUFx4 to BUFx2, which delays that early branch, and then
by 19 smaller changes of the same kind::

    Routed ECO: clk registers 339.7 to 361.0 ps at the slow corner, skew 21.3 ps, 18.0 ps at the fast corner
    Routed ECO: clkbuf_3_1__f_clk clocks 874 registers at -13.7 to -1.2 ps about the mean at the slow corner, BUFx2_ASAP7_75t_L for BUFx4_ASAP7_75t_L: skew 18.0 ps, 18.0 ps at the fast corner
    Routed ECO: clk registers 345.4 to 361.5 ps at the slow corner, skew 16.2 ps, 15.8 ps at the fast corner

The own clock check of run rel20 reads 17.4 ps at SS, 15.0 ps at TT and
15.4 ps at FF. Its earliest and latest pins:

====== ======== ================================================================= =============================
Corner Latency  Pin                                                               Gates above
====== ======== ================================================================= =============================
SS     329.5 ps ``u_input.match_address[5]$_DFFE_PP_/CLK``                        input gate
SS     346.8 ps ``u_bank[0].u_logic.stage_flip[3]$_DFFE_PP_/CLK``                 bank 0's gate
FF     188.9 ps ``u_lane[1].u_slice.g_slot[5].g_row[6].coef_row[17]$_DFF_P_/CLK`` lane 1's slice gate, slot 5's
                                                                                  coefficient gate
FF     204.3 ps ``u_input.match_init[14]$_DFFE_PP_/CLK``                          input gate
====== ======== ================================================================= =============================

``make check-clocks`` now runs all three corners before it fails, names the
cause on its FAIL line and lists the ten earliest and latest ``clk`` register
pins of each corner with the gates above them, which is where the table above
comes from. On wg1's layout it fails at SS on the skew and passes TT and FF.
Its bad cases are a register with its clock pin cut (``FAIL clock latency at
TT: 1 clock pin not measured``) and the rule at a limit of 1 ps, which must
still run TT and fail at SS and FF (``FAIL clock latency at 2 of 3 corners: SS
FF``).

SRAM read wires
---------------

The first sign-off of trial cl1 failed one setup check at SS by 0.7 ps: bank
4's SRAM ``rd_out[3]`` through the ECC check into ``raw_uncorrectable``. The
flow read the same path at +49.5 ps with the same derates. The difference is
in the read net, which runs from the SRAM's pin on the channel to the check:
the sign-off timed the first XOR with its wire at 192 ps, the flow at 140 ps,
of which 104 ps is wire. The routed ECO now times the SRAMs' 752 output nets
with a late wire derate of 1.6 (``SRAM_READ_NET_DERATE``), repairs setup by
buffers and sizes on what then misses, and sets the derate back to the SDC's
1.05. In cl2 four endpoints missed (-8.8 ps), four cells were sized up, and
the sign-off's worst setup became +4.0 ps, still on bank 4's ECC status
register. The derate models the difference without explaining it, and the
margin left on these paths is small.

The write-gate unit bench
-------------------------

``tests/units/rfi_regfile_write_tb.sv`` drives six slices at their ports (both
lanes at LANES = 2, all four at LANES = 4) and, on every ``clk`` edge, compares
each write gate's openings and every stored row with its own reference. It
covers every slot and beat index, discarded beats (``beat_write`` low with a
slot and an index set), ``hold`` and coefficient writes with and without
``halve``, and fails on any empty coverage bin. It passes in about 0.05 s of
simulation after a 15 s build, and ``make unit-mutants`` runs it against
three mutants of ``rtl/rfi_regfile.sv`` and a no-op mutant:

====================== ================================================================
Mutant                 First message
====================== ================================================================
``wrong_slot``         ``slot 1 beat 0 sample gate: 0 openings, expected 1``
``late_enable``        ``slot 3 beat 1 sample gate: 0 openings, expected 1``
``discard_writes``     ``slot 5 beat 2 sample gate: 1 openings, expected 0``
no-op (must survive)   survives, so the rule is seen failing on it
====================== ================================================================

Run
---

A fresh clone of df6bf6b, with ``build/`` linked to an empty folder under
/var/cache, ran ``make signoff SIGNOFF_FLAGS=--release`` at eight threads
(run rel20), with no other job beside it. It took 69 minutes (4,159 s) and ended
without an error:

================================== ================================================ ============
Step                               Result                                           Time
================================== ================================================ ============
Flow to GDS with CI's checks,      every step passes; routed DEF 8e4de17676b663de,  about 11 min
equivalence, views                 trial cl2's; EQUIVALENT; views equal to
                                   ``views/``
Sign-off ``--release``             SIGNOFF PASS: 30 passed, record included; not    about 28 min
                                   applicable: frozen, antenna, levels, faults
Own checks                         every check passes: resets, scan shift and       about 24 min
                                   capture, clocks at SS, TT and FF, power,
                                   register file, LEF pins, SLVT share, spares
Own checks' bad cases              each of 25 cases fails on its bad input          about 3 min
Hand mutants, unit mutants         the four hand mutants and the three unit         about 4 min
                                   mutants are killed, both no-op mutants survive
================================== ================================================ ============

The release bars ran inside the run: the sign-off is ``signoff run ...
--release``, which makes every check of the plain run and the release bars on
top. The step times are read off the console. After the run,
``make cell-count RUN=rel20``, ``make regfile-record RUN=rel20``, ``make
power-groups GROUPS_RUN="run rel20, commit df6bf6b"``, ``make clock-tree`` and
``make pictures`` ran on its build and wrote runs/cell_count.rst,
runs/register_file.rst with runs/register_file_rel20.png, the release 2.0
part of runs/idle_power.rst, the free tree's figures above and
runs/routed_rel20.png. The cell count first failed on the 31 buffers of the
free registers, a kind of cell it did not know; ``checks/cell_count.py`` now
counts them as a kind of their own. Excerpts: runs/signoff_rel20.txt and
runs/own_checks_rel20.txt.

Results
-------

Every figure in the release 2.0 column is from run rel20; release 1.4's are
run rel14's.

================================ ============================ ============================ ===================================
Target                           Release 1.4 (rel14)          Release 2.0 (rel20)          Required
================================ ============================ ============================ ===================================
Locked bench, hand mutants       bench of release 1.4;        passes (16 bench items);     passes; mutants fail it
                                 mutants fail it              four mutants fail it
Unit bench                       none                         passes; three mutants fail   passes and is seen failing
Full-load standard-cell power    57.587 mW                    41.697 mW                    at most 46.0 mW
Idle standard-cell power         2.376 mW, 4.1%               2.384 mW, 5.7%               at most 2.45 mW and 15%
Idle with a commit pending       3.759 mW, 6.5%               3.732 mW, 9.0%               stated
Register-file footprint          5,118.6 um2                  4,025.7 um2                  at most 4,700 um2
Worst read slack at SS (OCV)     +49.5 ps                     +39.9 ps                     single cycle
Write-gate enable slack at SS    none                         +136.6 ps                    reported
Placed standard cells            114,505                      99,741                       5,000 fewer than 114,505
Setup, both modes, SS/TT/FF      +15.2 ps                     +4.0 ps                      met
Hold, both modes, SS/TT/FF       +9.5 ps                      +9.9 ps                      met
``clk`` register skew, SS and FF 17.5 and 17.3 ps             17.4 and 15.4 ps             at most 20 ps
Chains                           16, chain 15 of 765          16, 0 to 14 of 1,126,        chains 0 to 14 within one flop,
                                                              chain 15 of 767              chain 15 of 767
Shift and capture simulated      shift                        shift and capture pass       both
Shift-path hold buffers          115                          130                          at most 1,000
Chain gate changes               25                           105                          at most 125
``in_valid``, ``in_sym`` setup   +55.1 and +62.5 ps           +47.8 and +51.6 ps           met at their budgets
at SS
``in_valid``, ``in_sym`` hold    +29.7 and +26.3 ps           +41.1 and +48.1 ps           met at their budgets
at FF
Latency, symbol                  30 and 31, 24,576 cycles     30 and 31, 24,576 cycles     unchanged
SLVT share                       16.3%                        18.7%                        at most 25%
Static IR drop, VDD and VSS      0.73% and 0.53%              0.79% and 0.53%              at most 3%
Outline, pins, macros, spares    release 1.3's                release 1.4's, 348 pins      release 1.4's, LEF pins equal
                                                              equal, 1,691 spares
Views, sign-off                  SIGNOFF PASS, ``--release``  rebuilt; SIGNOFF PASS,       rebuilt; SIGNOFF PASS from a
                                                              ``--release``                clean checkout, ``--release``
================================ ============================ ============================ ===================================

What each figure rests on, and what was not run
-----------------------------------------------

The slack, IR drop, block power, bench, coverage and mutant figures come from
the sign-off command, the power, register-file, clock, scan, pin, SLVT and
spare figures from the own checks, the port figures from the views' port
reports (``build/rfi_canceller/views/rfi_canceller_SS_ports.txt`` and
``_FF_ports.txt``, routed column), the cell and buffer counts from ``make
cell-count``, all on run rel20's build. Release 1.4's SLVT share and IR drop
are read from run rel14's build of the ECO; its other figures are those of
runs/release_1.4.rst and runs/write_gates.rst.

- The SRAM read paths hold the least setup slack (+4.0 ps). Their timing rests
  on typical-only SRAM models, and the routed ECO's wire derate on the SRAMs'
  output nets models the difference between the flow's and the sign-off's
  wire delay there without explaining it.
- The tree settings in `Idle power`_ were judged on the tree's own estimate
  before routing; only the kept one was routed.
- The free tree's power in ``make clock-tree`` is priced at the clock's own
  activity and leaves out the unit gates; the power check and the power groups
  use the workload.
- The unit bench runs one seed in the sign-off and in ``make unit-mutants``.
  It drives no write while ``rst_n`` is low, holds the samples-only port idle,
  changes its inputs only after rising edges and ran under Verilator alone.
- The capture case is a zero-delay simulation of one pattern, and capture is
  not timed.
- DRC ran on 245 of the die's 1,225 windows, and 140,479 markers in 16 rules
  that stock blocks break too were not judged. LVS traced metal and vias to
  the cells' pins without extracting devices.
- The sign-off's ``rtl`` check left 64 of 54,177 compare points to 20,000
  random cycles; ``make equiv`` proved the routed netlist EQUIVALENT.
- The sign-off's mutant group passed and named four mutants that the design's
  own bench lets survive (17 and 20 of all, 102 and 108 of the control
  class). The release run prints no shares; the full sign-off of trial cl2 on
  the same sources gave 93.3% and 90.0% killed by the own bench, with line and
  branch coverage of 100.0% and 99.7%. Which of the four the extra benches
  kill was not read.
- Whether the tree builder gives the same tree on another placement was not
  tried. Runs cl2 and rel20 gave the same routed DEF from the same inputs.
