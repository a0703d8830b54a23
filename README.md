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

![routed layout](runs/routed_rel12.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes for the
parent are in [doc/integration.rst](doc/integration.rst), and the review
findings with the runs that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Release 1.2

Release 1.2 implements the block again from the RTL, with two changes against
release 1.1. ECO 1, the input stage's clock gate `u_gate_input`, is now part
of rtl/ and tb/ (commit 5183ad0), so the tree builder places it beside its 434
registers like the other 24 unit gates. The scan chains are stitched again
after the clock tree in the tree's order (`flow/scan_reorder.tcl`), gate by
gate and leaf by leaf, which removes almost all of the hold buffers that the
location-stitched chains needed on their shift paths
([runs/scan_order.rst](runs/scan_order.rst)). Function, ports, pin positions,
outline and macro placement are those of release 1.1; the parent gets a new
netlist and new Liberty models with the same pins
([doc/integration.rst](doc/integration.rst)).

Run rel12 is `make signoff` on a clean checkout of commit a38e115, with
`build/` linked to an empty folder, followed by
`signoff run signoff/rfi_canceller.toml --release` on the same build
([runs/release_1.2.rst](runs/release_1.2.rst)). The sign-off ends in SIGNOFF
PASS with 30 groups passed (record included) and frozen, antenna, levels and faults not applicable, every own check
passes, and the release run also ends in SIGNOFF PASS. The routed DEF is
that of the last trial layout, bit for bit. Every figure
below is from run rel12, commit a38e115.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Shift-path hold buffers | at most 1,000 | 90 (2,130 on functional paths, none on both) | run rel12, commit a38e115, `make cell-count`, [runs/cell_count.rst](runs/cell_count.rst) | met |
| Chain links that change unit gate | at most 50 | 25 (636 between two leaves of one gate) | run rel12, commit a38e115, `make chain-check` on the tree database | met |
| Chains | 16, chains 0 to 14 within one flop, shift through all | 15 of 1,126 `clk` flops and one of 765 `hclk` flops; all 16 shift, with the reorder's lengths | run rel12, commit a38e115, own scan check | met |
| Placed standard cells, taps included | at least 2,000 fewer than release 1.1's 116,906 | 112,616 (4,290 fewer) | run rel12, commit a38e115, `make cell-count` | met |
| `clk` register skew, SS and FF | at most 20 ps | 17.8 and 16.5 ps (15.5 ps at TT) | run rel12, commit a38e115, own clock check | met |
| `in_valid` and `in_sym` at their budgets | met and reported | setup +61.4 and +60.0 ps at SS; hold +28.9 and +19.0 ps at FF | run rel12, commit a38e115, routed timing in `make views` | met |
| Input gate's enable, SS with 5% OCV | met | gate clocked at 166.6 ps, 158.6 ps ahead of its 434 registers; slack +161.9 ps | run rel12, commit a38e115, own clock check | met |
| Full-load standard-cell power | at most 57.65 mW | 56.93 mW (own check); 56.40 mW (sign-off goal) | run rel12, commit a38e115, own power check; sign-off goals | met |
| Idle standard-cell power | at most 5.0% of full load; with a commit pending, stated | 4.2% (2.42 mW); 6.5% (3.69 mW) with a commit pending | run rel12, commit a38e115, own power check | met |
| Setup and hold, both modes, SS, TT, FF | met with the locked limits | setup +14.9 ps, hold +5.6 ps | run rel12, commit a38e115, sign-off slack and corners | met |
| Latency, symbol | 30 and 31 cycles, 24,576 cycles | 30 and 31, 24,576 | run rel12, commit a38e115, sign-off bench and goals | met |
| Outline, pins, macros | release 1.0's outline and macros, LEF pins equal to release 1.1's | 488.268 x 245.970 um; 348 pins equal (`make check-pins`); macros pass | run rel12, commit a38e115, own pin check; sign-off macros | met |
| Register file | area and read slack at SS reported | 5,117.8 um2, +38.6 ps | run rel12, commit a38e115, own check, [runs/register_file.rst](runs/register_file.rst) | reported |
| Hand-off views | rebuilt and equal; models agree with the routed timing | equal; `in_valid` and `in_sym` within 0.0 ps, every checked port within 0.5 ps, at SS, TT and FF | run rel12, commit a38e115, sign-off rebuilt; `make views` | met |
| Equivalence, DRC, LVS, IR drop | proved; clean; at most 3% | no difference; clean; 0.75% on VDD | run rel12, commit a38e115, sign-off | met |
| Mutants by the design's own bench | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20, survivors 17, 20, 102, 104 and 109 (30 and 18 with the extra benches, survivors 102 and 104, which change no output) | run rel12, commit a38e115, release run, [runs/mutants.rst](runs/mutants.rst) | met |
| Release run | SIGNOFF PASS | SIGNOFF PASS, 30 passed | run rel12, commit a38e115, `--release` on run rel12's build | met |

Closed: every row, met, or reported where only a figure is asked for (the
register file). Open: nothing, so there is no `signoff/pending` or
`tb/pending`. What failed on the way to this layout (missing port buffers, a
timing model 2.2 ps off at `in_sym`, a register skew of 21.3 ps) and what
went unchecked are in [runs/scan_order.rst](runs/scan_order.rst) and
[runs/release_1.2.rst](runs/release_1.2.rst).

## Releases 1.0 and 1.1

Release 1.0 is commit eac73a7 (tag v1.0), the block with 24 unit gates and
location-stitched scan chains. Run rel1, `make signoff` on a clean checkout of
that commit, ended in SIGNOFF PASS with every own check passing, and its
`--release` run passed ([runs/release_1.0.rst](runs/release_1.0.rst)).
Release 1.1 is commit 6084ce2 (tag v1.1): release 1.0 with ECO 1 as a patch
and a scripted stage on release 1.0's routed database. Run rel11 at that
commit signed off both (SIGNOFF PASS, 30 and 31 groups), with idle power at
4.5% of full load ([runs/release_1.1.rst](runs/release_1.1.rst),
[runs/eco1.rst](runs/eco1.rst)).

Both are rebuilt at their own commits: clone the repository, check out the
commit, link `build/` to an empty folder and run `make signoff`. The lock now
holds the 25-gate bench, so a sign-off at either commit differs from it in
the lock group on the bench's one line of the idle gate count (24 there).
Runs rel1 and rel11 stand as those releases' evidence.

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

The input stage's port samples and admitted tone (208 registers) still run on
the free clock (doc/spec.rst, Clocking). The order of the 26 gate groups in
the scan chains is a nearest-neighbour tour, and the chains are not matched to
the nearest scan port pair. No parent has used the views yet, and the SRAMs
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
(each own check on its bad input), `make cell-count`, `make regfile-record`
and `make power-groups` (the generated parts of runs/cell_count.rst,
runs/register_file.rst and runs/idle_power.rst), `make pictures`, and
`make signoff` (the flow, the views, the full sign-off and the own checks,
from a clean checkout).
A fresh clone of commit 069b57f passed `.ci/run` with an empty HOME in 797
seconds, and its routed DEF was run rel12's, bit for bit.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
and Tcl, and the team's synthesis, layout, simulation and equivalence tools,
which [tools/README.rst](tools/README.rst) names with their versions and the
steps they run. `build/` holds every result and can be rebuilt from the
committed files.
