# Queenstown-RFI

`rfi_canceller` is the upstream RFI canceller of a 16-port G.fast
distribution-point vectoring processor, hardened as one flat block in ASAP7
at 1.41 GHz. On every tone inside up to eight programmable windows it
estimates the common narrowband ingress from all 16 lines, subtracts each
line's share of it, and tracks the per-line couplings by LMS. Tones outside
the windows pass through at the same latency. The block holds 16 coefficient
SRAMs (2048 x 39, SEC-DED), one scale SRAM (256 x 128), a register file of
flip-flops and LANES complex multiply lanes (LANES = 2, see
[runs/first_synthesis.rst](runs/first_synthesis.rst)).

![routed layout of run sl2, the head](runs/routed_sl2.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes for the
parent are in [doc/integration.rst](doc/integration.rst), and the review
findings with the runs that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Release 2.0 and the head

Release 2.0 is commit df6bf6b. It implements the block again from the RTL,
with ECO 2's count clear in the RTL and the register file's storage clocked
through 80 write clock gates, so that a storage flop is clocked only on the
edges that write it and loses its hold multiplexer
([doc/spec.rst](doc/spec.rst), Release 2.0). Function, ID, ports, pin
positions, outline, macro placement and the spare grid are release 1.4's.
Run rel20, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit
df6bf6b, ended in SIGNOFF PASS with every own check passing
([runs/release_2.0.rst](runs/release_2.0.rst),
[runs/signoff_rel20.txt](runs/signoff_rel20.txt),
[runs/own_checks_rel20.txt](runs/own_checks_rel20.txt)).

The head keeps release 2.0's RTL, constraints, outline, pins, macros and spare
grid, and sizes each SRAM's leaf buffer so that its clock edge keeps within
the SDC's 60 ps limit on clock pins at every corner. Release 2.0's layout had
eight pins over that limit at SS, 84.3 ps at worst, which the sign-off
command's electrical group did not report
([runs/sram_leaves.rst](runs/sram_leaves.rst)). Run sl2 is `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of commit 79bc9ab with `build/`
linked to an empty folder. Its sign-off failed two groups: rebuilt, since the
committed views were still release 2.0's, and record, since setup slack had
moved by 14.7 ps. Commit d250e31 holds run sl2's views, and commit c102bef
the slack figures that `signoff run --only slack --record` wrote on sl2's
build. Run sl3, the sign-off command with the release bars on sl2's build at
commit c102bef, ended in SIGNOFF PASS, 30 groups passed
([runs/signoff_sl3.txt](runs/signoff_sl3.txt)). The own checks, their bad
cases, the hand mutants and the unit mutants then passed on the same build
([runs/own_checks_sl2.txt](runs/own_checks_sl2.txt)). Every figure in the head
column is from runs sl2 and sl3 (commits 79bc9ab and c102bef, routed DEF
7e5d1ad6...), and every figure in the release 2.0 column from run rel20
(commit df6bf6b), apart from the clock-pin slew, which its row names.

| Target | Required | Release 2.0 (rel20) | Head (sl2, sl3) | Source | State |
|---|---|---|---|---|---|
| Function | the locked bench passes; ECO 2's hand mutants fail it; the unit bench passes and is seen failing | locked bench passes (16 bench items); the four hand mutants fail it and a no-op survives; unit bench passes, its three mutants fail it and a no-op survives | the same; coverage and mutant groups pass: 100.0% lines, 99.7% branches, 93.3% of mutants killed by the own bench | sign-off bench, coverage and mutants; `make hand-mutants`; `make unit-mutants` | met |
| Full-load standard-cell power | at most 46.0 mW | 41.697 mW | 41.469 mW | own power check, TT, workload | met |
| Idle standard-cell power | at most 2.45 mW and 15%, also stated with a commit pending | 2.384 mW, 5.7%; 3.732 mW, 9.0% pending | 2.291 mW, 5.5%; 3.638 mW, 8.8% pending | own power check | met |
| Register file | at most 4,700 um2; single-cycle read, worst slack at SS | 4,025.7 um2; read +39.9 ps | 4,028.4 um2; read +34.9 ps | `make check-regfile` | met |
| Placed standard cells | at least 5,000 fewer than 114,505, spares included | 99,741 (1,691 spares), 14,764 fewer | 99,917 (1,691 spares), 14,588 fewer | `make cell-count` ([runs/cell_count.rst](runs/cell_count.rst), [runs/cell_count_sl2.rst](runs/cell_count_sl2.rst)) | met |
| Setup and hold, both modes, SS/TT/FF | met with the locked limits; worst write-gate enable slack reported | setup +4.0 ps, hold +9.9 ps; write-gate enables +136.6 ps at SS | setup +18.7 ps, hold +9.9 ps; write-gate enables +130.8 ps at SS | sign-off slack; `make check-regfile` | met |
| Clock-pin slew, both modes, SS/TT/FF | at most 60 ps (the SDC) | 84.3 ps at SS, 8 pins over (read on rel20's routed DEF as rebuilt at commit 2c8c090, [runs/sram_leaves.rst](runs/sram_leaves.rst)) | 51.2 ps at SS, no pin over | `make slack` | met |
| `clk` register skew, SS and FF | at most 20 ps | 17.4 and 15.4 ps | 17.2 and 17.2 ps | `make check-clocks` | met |
| Scan | 16 chains, 0 to 14 within one flop, chain 15 of 767; shift and capture simulated; at most 1,000 shift-path hold buffers; at most 125 gate changes | chains 0 to 14 of 1,126, chain 15 of 767; shift and capture pass; 130 buffers; 105 changes | the same: chains 0 to 14 of 1,126, chain 15 of 767; shift and capture pass; 130 buffers; 105 changes | `make chain-check`, `make check-scan`, `make cell-count` | met |
| `in_valid`, `in_sym` | met at their budgets | setup +47.8 and +51.6 ps at SS, hold +41.1 and +48.1 ps at FF | setup +32.3 and +40.5 ps at SS, hold +47.1 and +47.1 ps at FF | `make views` port reports, routed column | met |
| Latency, symbol | 30 and 31 cycles, 24,576 cycles | 30, 31, 24,576 | 30, 31, 24,576 | sign-off bench and goals | met |
| SLVT share, static IR drop | at most 25%; at most 3% on each rail | 18.7%; 0.79% on VDD, 0.53% on VSS | 14.4%; 0.78% on VDD, 0.52% on VSS | `make check-slvt`; sign-off ir | met |
| Outline, pins, macros, spares | release 1.4's; LEF pins equal | outline and 348 pins equal to release 1.4's; macros pass; 1,691 spares as planned | the same | `make check-pins`, `make check-spares`, sign-off macros | met |
| Views, sign-off | rebuilt; `make signoff` SIGNOFF PASS from a clean checkout with `--release` | views rebuilt; SIGNOFF PASS with the release bars, 30 groups passed | views rebuilt and committed (d250e31); run sl2's sign-off failed rebuilt and record, run sl3's at c102bef SIGNOFF PASS with the release bars, 30 groups passed; run sl4, `make signoff` with `--release` from a clean clone of 8e8c778, SIGNOFF PASS in one pass | sign-off ([runs/signoff_rel20.txt](runs/signoff_rel20.txt), [runs/signoff_sl3.txt](runs/signoff_sl3.txt)); run sl4 ([runs/sram_leaves.rst](runs/sram_leaves.rst)) | met |

Closed: every row, met, at the head, so there is no `signoff/pending`, no
`tb/pending` and no `signoff/known_issues`. Open: nothing against a target.
Run sl4, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit
8e8c778 in one pass (70 minutes), rebuilt run sl2's routed DEF bit for bit and
ended in SIGNOFF PASS (30 groups) with every own check, bad case and mutant
passing, and the same setup, hold, power, register-file and skew figures. The worst setup paths at SS are now in lane 0's datapath (+18.7 to
+22.1 ps, the sign-off's five worst `clk` paths), and the SRAM read paths lie
above them.

## Releases 1.0 to 1.4

| Release | Commit | Run | Contents | Record |
|---|---|---|---|---|
| 1.0 | eac73a7 | rel1 | the block with 24 unit gates and location-stitched scan chains | [runs/release_1.0.rst](runs/release_1.0.rst) |
| 1.1 | 6084ce2 | rel11 | release 1.0 with ECO 1 as a patch and a scripted stage | [runs/release_1.1.rst](runs/release_1.1.rst), [runs/eco1.rst](runs/eco1.rst) |
| 1.2 | a38e115 | rel12 | ECO 1 in the RTL, chains stitched in clock-tree order | [runs/release_1.2.rst](runs/release_1.2.rst), [runs/scan_order.rst](runs/scan_order.rst) |
| 1.3 | 37a1708 | rel13 | 1,691 spare cells in the base layers | [runs/release_1.3.rst](runs/release_1.3.rst), [runs/spares.rst](runs/spares.rst) |
| 1.4 | ce1964a | rel14 | release 1.3 with ECO 2 (COMMIT bit 2, ID version 2) as a metal-only change on 22 spares | [runs/release_1.4.rst](runs/release_1.4.rst), [runs/eco2.rst](runs/eco2.rst) |

Each ended in SIGNOFF PASS with the release bars. Each is rebuilt at its own
commit: clone the repository, check out the commit, link `build/` to an empty
folder and run `make signoff`. At ce1964a that builds release 1.3 and then ECO
2 on it, since ECO 2's patch, stage, configuration and views have left the
head. The lock now holds release 2.0's bench (105 gates in the idle count),
so the lock group of a sign-off at an earlier commit finds that commit's
bench changed, and the runs above stand as those releases' evidence.

## Hand-off

`make views` builds from the routed layout, into `build/rfi_canceller/views`,
the GDS, an abstract LEF, Liberty models at SS, TT and FF, the routed netlist
with and without supply pins, the SPEF of each corner and the SDC of each
mode with resolved values. Release 2.0's LEF and Liberty models are committed
under `views/`, and every full sign-off holds them equal to a rebuild.
Releases 1.3 and 1.4 keep theirs at their own commits. Paths through the
SRAMs are estimates, because their Liberty views are typical only.
[doc/integration.rst](doc/integration.rst) gives the pins, the supply, the
clocks, the resets, the port budgets, scan (chain 15 of 767 flops, the write
gates' test enable on `scan_en`) and what was not checked.

## What comes next

Release 2.0 keeps release 1.4's spare grid, 1,691 spare cells, for
metal-only changes. The input stage's port samples and admitted tone (208
registers) still run on the free clock (doc/spec.rst, Clocking). The SRAM read
paths rest on typical-only SRAM models and a wire derate in the routed ECO;
the cause of the difference between the flow's and the sign-off's wire delay
on those nets was not found. The sign-off command's electrical group does not
report the SDC's clock-pin slew limit at SS, which CI's slack gate reads.
The order of the 106 gate groups in the scan chains is a nearest-neighbour
tour, and the chains are not matched to the nearest scan port pair. No parent
has used the views yet.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the sources (lock, design, bench, coverage,
mutants), the flow at full size to GDS (the setup repairs at placement, the
scan reorder after the tree and the routed ECO included), the early sign-off
on the placed layout, the floorplan and constraint checks, the slack gate
(`make slack`: worst setup and hold slack of the routed, extracted layout in
both modes at SS, TT and FF, and its pins over the SDC's and the libraries'
slew and capacitance limits there), the scan chain check on the tree database, the
bad cases of these checks, and the equivalence proof of the routed netlist. CI
fails on an unconstrained endpoint, a constraint that matches nothing, a
router violation or an unrouted net, on negative setup or hold slack that
signoff/pending does not list under its key with its figure, and on a pin over
a slew or capacitance limit at any corner that the known issues do not list.
The sign-off command's electrical check passed run rel20's layout, whose four
BUFx4f SRAM leaves drove 84 ps edges at SS against the SDC's 60 ps limit on
clock pins, so a miss of these limits is not a pending row: it stands in
`signoff/known_issues`, a row each, keyed
`rfi_canceller:electrical:slew/MODE/CORNER` (or `capacitance`) with the
worst figure, and the gate fails on a row under which no pin is over. There is
no such file now: in run sl2 no pin is over. Other targets: `make synth`, `make place`, `make cts`,
`make early`, `make floorplan-check`, `make chain-check`, `make views` (the
hand-off views of the routed layout), `make check-own` (the project's own
checks of the targets that sign-off does not measure), `make check-cases-own`
(each own check on its bad input), `make check-spares` and
`make check-spares-cases`, `make check-slvt`, `make cell-count`,
`make regfile-record`, `make power-groups` and `make spare-table` (the
generated parts of runs/cell_count.rst, runs/register_file.rst,
runs/idle_power.rst and runs/spare_table.rst), `make pictures`,
`make spare-picture`, `make clock-tree` (the `clk` tree by part, with the
free tree's power), `make hand-mutants` (the count clear's four hand
mutants against the bench, and a no-op mutant that must survive),
`make unit-mutants` (three register-file mutants against the write-gate unit
bench, and a no-op mutant that must survive), and `make signoff` (from a
clean checkout, with the views, the own checks, their bad cases and both sets
of mutants; `SIGNOFF_FLAGS=--release` adds the release bars). Release 1.4 and earlier releases are rebuilt at their own commits. A fresh
clone of commit 8e8c778 passed `.ci/run` with an empty HOME in 824 seconds
(run ci-8e8c778 in runs/index.rst). Its routed DEF was run sl2's, bit for
bit, and its slack gate read setup +10.9 ps at SS, hold +9.9 ps at FF and no
pin over a slew or capacitance limit, the worst clock-pin edge 51.2 ps at SS.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
and Tcl, and the team's synthesis, layout, simulation and equivalence tools,
which [tools/README.rst](tools/README.rst) names with their versions and the
steps they run. `build/` holds every result and can be rebuilt from the
committed files.
