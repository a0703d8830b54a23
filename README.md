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

![routed layout](runs/routed_fx4.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is frozen at commit aadf848 and the
outline at 488.268 x 245.970 um (120,099 um2; core 484.272 x 242.190 um).
Run fx4 (the code of commit bfe8596, runs/index.rst) is the layout on the
frozen outline: routed with no router violation, setup met at SS in the
sign-off's timing, and the routed netlist proved equal to the RTL. Hold
misses by 4.6 ps on one SRAM write-data end, and clock-pin slew at TT is
over its limit. The full sign-off run (every check, both modes, SS, TT and
FF) was made on the layouts of c46f6b6 and of run fx1 (280cda8,
runs/first_signoff.rst); the later run left only slack, clock slew and the
record open. Every miss is listed in `signoff/pending`. In the table, met and frozen are closed, open is open, and each figure names its run and commit.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, SS with 5% OCV | 709 ps, setup slack >= 0 | met (worst +15.9 ps); +27.8 ps in the flow report | run fx4, commit bfe8596, sign-off timing | met |
| Placed setup, SS, before repair | >= -35 ps | -395.6 ps (-81 ps after a placement repair in run fx2, not kept) | run fx4, commit bfe8596, flow report | open |
| Hold, FF | >= 0 | -4.6 ps, one end (bank 0 write data into its SRAM) | run fx4, commit bfe8596, sign-off timing | open |
| Clock-pin slew, TT | <= 60 ps | 170 ps at 2,895 pins | run fx4, commit bfe8596, sign-off clocks | open |
| Latency | <= 32 cycles | 30 cycles (31 for a tone accepted right after out_ready was low) | sign-off bench, commit aadf848 | met |
| Symbol, 4,096 tones, 2,048 windowed | <= 29,375 cycles | 24,576 cycles | sign-off bench, workload, commit aadf848 | met |
| Bench, coverage, mutants | 12 runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 pass; 99.9% and 99.1%; 27 of 30 and 17 of 20 | sign-off, commit ef0a3df, runs/mutants.rst | met |
| Equivalence, routed netlist | proved | equivalent in 48 s | run fx4, commit bfe8596 | met |
| DRC, LVS | clean | 0 DRC violations, LVS passes | full sign-off, run fx1, commit 280cda8 | met on fx1; not run on fx4 |
| Static IR drop | <= 3% per rail | 2.59% (18.2 mV) | full sign-off, run ci-c46f6b6, commit c46f6b6 | met; not run on fx4 |
| Idle power | <= 15% of full load | 2.6% (1.72 of 64.97 mW) | own check, run ci-c46f6b6, commit c46f6b6 | met; not run on fx4 |
| Outline | 2:1 at 62% | 484.272 x 242.190 um core, 62.2% routed | run fx4, commit bfe8596 | closed (frozen) |
| Placed cells | about 85,000 | 121,421 standard cells, taps included | run fx4, commit bfe8596, flow report | open, over plan (runs/first_synthesis.rst) |
| SLVT share | <= 25% of cells | 8.2% | run fx4, commit bfe8596, own script | met |
| Register file | area and read slack reported | 5,170 um2, -30.2 ps read slack after extraction | own check, run ci-c46f6b6, commit c46f6b6 | open |
| Scan | 16 chains shift | 16 chains, 17,655 flops, none broken | own check, run ci-c46f6b6, commit c46f6b6 | met; not run on fx4 |

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the sources (lock, design, bench, coverage,
mutants), the flow at full size to GDS, the early sign-off on the placed
layout, the floorplan, scan and constraint checks, and the equivalence proof
of the routed netlist. Other targets: `make synth`, `make place`,
`make early`, `make floorplan-check`, `make check-own` (the project's own
checks of the targets that sign-off does not measure), `make signoff`.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
and Tcl, and the team's synthesis, layout, simulation and equivalence tools,
which [tools/README.rst](tools/README.rst) names with their versions and the
steps they run. `build/` holds every result and can be rebuilt from the
committed files.
