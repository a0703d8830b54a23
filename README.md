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

![routed layout](runs/routed_fx16.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The layout of run fx16 is signed off: the full sign-off run (every check,
both modes, SS, TT and FF) on it ends in SIGNOFF PASS with 28 groups passed
and six not applicable ([runs/signoff_fx16.txt](runs/signoff_fx16.txt)), and
its figures are recorded in [runs/signoff.csv](runs/signoff.csv). Run fx16 is
the code of commit d53cac9 taken to GDS by `make ci-flow`: the RTL frozen at
commit aadf848 on the frozen outline of 488.268 x 245.970 um (120,099 um2; core
484.272 x 242.190 um). [runs/closure.rst](runs/closure.rst) tells how the
placed slack, the clock slew and the last hold miss were closed. One target of
the plan stays open: the block has 115,518 placed standard cells against about
85,000 planned (`signoff/pending`, runs/first_synthesis.rst). In the table,
met and frozen are closed, open is open, reported marks a figure that the
specification asks for without a limit, and each figure names its run and
commit (run fx16 is the layout of commit d53cac9; the later commits change only
records, the ECO's report file and the router-report check, and a fresh clone
of 22a2f93 rebuilt the same DEF).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, SS with 5% OCV | 709 ps, setup slack >= 0 | met, worst +27.5 ps (+21.2 ps in the flow report) | run fx16, commit d53cac9, sign-off timing | met |
| Placed setup, SS, scan flops and clock gates, 5% OCV | >= -35 ps (about 5% of the period) | -25.45 ps, TNS -0.25 ns | run fx16, commit d53cac9, flow report (3_detailed_place.rpt) | met |
| Hold, SS to FF | >= 0 | +8.0 ps after the routed ECO | run fx16, commit d53cac9, sign-off timing | met |
| Clock-pin slew, TT | <= 60 ps | 34.1 ps at worst, no pin over | run fx16, commit d53cac9, sign-off clocks | met |
| Clock skew, SS | no limit given | 37.7 ps over registers and SRAMs (96.3 ps on c46f6b6) | run fx16, commit d53cac9, own check (runs/own_checks_fx16.txt) | reported |
| Latency | <= 32 cycles | 30 cycles (31 for a tone accepted right after out_ready was low) | full sign-off bench, run fx16, commit d53cac9 (RTL of aadf848) | met |
| Symbol, 4,096 tones, 2,048 windowed | <= 29,375 cycles | 24,576 cycles | full sign-off bench, workload, run fx16, commit d53cac9 (RTL of aadf848) | met |
| Bench, coverage, mutants | 12 runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 pass; 99.9% and 99.1%; 27 of 30 and 17 of 20 | full sign-off, run fx16, commit d53cac9, runs/mutants.rst | met |
| Equivalence, routed netlist | proved | equivalent (exit 0) | run fx16, commit d53cac9, `make equiv` and sign-off | met |
| DRC, LVS | clean | 0 DRC violations, LVS passes | full sign-off, run fx16, commit d53cac9 | met |
| Static IR drop | <= 3% per rail | 0.77% (5.4 mV) on VDD, 0.53% on VSS | full sign-off, run fx16, commit d53cac9 | met |
| Power, workload at TT | reported | 180.8 mW, 124.0 mW of it the SRAMs' Liberty figures | full sign-off, run fx16, commit d53cac9 | reported |
| Idle power | <= 15% of full load | 6.5% (3.69 of 57.22 mW of standard cells) | own check, run fx16, commit d53cac9 | met |
| Outline | 2:1 at 62% | 484.272 x 242.190 um core, 61.1% routed | run fx16, commit d53cac9, flow report | closed (frozen) |
| Placed cells | about 85,000 | 115,518 standard cells, taps included | run fx16, commit d53cac9, layout database | open, over plan (runs/first_synthesis.rst) |
| SLVT share | <= 25% of cells | 9.9% routed (9.3% placed) | run fx16, commit d53cac9, own script | met |
| Register file | area and read slack reported | 5,121 um2; read slack +26.5 ps placed, +42.6 ps after extraction | run fx16, commit d53cac9, `make regfile`, own check | met |
| Scan | 16 chains shift | 16 chains, 17,655 flops, none broken | own check, run fx16, commit d53cac9 | met |

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the sources (lock, design, bench, coverage,
mutants), the flow at full size to GDS (the setup repairs at placement and
the routed hold ECO included), the early sign-off on the placed layout, the floorplan, scan and constraint checks, and the equivalence proof
of the routed netlist. Other targets: `make synth`, `make place`,
`make early`, `make floorplan-check`, `make check-own` (the project's own
checks of the targets that sign-off does not measure), `make regfile`,
`make pictures`, and `make signoff` (the flow, the full sign-off and the own
checks, from a clean checkout). A fresh clone of commit 22a2f93 passed
`.ci/run` in about 15 minutes, and its routed DEF had the same SHA-256 as
run fx16's.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
and Tcl, and the team's synthesis, layout, simulation and equivalence tools,
which [tools/README.rst](tools/README.rst) names with their versions and the
steps they run. `build/` holds every result and can be rebuilt from the
committed files.
