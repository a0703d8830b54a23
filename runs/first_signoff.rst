First full sign-off run
=======================

Run ``signoff-c46f6b6`` is the first sign-off run with every check, in both
modes (``func`` and ``scan_shift``) at SS, TT and FF. It judged the routed
layout, GDS and synthesized netlist of the CI flow at commit c46f6b6 (run
``ci-c46f6b6`` in the runs table), with ``-j 6``. It took 99 minutes, and DRC
ended last, at 5,952 s. The verdict was SIGNOFF FAIL, 19 groups passing. The group lines
and failing items are in ``signoff_c46f6b6.txt`` beside this record.

What passed
-----------

DRC (0 violations, 154,613 markers of the classes a stock block has), LVS, the power grid,
routing, macros, placement, equivalence of the netlist with the RTL,
parasitics, corners, the constraints and exceptions, and the power check
(188.5 mW over the workload's load window, of which 124.0 mW in the SRAMs and
16.3 mW in the clock tree). Static IR drop is 2.59% (18.2 mV, limit 3%).
Gate-level simulation of the synthesized and the routed netlist passes every
run except stalls, which failed on the RTL too.

Failing items by class
----------------------

=================== ================================================ =====================================
Class               Item and figure                                  State now
=================== ================================================ =====================================
Bench               stalls: a tone accepted the cycle after          fixed in 94b14e1 (RTL counts the
                    out_ready was low left at 31 or 32 cycles        present hold; spec allows one cycle)
Mutants             every run failed with no mutant on, on the RTL   fixed in df26971 (constant part-
                    as read for mutant analysis (scale write)        selects in rfi_scale_mem)
Crossings           1,362 crossings had no entry                     fixed in 280cda8 (four entries)
Structure           ahb_htrans[0] unread                             allowed with its reason in 280cda8
Setup, func SS      -119.6 ps, 496 endpoints, -11.2 ns               open
Hold, FF            -5.6 ps, one scan shift endpoint (SI pin)        open
Clock slew, TT      114 ps against 60 ps at 313 clock pins of a     open
                    bank's staging registers
Port buffers        in_sym meets logic without a buffer              open
Record              runs/signoff.csv has no row                      open until a passing or recorded run
=================== ================================================ =====================================

Diagnosis
---------

Setup at SS misses in two kinds of path. The worst are the enables of the
unit clock gates (u_input.match_valid to the input gate, -120 ps, to the bank
gates -85 ps and to the lane slice gates -81 ps). The gates sit high in the
tree, about 195 ps ahead of the registers that drive their enables, and the
enables are wide OR terms of heavily loaded registers. The layout's timing
repair stops at these ends and leaves the others as they are. The second kind
are single-cycle multiplier and compressor paths in the lanes (power, combine,
update and cancel trees, -30 to -75 ps) and the front's address and window
paths (-28 to -73 ps). TT and FF meet setup (+65 ps and +128 ps).

The hold miss is one scan shift path from u_control.uncorr_flags[2] into a
register-file sample flop. The clock slew miss sits on the gated clock of
the coefficient bank registers. It was not seen in the flow's own checks,
which use the library's 320 ps limit rather than the 60 ps clock limit.

Next fixes
----------

- Registered clock-gate enables, one flip-flop beside each gate, set one cycle
  ahead (RTL).
- Let the repair go on past ends it cannot meet, and make it aim at the
  sign-off's timing (layout settings in tools/tools.mk).
- A 60 ps transition limit on clock nets for the tree builder and repair.
- A buffer on every input port, in_sym included.
- Run the full sign-off again on the new layout with ``--record``.
