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

![placed layout](runs/placed_lanes2.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
the runs that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. It has been taken at full size (LANES = 2)
through placement, clock tree, routing and GDS with no router violation, but
the full sign-off run has not been made on the routed layout, and timing
misses by 62 ps after extraction. Figures below come from run ``lanes2-r5``
(runs/index.rst, runs/lanes2_route.rst), made on the RTL of commit 80e4b1a,
and from the sign-off bench run on the RTL and bench of commit c46f6b6 (the CI run on that commit gave the -114 ps figure). Closed
targets are marked met; everything else is open. Every miss is listed in
`signoff/pending`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, SS with OCV | 709 ps, setup slack >= 0 | -62 ps WNS, -6.1 ns TNS after extraction (flow report); -114 ps, -13.4 ns in the CI run on the latest RTL | lanes2-r5, CI | open |
| Hold, FF | >= 0 | +5.0 ps (flow report) | lanes2-r5 | flow figure only; sign-off not run |
| Latency | <= 32 cycles | 30 cycles | bench, workload | met; the stalls run misses its 30-cycle check |
| Symbol, 4,096 tones, 2,048 windowed | <= 29,375 cycles | 24,576 cycles | bench, workload | met |
| Bench runs | 12 pass | 11 of 12 pass (stalls fails) | sign-off bench | open (signoff/pending) |
| Outline | 2:1 at 62% | 476.0 x 237.9 um, 62.5% placed, 63.7% final | lanes2-r5 | not frozen |
| Placed cells | about 85,000 | 116,941 final | lanes2-r5 | over plan (runs/first_synthesis.rst) |
| SLVT share | <= 25% of cells | 14.4% | lanes2-r5 | met (own script) |
| Register file | area and read slack reported | 5,158 um2, -44.7 ps read slack at placement | lanes2-r4 | open |
| Idle power | <= 15% of full load | not measured | | open |
| Static IR drop | <= 3% per rail | not measured | | open |
| Equivalence | proved | no answer within the search budget | lanes2-r5 | open |
| DRC, LVS | clean | router: 0 violations; decks not run | lanes2-r5 | open |

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the sources (lock, design, bench), the flow
at full size as far as it goes, the early sign-off on the placed layout, and
the floorplan and scan check. Other targets: `make synth`, `make place`,
`make early`, `make floorplan-check`, `make check-own` (the project's own
checks of the targets that sign-off does not measure), `make signoff`.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
and Tcl, and the team's synthesis, layout, simulation and equivalence tools,
which [tools/README.rst](tools/README.rst) names with their versions and the
steps they run. `build/` holds every result and can be rebuilt from the
committed files.
