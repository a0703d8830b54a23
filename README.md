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

![routed layout](runs/routed_rel1.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes for the
parent are in [doc/integration.rst](doc/integration.rst), and the review
findings with the runs that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Release 1.1

Release 1.1 is release 1.0 plus ECO 1, a clock gate for the input stage
([runs/eco1.rst](runs/eco1.rst)). The RTL change is the patch
`eco/input_gate.patch`, which make applies to a copy of the sources, and the
layout change is a scripted stage on release 1.0's routed database
(`flow/eco1.tcl`), so `make final` still builds release 1.0 as it was.
434 of the input stage's registers move behind the new gate `u_gate_input`;
nothing changes at the ports. `signoff/rfi_canceller_eco1.toml` signs it off
with the block's limits, a `[frozen]` table that starts from release 1.0's
routed DEF, and the ECO's own goals.

Run rel11 is `make signoff` on a clean checkout of commit 6084ce2, with
`build/` linked to an empty folder. It rebuilt release 1.0's routed DEF bit
for bit (SHA-256 be45183f...) and signed it off again (SIGNOFF PASS, own
checks passing), and then built ECO 1 (routed DEF b594b2f9..., the same as
run eco1-d's) and signed it off: SIGNOFF PASS, 31 groups passed, record
included. The disk filled in the run's last step, the ECO's idle power check,
which was then run again on the same build; the ECO's `--release` run on that
build is in [runs/release_1.1.rst](runs/release_1.1.rst). The figures below
are from run rel11 and its run eco1-d layout, unless they say otherwise. The
hand-off views of release 1.1 are in `views/eco1/`.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Idle standard-cell power | at most 5.0% of full load | 4.5% (2.59 of 57.65 mW) | run rel11, commit 6084ce2, own check (run again on the same build) | met |
| Idle with a commit pending | measured and stated | 7.0% (4.04 mW) | run rel11, commit 6084ce2, own check | reported |
| Full-load standard-cell power | at most 57.8 mW (own check), 57.27 mW (sign-off, its rel1 56.70 plus 1%) | 57.65 mW; 57.16 mW | run rel11, commit 6084ce2, own check; sign-off goals | met |
| Setup and hold, both modes, SS, TT, FF | met | setup +17.2 ps (SS), hold +9.5 ps (FF) | run rel11, commit 6084ce2, ECO sign-off, slack | met |
| Latency, symbol | 30 and 31 cycles, 24,576 cycles | 30 and 31, 24,576 | run rel11, commit 6084ce2, ECO sign-off, bench and goals | met |
| Equivalence with the patched RTL; frozen | proved; passes | equivalent (exit 0); ports, pins, pin order, outline and placement kept, 18 leaf buffers removed under `except` | run rel11, commit 6084ce2, ECO sign-off, `make eco-equiv` | met |
| Gate fan-out | exactly the 434 listed registers | 434, and every other register on its release 1.0 clock net | run rel11, commit 6084ce2, `make eco-fanout` | met |
| Own checks on the ECO's database | pass | resets, scan flush of 16 chains (17,655 flops), idle power, register file (+33.7 ps), clock latency with the gated branch (SS 323.8 to 333.4 ps), all pass | run rel11, commit 6084ce2, own checks (power and register file run again on the same build) | met |
| Mutants | 26 of 30 and 14 of 20 by the design's own bench | 28 of 30, 17 of 20 (30 and 18 with the extra benches) | run rel11, commit 6084ce2, ECO sign-off, runs/mutants.rst | met |
| DRC, LVS, IR drop | clean; at most 3% | clean; 0.82% on VDD | run rel11, commit 6084ce2, ECO sign-off | met |
| Release run | SIGNOFF PASS with nothing open | SIGNOFF PASS, 31 passed | run rel11, commit 6084ce2, `--release` on the ECO | met |

Every row is closed: met, or reported where only a figure is asked for.
Nothing is open, and there is no `signoff/pending` or `tb/pending`, because
no check misses. The weaknesses found along the way (two redundant enable
terms, three early registers, the lower `in_valid` setup slack) are listed in
[runs/eco1.rst](runs/eco1.rst).

## Release 1.0

Release 1.0 is commit eac73a7. Run rel1 is `make signoff` on a clean
checkout of that commit, with `build/` linked to an empty folder: the flow to
GDS, the hand-off views, the full sign-off and the project's own checks. The
sign-off ends in SIGNOFF PASS for `rfi_canceller` with 30 groups passed and
four not applicable (every check, both modes, SS, TT and FF, the outline goal
and the rebuilt views included), and every own check passes. The release run
(`signoff run signoff/rfi_canceller.toml --release`) on the same build also
ends in SIGNOFF PASS, with the mutants counted by the design's own bench alone
(28 of 30 and 18 of 20), and is recorded in
[runs/release_1.0.rst](runs/release_1.0.rst). The commit is tagged v1.0. The RTL is frozen at
commit aadf848 and the outline at 488.268 x 245.970 um. Nothing is pending
(`signoff/pending` is gone). Every figure below is from run rel1, commit
eac73a7, unless it says otherwise. Later commits add records, documents,
the `power-groups` target and ECO 1, and shorten the opening comment of
`flow/eco.tcl`. None of them changes what release 1.0's flow builds: run rel11
rebuilt its routed DEF bit for bit at commit 6084ce2.

In the table, met and frozen are closed, reported marks a figure that the
specification asks for without a limit, and open would mark a miss (there is
none).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, SS with 5% OCV | 709 ps, setup slack >= 0 | +26.6 ps (+18.4 ps in the flow report) | run rel1, commit eac73a7, sign-off timing | met |
| Placed setup, SS, scan flops and clock gates, 5% OCV | >= -35 ps | +4.33 ps, TNS 0 | run rel1, commit eac73a7, flow report (3_detailed_place.rpt) | met |
| Hold, SS to FF | >= 0 | +9.3 ps after the routed ECO | run rel1, commit eac73a7, sign-off timing | met |
| Clock-pin slew, TT | <= 60 ps | 34.1 ps at worst | run rel1, commit eac73a7, sign-off clocks | met |
| Clock skew and insertion delay | no limit given | SS: 41.6 ps skew, 335 ps mean insertion on `clk` | run rel1, commit eac73a7, own check (runs/own_checks_rel1.txt) | reported |
| Latency | <= 32 cycles | 30 cycles (31 for a tone accepted right after out_ready was low) | run rel1, commit eac73a7, sign-off bench | met |
| Symbol, 4,096 tones, 2,048 windowed | <= 29,375 cycles | 24,576 cycles | run rel1, commit eac73a7, sign-off bench, workload | met |
| Bench, coverage, mutants | 12 runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 pass and the extra bench; 99.9% and 99.1%; 30 of 30 and 18 of 20 (28 and 18 by the design's own bench) | run rel1, commit eac73a7, sign-off, runs/mutants.rst | met |
| Equivalence, routed netlist | proved | equivalent (exit 0) | run rel1, commit eac73a7, `make equiv` and sign-off | met |
| DRC, LVS | clean | 0 DRC violations, LVS passes | run rel1, commit eac73a7, sign-off | met |
| Static IR drop | <= 3% per rail | 0.78% (5.4 mV) on VDD, 0.57% on VSS | run rel1, commit eac73a7, sign-off | met |
| Power, workload at TT | reported | 180.7 mW, 124.0 mW of it the SRAMs' Liberty figures (estimate) | run rel1, commit eac73a7, sign-off | reported |
| Idle power | <= 15% of full load | 6.3% (3.61 of 57.20 mW of standard cells) | run rel1, commit eac73a7, own check, runs/idle_power.rst | met |
| Outline | 2:1 at 62%, die <= 120,100 um2 | 488.268 x 245.970 um die (120,099 um2), 61.1% routed | run rel1, commit eac73a7, sign-off goals, flow report | closed (frozen) |
| Placed cells | 114,400 +- 7,000 (planned about 85,000 early) | 116,675 standard cells, taps included | run rel1, commit eac73a7, layout database, runs/cell_count.rst | met |
| SLVT share | <= 25% of cells | 13.6% routed (13.1% placed) | run rel1, commit eac73a7, own script | met |
| Register file | area and read slack reported | 5,110 um2; read slack +34.9 ps after extraction at SS | run rel1, commit eac73a7, own check, runs/register_file.rst | reported |
| Scan | 16 chains shift | 16 chains, 17,655 flops, none broken | run rel1, commit eac73a7, own check | met |
| Hand-off views | LEF and Liberty at SS, TT and FF, rebuilt equal | equal (sign-off rebuilt) | run rel1, commit eac73a7, `make views`, runs/views.rst | met |

The early plan of about 85,000 placed cells assumed 6,000-cell lanes; the
specification now plans the size from the design itself
([runs/cell_count.rst](runs/cell_count.rst)). The repairs' cell list was
made one for every layout step in run fx20, which took the placed slack from
-25.45 ps to +4.33 ps ([runs/cell_list.rst](runs/cell_list.rst)).

## Hand-off

`make views` builds from the routed layout, into `build/rfi_canceller/views`,
the GDS, an abstract LEF, Liberty models at SS, TT and FF, the routed netlist
with and without supply pins, the SPEF of each corner and the SDC of each
mode with resolved values. The LEF and the three Liberty files are committed
under `views/`, and every full sign-off holds them equal to a rebuild. Paths
through the SRAMs are estimates, because their Liberty views are typical
only. [doc/integration.rst](doc/integration.rst) gives the pins, the supply,
the clocks, the resets, the port budgets, scan and what was not checked.

## What comes next

The shift-path hold buffers (about 2.9% of the cells) would fall to about
760, by an estimate from the links' skew, with chains stitched by clock gate
after the tree, an area recovery that
was not tried. In release 1.1 the input stage's port samples and admitted tone
(208 registers) still run on the free clock (doc/spec.rst, ECO 1). No parent
has used the views yet, and the SRAMs are the kit's example macros with
typical-only models.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the sources (lock, design, bench, coverage,
mutants), the flow at full size to GDS (the setup repairs at placement and
the routed hold ECO included), the early sign-off on the placed layout, the floorplan, scan and constraint checks, and the equivalence proof
of the routed netlist. Other targets: `make synth`, `make place`,
`make early`, `make floorplan-check`, `make views` (the hand-off views of the
routed layout), `make check-own` (the project's own checks of the targets
that sign-off does not measure), `make cell-count`, `make regfile-record` and
`make power-groups` (the generated parts of runs/cell_count.rst,
runs/register_file.rst and runs/idle_power.rst), `make pictures`, and
`make signoff` (the flow, the views, the full sign-off and the own checks,
from a clean checkout, for release 1.0 and then for ECO 1). The ECO's own
targets are `make eco` (the patched copy, its synthesis, the ECO stage, the
final report and GDS, and the equivalence proof), `make eco-fanout`,
`make eco-picture`, and every check above with
`BUILD=build/rfi_canceller-eco1 DESIGN_JSON=eco/design.json`. `make ci` runs
the ECO's bench, stage, equivalence proof and fan-out check after the flow.
Release 1.0 alone is rebuilt by `make final` at any later commit, or by
`make signoff` at commit eac73a7. Run rel1 is `make signoff` on a fresh clone of
commit eac73a7 with `build/` linked to an empty folder, and its routed DEF
was the same, bit for bit, as that of run fx20. A fresh clone of commit 6537be7 passed
`.ci/run` in about 13 minutes, with the same routed DEF again.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
and Tcl, and the team's synthesis, layout, simulation and equivalence tools,
which [tools/README.rst](tools/README.rst) names with their versions and the
steps they run. `build/` holds every result and can be rebuilt from the
committed files.
