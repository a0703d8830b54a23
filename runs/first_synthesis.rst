First synthesis and the choice of LANES
=======================================

Run ``lanes4-place`` synthesized the whole RTL at LANES = 4 at the SS corner
(LVT with SLVT, clock gates and register names kept) and placed it on the
designed floorplan. The synthesized netlist came to 117,225 cells, 18,969 of
them registers, far above the plan's 66,000.

============================= ======== ==========
Unit                          Cells    Plan
============================= ======== ==========
each lane, datapath           12,000   6,000
each lane, file slice         7,950    5,000
16 bank wrappers              13,900   8,800
reference unit                8,774    6,000
control                       6,949    1,500
input stage                   2,472    1,500
AHB registers and crossing    3,113    2,500
output stage                  1,585    800
scale memory wrapper          445      800
============================= ======== ==========

A lane's datapath holds 14 real Booth products of 12 by 12 to 12 by 15 bits
and their pipeline registers, so the plan's 6,000 cells for a lane was low,
as the budget reviewer had warned. The register file holds the same 7,168
flops at every LANES, so only the lanes scale. From the table the
synthesized size is about 69,000 + 12,000 x LANES cells: 117,000 at four
lanes, 105,000 at three and 93,000 at two. With the 7 to 25% that the tree,
scan and repair add, only LANES = 2 comes near 85,000 placed cells, and it
is also the only value that stays below the 110,000 synthesized cells that
one sign-off level fits on this machine.

LANES is therefore set to 2. A windowed tone then takes eight cycles and a
passed tone four, so the workload symbol takes 24,576 cycles against the
29,375-cycle symbol, and the latency is 30 cycles against the bound of 32.

The placed run at four lanes missed the clock by 475 ps. Its worst paths
were RTL structure, not placement, and the following went back to the RTL:

========= =================================================== ===============================================
Slack     Path                                                Cause
========= =================================================== ===============================================
-475 ps   bank read valid to ``u_control`` error counters     16 banks' error flags added across the die in
                                                              one cycle
-249 ps   ``u_input.front_slot`` to every slice's read        slot number fans out to all slices and back
          address
-236 ps   lane update to bank ``buffer_code``                 lane to bank and the SEC-DED encoder in one
                                                              cycle
-204 ps   ``u_input.front_slot`` to slice coefficient flops   one write decode drives 2,671 flops
-221 ps   ``out_ready`` to ``u_output`` data                  port input straight into the output mux
-192 ps   ``u_input.port_tone`` to ``match_address``          window compare and address add in one cycle
========= =================================================== ===============================================

The register file measured 5,135 um2 (31,648 cells) with a worst read slack
of -38.9 ps, from ``u_lane[2].u_slice.canc_rd_addr[0]`` to the lane's
coefficient operand register. The floorplan check passed with 16 stitched
chains, and the early sign-off passed every check it judges in both modes.
