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

## Head: release 2.0 in progress, not signed off

The head of the repository is not a release. It folds ECO 2's count clear into
the RTL and clocks the register file's storage through 80 write clock gates,
so that a storage flop is clocked only on the edges that write it and loses
its hold multiplexer ([doc/spec.rst](doc/spec.rst), Release 2.0). Function,
ID, ports, pin positions, outline, macro placement and the spare grid stay
release 1.4's. Run wg1 is its trial layout, through routing, on commit
a92d4e0, with the own checks of commit 6fd07a2 and a sign-off run of the
layout's groups; the bench, coverage and mutant figures are from commit
95af185, whose bench is now fixed for the closure. `.ci/run` on a fresh clone
of commit 01df53a with an empty HOME passed in 793 seconds and built run wg1's
routed DEF bit for bit ([runs/write_gates.rst](runs/write_gates.rst),
[runs/signoff_wg1.txt](runs/signoff_wg1.txt)).

![routed layout of trial run wg1](runs/routed_wg1.png)

| Target (release 2.0) | Required | Measured | Source | State |
|---|---|---|---|---|
| Function | release 1.4's, ID version 2; the bench with the root-clock probe and write-gate counts passes; the count clear's hand mutants fail it; survivors 102 and 104 killed | 12 runs pass; the four hand mutants fail the ECC run; 102 caught by the opening count, 104 by the idle probe and the count (scratch build); sign-off bench, coverage (100.0% lines, 99.7% branches) and mutants (28 of 30, 18 of 20 by the own bench) pass on commit 95af185 | commit 95af185: `tb/run.sh`, `make bench-signoff`, `make hand-mutants`; scratch mutants in [runs/write_gates.rst](runs/write_gates.rst) | met |
| Full-load standard-cell power | at most 46.0 mW | 41.648 mW (release 1.4: 57.587) | run wg1, layout of a92d4e0, own power check of 6fd07a2 ([runs/own_checks_wg1.txt](runs/own_checks_wg1.txt)) | met in the trial |
| Idle standard-cell power | at most 2.45 mW and 15% | 2.503 mW, 6.0%; 3.821 mW, 9.2% with a commit pending | run wg1, layout of a92d4e0, own power check of 6fd07a2 | open (`signoff/pending`) |
| Register file | at most 4,700 um2, single-cycle read | 4,033.0 um2; read +32.4 ps, write-gate enables +103.2 ps at SS | run wg1, layout of a92d4e0, `make check-regfile` of 6fd07a2 | met in the trial |
| Placed standard cells | at least 5,000 fewer than 114,505 | 99,729, spares (1,691) included | run wg1, layout of a92d4e0, `make cell-count` of 6fd07a2 | met in the trial |
| Setup and hold, both modes, SS/TT/FF | met | setup +26.4 ps, hold +9.7 ps | run wg1, layout of a92d4e0, sign-off slack ([runs/signoff_wg1.txt](runs/signoff_wg1.txt)) | met in the trial |
| `clk` register skew, SS and FF | at most 20 ps | 20.9 and 14.8 ps | run wg1, layout of a92d4e0, `checks/clock_latency.tcl` of 6fd07a2 | open (`signoff/pending`) |
| Scan | 16 chains, chain 15 of 767, shift and capture simulated, at most 1,000 shift-path hold buffers and 125 gate changes | 767; shift and capture pass; 154 buffers; 105 changes | run wg1, layout of a92d4e0, `make chain-check`, `make check-scan` of 6fd07a2 | met in the trial |
| `in_valid`, `in_sym` | met at their budgets | setup +29.0 and +36.5 ps at SS, hold +33.5 and +38.5 ps at FF | run wg1, layout of a92d4e0, `make views` port reports | met in the trial |
| Outline, pins, macros, spares | release 1.4's, LEF pins equal | equal (348 pins), spare check passes | run wg1, layout of a92d4e0, `make check-pins`, `make check-spares` of 6fd07a2, sign-off macros | met in the trial |
| Equivalence | routed netlist proved against the RTL | EQUIVALENT | run wg1 (`make equiv` on a92d4e0); run ci-01df53a | met in the trial |
| Views, sign-off, release | rebuilt views, `make signoff` SIGNOFF PASS, `--release` | not run | none | open |

Closed: the fold, the write gates in the RTL and the specification, the bench
changes, the capture case and review rows W1 to W3. Open: idle power and the
SS register skew of the trial, and the views, the full sign-off and the
release, which follow the closure of the layout.

## Release 1.4

Release 1.4 is release 1.3 with ECO 2, a metal-only change on release 1.3's
routed layout: COMMIT bit 2 asks a commit to clear both ECC counts on the
`clk` edge that acknowledges it, and the ID register reads version 2
([runs/eco2.rst](runs/eco2.rst)). The change takes 22 of release 1.3's 1,691
spare cells and alters M1 to M5 and V1 to V4 alone. No cell is added, removed,
moved or resized, fill and ties stay, and V5 and above are unchanged. The RTL,
bench and document changes are one patch, `eco/count_clear.patch`, that
`make eco-source` applies to a copy; `rtl/`, `tb/` and `model/` stay release
1.3's. The parent gets the ECO's GDS, routed netlist and Liberty models
(`views/eco2/`), a LEF whose pins equal release 1.3's, COMMIT bit 2 and ID
version 2, and two new flops outside the scan chains, the waiting and the
held copy of bit 2 on `hclk` ([doc/integration.rst](doc/integration.rst)).

Release 1.4 is commit ce1964a. ECO 2's patch, stage, configuration and views
have since left the head, so release 1.4 is rebuilt at that commit: clone the
repository, check out ce1964a, link `build/` to an empty folder and run `make
signoff`, which builds release 1.3 and then ECO 2 on it. Run rel14 is `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit, with `build/`
linked to an empty folder: release 1.3's flow to GDS and its sign-off, then
ECO 2's stage, equivalence, hand mutants, views, sign-off and own checks, with
the sign-off command run with the release bars on both configurations
([runs/release_1.4.rst](runs/release_1.4.rst)). Both sign-offs end in SIGNOFF PASS
with the release bars (30 groups for release 1.3's configuration, 31 for ECO
2's, record included), every own check passes and fails on its bad input, and
the ECO's routed DEF is that of its trial layouts, bit for bit. Every figure
below is from run rel14, commit ce1964a.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Function | the count clear and ID version 2 as specified; the patched bench passes and fails each hand mutant; release 1.3's bench differs only where it reads the ID or writes COMMIT bit 2 | patched bench passes (12 runs, the count-clear tests in the ECC run); the four hand mutants fail it and a no-op mutant survives; release 1.3's bench on the patched RTL fails only its ID check | run rel14, commit ce1964a, `make eco-mutants`, sign-off bench; release 1.3's bench on the patched RTL in the working tree, [runs/eco2.rst](runs/eco2.rst) | met |
| Metal-only | `[frozen]` with `base_layers` passes: no cell added, removed, moved or resized | 0 added, 0 removed, 0 resized, 0 moved; 52 nets rerouted | run rel14, commit ce1964a, ECO sign-off frozen | met |
| Masks | V5 and above unchanged; the changed masks listed | V5 and above held by `[frozen]` `layers`; M1 to M5 and V1 to V4 changed | run rel14, commit ce1964a, ECO sign-off frozen; [runs/eco2.rst](runs/eco2.rst) | met |
| Spares | used spares as the ECO file lists them, every other spare as in release 1.3, checked with bad cases | 22 taken as listed, 1,669 as in release 1.3; both bad cases and a spare clock case fail | run rel14, commit ce1964a, `make check-spares-eco`, `make check-spares-eco-cases` | met |
| Equivalence | `make equiv`, the sign-off's `equiv` and `rtl` prove the ECO netlist against the patched RTL | proved (`make eco-equiv` with the two spare flops named as the ECO file's roles, `EQUIV_NAMES`); sign-off equiv and rtl pass, rtl with 70 of 54,177 points on random runs | run rel14, commit ce1964a | met |
| Setup and hold | met in both modes at SS, TT and FF | setup +15.2 ps, hold +9.5 ps | run rel14, commit ce1964a, ECO sign-off slack | met |
| `clk` register skew, SS and FF | at most 20 ps | 17.5 and 17.3 ps | run rel14, commit ce1964a, own clock check | met |
| Full-load power; idle | at most 57.65 mW; at most 5.0% | 57.587 mW; 4.1% (6.5% with a commit pending) | run rel14, commit ce1964a, own power check | met |
| `in_valid` and `in_sym` at their budgets | met and reported | setup +55.1 and +62.5 ps at SS; hold +29.7 and +26.3 ps at FF | run rel14, commit ce1964a, `make views` on the ECO layout | met |
| Outline, pins, macros; views | release 1.3's, LEF pins equal; `views/eco2/` rebuilt and held, models agreeing with the routed timing | outline and macros pass; 348 pins equal to release 1.3's; views held by `[[rebuilt]]`; models within 0.4 ps of the routed timing | run rel14, commit ce1964a, own pin check, ECO sign-off rebuilt | met |
| Cells | 114,505, the used spares in a row of their own | 114,505 (1,669 spares, 22 spares in use) | run rel14, commit ce1964a, `make eco-cell-count` | met |
| Sign-off | SIGNOFF PASS for both configurations from one clean-checkout `make signoff`, every own check passing; `--release` on both | SIGNOFF PASS for both, with the release bars inside the run (30 and 31 groups passed); every own check passes and fails on its bad input | run rel14, commit ce1964a, [runs/signoff_rel14.txt](runs/signoff_rel14.txt), [runs/own_checks_rel14.txt](runs/own_checks_rel14.txt) | met |

Closed: every row, met. Open: nothing against a target, so there is no
`signoff/pending` or `tb/pending`. The release
bars ran inside `make signoff` rather than in a separate run after it
([runs/release_1.4.rst](runs/release_1.4.rst)). What failed on the way and what went unchecked is in
[runs/eco2.rst](runs/eco2.rst).

## Releases 1.0 to 1.3

Release 1.3 is commit 37a1708. It put 1,691 spare cells in 89 modules into the
base layers of release 1.2 and left the RTL, function, pins, outline, macros
and the scan and clock plans as they were. Run rel13, `make signoff` on a
clean checkout, ended in SIGNOFF PASS with every own check passing and failing
on its bad input, and its release run passed (setup +15.2 ps, hold +9.5 ps,
full-load power 57.584 mW; [runs/release_1.3.rst](runs/release_1.3.rst),
[runs/spares.rst](runs/spares.rst)). Run rel14 rebuilds its layout as the
start of ECO 2, and its DEF is run rel13's.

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
mode with resolved values. Release 1.4's are committed under `views/eco2/` at
commit ce1964a, and release 1.3's stay under `views/` until release 2.0's
replace them. Every full sign-off holds the committed LEF and
Liberty files equal to a rebuild. Paths through the SRAMs are estimates,
because their Liberty views are typical only.
[doc/integration.rst](doc/integration.rst) gives the pins, the supply, the
clocks, the resets, the port budgets, scan and what was not checked.

## What comes next

Release 2.0's layout is closed next, on the RTL and the bench as they now
stand: idle power and the SS register skew of the trial, then the views, the
full sign-off and the release. Release 1.4's 1,669 unused spare cells remain
for metal-only changes to it, and release 2.0 keeps the same spare grid. The
input stage's port samples and admitted tone (208 registers) still run on the
free clock (doc/spec.rst, Clocking). The order of the 106 gate groups in the scan chains is
a nearest-neighbour tour, and the chains are not matched to the nearest scan
port pair, so the scan-in links keep their hold buffers. Whether the tree
builder gives the same gated tree twice on one placement was not tried; its
larger buffers cost release 1.3 0.46 mW at full load (runs/eco2.rst). No
parent has used the views yet, and the SRAMs are the kit's example macros with
typical-only models.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the sources (lock, design, bench, coverage,
mutants), the flow at full size to GDS (the setup repairs at placement, the
scan reorder after the tree and the routed ECO included), the early sign-off
on the placed layout, the floorplan and constraint checks, the scan chain
check on the tree database and its bad cases, and the equivalence proof of the
routed netlist. Other targets: `make synth`, `make place`, `make cts`,
`make early`, `make floorplan-check`, `make chain-check`, `make views` (the
hand-off views of the routed layout), `make check-own` (the project's own
checks of the targets that sign-off does not measure), `make check-cases-own`
(each own check on its bad input), `make check-spares` and
`make check-spares-cases`, `make check-slvt`, `make cell-count`,
`make regfile-record`, `make power-groups` and `make spare-table` (the
generated parts of runs/cell_count.rst, runs/register_file.rst,
runs/idle_power.rst and runs/spare_table.rst), `make pictures`,
`make spare-picture`, `make hand-mutants` (the count clear's four hand
mutants against the bench, and a no-op mutant that must survive), and
`make signoff` (from a clean checkout, with the views, the own checks, their
bad cases and the hand mutants; `SIGNOFF_FLAGS=--release` adds the release
bars). Release 1.4 and earlier releases are rebuilt at their own commits. A fresh clone of commit 5ab995f passed
`.ci/run` with an empty HOME in 1,179 seconds, and its two routed DEFs were
run rel14's, bit for bit.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
and Tcl, and the team's synthesis, layout, simulation and equivalence tools,
which [tools/README.rst](tools/README.rst) names with their versions and the
steps they run. `build/` holds every result and can be rebuilt from the
committed files.
