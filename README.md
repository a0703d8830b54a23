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

![routed layout](runs/routed_rel13.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes for the
parent are in [doc/integration.rst](doc/integration.rst), and the review
findings with the runs that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Release 1.3

Release 1.3 adds spare cells to the base layers, so that a late functional fix
can be made as a metal-only change. 89 modules of 19 LVT cells stand on a grid
that the placement computes from the core, the macros and the rows: 80 in the
band above the bank row, 5 in the column over the scale SRAM and 4 among the
AHB and configuration cells ([runs/spares.rst](runs/spares.rst),
[doc/spec.rst](doc/spec.rst), Spare cells). Their inputs are tied low in
their module, their outputs are open, and they are FIXED and don't-touch. The
RTL, function, ports, pin positions, outline, macro placement and the scan and
clock plans are those of release 1.2; the parent gets a new netlist and new
Liberty models with the same pins ([doc/integration.rst](doc/integration.rst)).
Two flow changes came out of the trial layouts: the routed ECO keeps the
inputs' hold into gated registers above their other hold, because the timing
model reads gated registers late, and its skew trim reads both corners.

Run rel13 is `make signoff` on a clean checkout of commit 37a1708, with
`build/` linked to an empty folder, followed by
`signoff run signoff/rfi_canceller.toml --release` on the same build
([runs/release_1.3.rst](runs/release_1.3.rst)). The sign-off ends in SIGNOFF
PASS with 30 groups passed (record included) and frozen, antenna, levels and
faults not applicable, every own check passes and fails on its bad input, and
the release run also ends in SIGNOFF PASS. The routed DEF is that of the last
trial layout, bit for bit. Every figure below
is from run rel13, commit 37a1708.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Spare modules | the planned grid, about 90 modules of 19 cells, each within 3 um of its grid point, every logic cell within 25 um of a module, four among the AHB and configuration cells | 89 modules (80 band, 5 column, 4 AHB and configuration); worst centre 0.53 um off its grid point (b216); farthest of 108,843 logic cells 21.52 um from a module | run rel13, commit 37a1708, `make check-spares`, [runs/spare_table.rst](runs/spare_table.rst) | met |
| Spare integrity | count by master equal to the plan, none resized, moved or removed; inputs tied in their module; outputs free; none on a chain or clock net | 1,691 cells by master as planned, all FIXED at their planned place and orientation; every input on its module's tie net; no output on a net; no spare on a clock or scan net | run rel13, commit 37a1708, `make check-spares` | met |
| Placed standard cells, taps included | release 1.2's 112,616 plus the spares, within 1,000, spares in a row of their own | 114,505 (112,616 + 1,691 + 198); spare row 1,691 | run rel13, commit 37a1708, `make cell-count`, [runs/cell_count.rst](runs/cell_count.rst) | met |
| Setup and hold, both modes, SS, TT, FF | met with the locked limits | setup +15.2 ps, hold +9.5 ps | run rel13, commit 37a1708, sign-off slack and corners | met |
| `clk` register skew, SS and FF | at most 20 ps | 17.5 and 17.3 ps (16.2 ps at TT) | run rel13, commit 37a1708, own clock check | met |
| Full-load standard-cell power | at most 57.65 mW | 57.584 mW (own check); 57.08 mW (sign-off goal) | run rel13, commit 37a1708, own power check; sign-off goals | met |
| Idle standard-cell power | at most 5.0% of full load (the specification's limit is 15%); with a commit pending, stated | 4.1% (2.374 mW); 6.5% (3.757 mW) with a commit pending | run rel13, commit 37a1708, own power check, [runs/idle_power.rst](runs/idle_power.rst) | met |
| Scan | 16 chains, chains 0 to 14 within one flop, all shift; at most 1,000 shift-path hold buffers; at most 50 gate changes | 15 of 1,126 `clk` flops and one of 765 `hclk` flops, all 16 shift; 115 shift-path hold buffers; 25 gate changes | run rel13, commit 37a1708, own scan check, `make chain-check`, `make cell-count` | met |
| `in_valid` and `in_sym` at their budgets | met and reported | setup +54.9 and +62.3 ps at SS; hold +28.9 and +25.5 ps at FF | run rel13, commit 37a1708, routed timing in `make views` | met |
| Latency, symbol | 30 and 31 cycles, 24,576 cycles (the specification's bounds: 32 cycles, 29,375 cycles) | 30 and 31, 24,576 | run rel13, commit 37a1708, sign-off bench and goals | met |
| SLVT share | at most 25% of the routed cells | 16.3% (17,967 of 110,340 routed logic cells; 11.1% placed) | run rel13, commit 37a1708, `make check-slvt` | met |
| Static IR drop | at most 3% on each rail | 0.73% on VDD, 0.53% on VSS | run rel13, commit 37a1708, sign-off ir | met |
| Utilization | outline sized at 62% at RTL freeze | 60.7% placed, 61.1% routed (cells, taps and macros over the core) | run rel13, commit 37a1708, `make floorplan-check`, flow report | reported |
| Outline, pins, macros | release 1.2's, LEF pins equal | 488.268 x 245.970 um; 348 pins equal to release 1.2's (`make check-pins`); macros pass | run rel13, commit 37a1708, own pin check; sign-off macros | met |
| Register file | area and read slack at SS reported | 5,118.6 um2, +49.5 ps | run rel13, commit 37a1708, own check, [runs/register_file.rst](runs/register_file.rst) | reported |
| Hand-off views | rebuilt and held by `[[rebuilt]]`; models agree with the routed timing | equal; `in_valid` and `in_sym` within 0.0 ps, every checked port within 0.5 ps, at SS, TT and FF | run rel13, commit 37a1708, sign-off rebuilt; `make views` | met |
| Equivalence, DRC, LVS | proved; clean | no difference (`make equiv` and sign-off equiv; sign-off rtl with 70 of 54,171 points on random runs, as at release 1.2); DRC clean; LVS passes | run rel13, commit 37a1708, `make equiv`; sign-off | met |
| Mutants by the design's own bench | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20, survivors 17, 20, 102, 104 and 109 (30 and 18 with the extra benches, survivors 102 and 104, which change no output) | run rel13, commit 37a1708, release run, [runs/mutants.rst](runs/mutants.rst) | met |
| Release run | SIGNOFF PASS | SIGNOFF PASS, 30 passed | run rel13, commit 37a1708, `--release` on run rel13's build | met |

Closed: every row, met, or reported where only a figure is asked for
(utilization and the register file). Open: nothing, so there is no
`signoff/pending` or `tb/pending`. The full-load power meets its limit by
0.066 mW only. What failed on the way (a timing model 4.1 ps off at `in_valid`,
a register skew of 22.2 ps at FF) and what went unchecked are in
[runs/spares.rst](runs/spares.rst) and [runs/release_1.3.rst](runs/release_1.3.rst).

## Releases 1.0 to 1.2

Release 1.0 is commit eac73a7, the block with 24 unit gates and
location-stitched scan chains; run rel1 signed it off
([runs/release_1.0.rst](runs/release_1.0.rst)). Release 1.1 is commit 6084ce2
(release 1.0 with ECO 1 as a patch and a scripted stage); run rel11
signed off both ([runs/release_1.1.rst](runs/release_1.1.rst),
[runs/eco1.rst](runs/eco1.rst)). Release 1.2 is commit a38e115,
ECO 1 folded into the RTL and the chains stitched in clock-tree order; run
rel12 ended in SIGNOFF PASS with every own check passing, and its release run
passed ([runs/release_1.2.rst](runs/release_1.2.rst),
[runs/scan_order.rst](runs/scan_order.rst)).

Each is rebuilt at its own commit: clone the repository, check out the
commit, link `build/` to an empty folder and run `make signoff`. The lock now
holds the 25-gate bench, so a sign-off of release 1.0 or 1.1 differs from it
in the lock group on the bench's one line of the idle gate count (24 there).
Runs rel1, rel11 and rel12 stand as those releases' evidence.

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

The spare cells wait for their first metal-only change (ECO 2), which the
sign-off's `[frozen]` check will judge with the base layers kept; no spare has
yet been routed to a load. The input stage's port samples and admitted tone
(208 registers) still run on the free clock (doc/spec.rst, Clocking). The
order of the 26 gate groups in the scan chains is a nearest-neighbour tour,
and the chains are not matched to the nearest scan port pair, so the scan-in
links keep their hold buffers. No parent has used the views yet, and the SRAMs
are the kit's example macros with typical-only models.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the sources (lock, design, bench, coverage,
mutants), the flow at full size to GDS (the setup repairs at placement, the
scan reorder after the tree and the routed ECO included), the early sign-off
on the placed layout, the floorplan and constraint checks, the scan chain
check on the tree database and its bad case, and the equivalence proof of the
routed netlist. Other targets: `make synth`, `make place`, `make cts`,
`make early`, `make floorplan-check`, `make chain-check`, `make views` (the
hand-off views of the routed layout), `make check-own` (the project's own
checks of the targets that sign-off does not measure), `make check-cases-own`
(each own check on its bad input), `make check-spares` and
`make check-spares-cases` (the spare check and its bad inputs),
`make check-slvt`, `make cell-count`, `make regfile-record`, `make power-groups`
and `make spare-table` (the generated parts of runs/cell_count.rst,
runs/register_file.rst, runs/idle_power.rst and runs/spare_table.rst),
`make pictures`, `make spare-picture`, and `make signoff` (the flow, the views,
the full sign-off, the own checks and their bad cases, from a clean checkout).
A fresh clone of commit 37a1708 passed `.ci/run` with an empty HOME in 874
seconds, and its routed DEF was run rel13's, bit for bit.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
and Tcl, and the team's synthesis, layout, simulation and equivalence tools,
which [tools/README.rst](tools/README.rst) names with their versions and the
steps they run. `build/` holds every result and can be rebuilt from the
committed files.
