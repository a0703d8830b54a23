Idle power
==========

The core of ``rfi_canceller`` runs on ``clk`` (1.41 GHz) and the AHB slave on ``hclk``
(400 MHz). 24 unit clock gates, the kit's ICG cell instantiated by
``rtl/rfi_clock_gate.sv``, stop ``clk`` to the control, reference, scale and output units,
to each lane's register-file slice and datapath, and to each of the 16 coefficient banks.
The SRAMs are clocked behind the bank and scale gates. The input stage (642 registers) has
had no gate since commit aadf848 and runs on ``clk``, together with 43 configuration and
reset registers. The 765 registers on ``hclk`` have no gate either. The specification
(doc/spec.rst, Floorplan) requires standard-cell idle power, clock tree included, to be at
most 15% of full load. This is release 1.0. Release 1.1 adds a 25th gate for 434 of the input
stage's registers (ECO 1, `Results of ECO 1`_).

Run fx16 (commit d53cac9) gave 6.5% against 2.6% on commit c46f6b6, and release 1.0
(run rel1, commit eac73a7) gives 6.3%. The rise comes mostly
from the ungated input stage: its registers and their 41 leaf buffers now take 1.74 mW in
every idle cycle, 2.6 points of the 3.8. The rest is a larger trunk, the bench's new
activity on the idle inputs, and a full-load figure that fell by 7.8 mW.

Method
------

``make check-power`` (checks/checks.mk) runs the bench's ``workload`` test on the routed
netlist (``6_final.v``) in Verilator 5.046, with the two-state cell models of
``checks/cell_models.py`` and the SRAM models of ``rtl/sim``. The simulation has no delays,
initial values are random (``+verilator+rand+reset+2``, seed 7) and the run must end in
``BENCH PASS``. Its FIGURE lines give the two windows:

========== ============================== ============ ============ ====================================
Window     FIGURE lines                   Start (ns)   End (ns)     Content
========== ============================== ============ ============ ====================================
Full load  load_start_ns, load_end_ns     19,064.310   36,513.270   the second of two full symbols,
                                                                    4,096 tones in 24,576 cycles
Idle       idle_start_ns, idle_end_ns     36,624.740   57,498.740   29,400 cycles with ``in_valid`` low
                                                                    after the block has drained, and no
                                                                    bus transfer
========== ============================== ============ ============ ====================================

The benches of commits c46f6b6 and d53cac9 give the same windows on both layouts. Each
window is then simulated again and dumped on its own as SAIF (``checks/power_window.sv``),
and ``checks/saif_window.py`` trims the dump to the window and keeps the design's instance
alone. The dump of run fx16 holds every port, cell output and SRAM input (113,632 drivers,
all annotated), and the timer gives each load its driver's activity. The check fails if
less than 95% of the drivers are annotated.

Power is computed by the timer (OpenSTA 3.1.0) at TT, 0.7 V and 25 C, with the kit's LVT
and SLVT libraries, the SRAMs' typical Liberty, ``constraints/func.sdc`` and propagated
clocks. The routed parasitics (``6_final.spef``) cover every driven net. The 16 tie cells
without loads have no wire and are the only drivers without parasitics. The check's figure
is the timer's total less the SRAMs, and the ratio is idle over full load.

Note that the switching power of a net is charged to the cell that drives it, so that a
tree buffer's figure holds its wire and the clock pins it drives, while the internal power
of a register's clock pin is in the registers. The nets from the ``clk`` and ``hclk`` pins
to the first buffer have no driving cell in the block and are counted nowhere. A simulation
without delays has no glitches, so combinational power at full load is a lower bound.

Groups
------

``checks/power_groups.tcl`` (``make power-groups``) reads the netlist, parasitics and both
SAIFs of a finished ``make check-power`` and splits the same total into groups:

=============================== =============================================================
Group                           Contents
=============================== =============================================================
Clock tree ahead of the gates   Cells whose every output is a clock (the timer's own clock
                                group) and that no unit gate drives, found by walking each
                                clock from its pin. The trunk clocks no register or SRAM
                                directly, the leaves (``ungated`` in the tables) do.
Gated tree                      The unit gates and every tree cell behind one
Registers                       Flip-flops, with their clock pins
Combinational logic             Every other standard cell, port and repair buffers included
Leakage                         Leakage of all standard cells. The other groups hold dynamic
                                power only (internal and switching).
SRAMs                           The 17 macros' Liberty figures, outside the standard cells
=============================== =============================================================

The script fails if a clock cell lies on no clock's walk, if the groups do not add up to
the sum over all cells, if that sum, added up once more in single precision and in instance
order as the timer does it, differs from the timer's total, or if the timer's total differs
from the check's FIGURE line in ``power.txt``. The last column of the first table divides
each idle figure by the full-load total, so that it adds up to the ratio. The timer's single-precision sums come out
0.01 to 0.12% below the groups (57.218 against 57.224 mW and 3.694 against 3.696 mW on run
fx16), so the tables give the check's figures as well.

Results of run fx16
-------------------

The tables below are written by ``make power-groups`` and pasted unchanged, from the first
line after the comment that opens them to the line before the comment that closes them.

.. begin generated: make power-groups GROUPS_RUN="run fx16, commit d53cac9"

Standard-cell power by group, run fx16, commit d53cac9, TT. Dynamic power in every group but leakage.

==================================== ======= ========== ========== ===============
Group                                Cells   Load (mW)  Idle (mW)  Idle, % of load
==================================== ======= ========== ========== ===============
Clock tree ahead of the unit gates   163     1.623      1.623      2.84
Gated tree, unit gates included      696     10.915     0.013      0.02
Registers                            17658   28.141     1.622      2.83
Combinational logic                  93030   16.304     0.124      0.22
Leakage, all standard cells          111547  0.241      0.314      0.55
Standard cells                       111547  57.224     3.696      6.46
SRAMs, dynamic (Liberty)             17      38.118     0.000
SRAMs, leakage (Liberty)             17      2.191      2.191
==================================== ======= ========== ========== ===============

The 24 unit gates are counted in the gated tree: 0.053 mW at full load, 0.013 mW idle.
The power check gives 57.218 mW at full load and 3.694 mW idle, 6.5% against the limit of 15%. It adds up in single precision, the groups in double.

Clock tree and registers by unit gate, run fx16, commit d53cac9, dynamic power in mW.

=============== ========== ========= ========== =============== ========== ===============
Unit            Tree cells Registers Tree, load Registers, load Tree, idle Registers, idle
=============== ========== ========= ========== =============== ========== ===============
clk trunk       80         0         0.809      0.000           0.809      0.000
clk ungated     42         685       0.583      1.333           0.583      1.238
hclk trunk      10         0         0.058      0.000           0.058      0.000
hclk ungated    31         765       0.173      0.384           0.173      0.384
bank 0          17         227       0.195      0.321           0.001      0.000
bank 1          15         227       0.127      0.323           0.001      0.000
bank 2          18         227       0.212      0.357           0.001      0.000
bank 3          14         227       0.154      0.359           0.001      0.000
bank 4          14         227       0.133      0.319           0.001      0.000
bank 5          14         227       0.142      0.322           0.001      0.000
bank 6          15         227       0.110      0.281           0.001      0.000
bank 7          14         227       0.124      0.280           0.001      0.000
bank 8          18         227       0.120      0.247           0.001      0.000
bank 9          18         227       0.144      0.244           0.001      0.000
bank 10         11         227       0.109      0.247           0.001      0.000
bank 11         17         227       0.128      0.246           0.001      0.000
bank 12         13         227       0.114      0.247           0.001      0.000
bank 13         18         227       0.136      0.245           0.001      0.000
bank 14         14         227       0.124      0.283           0.001      0.000
bank 15         18         227       0.145      0.283           0.001      0.000
control         71         1362      1.139      2.446           0.001      0.000
lane 0 datapath 49         1235      0.659      2.266           0.001      0.000
lane 0 slice    91         3658      2.575      6.281           0.001      0.000
lane 1 datapath 70         1224      0.759      2.252           0.001      0.000
lane 1 slice    90         3658      2.558      6.289           0.001      0.000
output          20         497       0.417      1.136           0.001      0.000
reference       48         877       0.543      1.087           0.001      0.000
scale           9          65        0.048      0.061           0.001      0.000
=============== ========== ========= ========== =============== ========== ===============

.. end generated

Results of release 1.0
----------------------

The layout of release 1.0 (run rel1, commit eac73a7, made by ``make signoff`` on a
clean checkout) gives 6.3%. Its tree behind the unit gates draws 0.013 mW idle, as in
fx16, and the ungated input stage and its leaves again set most of the idle figure.

.. begin generated: make power-groups GROUPS_RUN="run rel1, commit eac73a7"

Standard-cell power by group, run rel1, commit eac73a7, TT. Dynamic power in every group but leakage.

==================================== ======= ========== ========== ===============
Group                                Cells   Load (mW)  Idle (mW)  Idle, % of load
==================================== ======= ========== ========== ===============
Clock tree ahead of the unit gates   193     1.498      1.498      2.62
Gated tree, unit gates included      690     11.227     0.013      0.02
Registers                            17658   27.915     1.597      2.79
Combinational logic                  94163   16.303     0.159      0.28
Leakage, all standard cells          112704  0.260      0.347      0.61
Standard cells                       112704  57.203     3.615      6.32
SRAMs, dynamic (Liberty)             17      38.118     0.000
SRAMs, leakage (Liberty)             17      2.191      2.191
==================================== ======= ========== ========== ===============

The 24 unit gates are counted in the gated tree: 0.051 mW at full load, 0.013 mW idle.
The power check gives 57.196 mW at full load and 3.613 mW idle, 6.3% against the limit of 15%. It adds up in single precision, the groups in double.

Clock tree and registers by unit gate, run rel1, commit eac73a7, dynamic power in mW.

=============== ========== ========= ========== =============== ========== ===============
Unit            Tree cells Registers Tree, load Registers, load Tree, idle Registers, idle
=============== ========== ========= ========== =============== ========== ===============
clk trunk       77         0         0.723      0.000           0.723      0.000
clk ungated     78         685       0.556      1.312           0.556      1.213
hclk trunk      7          0         0.051      0.000           0.051      0.000
hclk ungated    31         765       0.168      0.383           0.168      0.383
bank 0          20         227       0.179      0.321           0.001      0.000
bank 1          15         227       0.133      0.322           0.001      0.000
bank 2          21         227       0.249      0.357           0.001      0.000
bank 3          15         227       0.140      0.361           0.001      0.000
bank 4          14         227       0.136      0.319           0.001      0.000
bank 5          16         227       0.143      0.320           0.001      0.000
bank 6          13         227       0.124      0.281           0.001      0.000
bank 7          15         227       0.126      0.279           0.001      0.000
bank 8          13         227       0.105      0.245           0.001      0.000
bank 9          16         227       0.119      0.246           0.001      0.000
bank 10         14         227       0.109      0.245           0.001      0.000
bank 11         17         227       0.159      0.245           0.001      0.000
bank 12         15         227       0.110      0.247           0.001      0.000
bank 13         17         227       0.159      0.245           0.001      0.000
bank 14         15         227       0.131      0.284           0.001      0.000
bank 15         16         227       0.178      0.283           0.001      0.000
control         49         1362      1.116      2.432           0.001      0.000
lane 0 datapath 62         1235      0.876      2.199           0.001      0.000
lane 0 slice    89         3658      2.563      6.267           0.001      0.000
lane 1 datapath 66         1224      0.725      2.180           0.001      0.000
lane 1 slice    87         3658      2.539      6.272           0.001      0.000
output          18         497       0.377      1.132           0.001      0.000
reference       57         877       0.686      1.074           0.001      0.000
scale           10         65        0.045      0.061           0.001      0.000
=============== ========== ========= ========== =============== ========== ===============

.. end generated

Results of ECO 1
----------------

ECO 1 (runs/eco1.rst) puts 434 of the input stage's registers behind the new gate
``u_gate_input``. In run eco1-d, on the ECO's layout and with the patched bench, the check
gives 2.594 mW idle against 57.650 mW at full load, 4.5% (from 6.3%). The input gate's
tree (40 cells, the gate included) and its 434 registers draw 0.001 mW idle. The free
``clk`` leaves now serve 208 input-stage registers and the 43 configuration and reset
registers.

``make check-power`` also measures a second idle window with a commit pending. The
workload's idle stretch is run again with a COMMIT written through the bench's bus task at
its start (``+commit_in_idle`` in ``checks/power_window.sv``). The dump starts at the first
``clk`` edge after the request has reached the core, and a STATUS read at the end of the
window, whose few bus cycles are counted in it, must still show the commit pending. Beats
have come since the reset, so the core would take the commit only with an in_sym tone, and
the check also fails if ``in_valid`` rises in the window. ``take_armed`` then holds the
input gate open on every edge. Run eco1-d gives 4.044 mW, 7.0% of full load, which is
above release 1.0's idle (3.61 mW), because the gate's own tree of 39 buffers toggles on
top of the free leaves that still serve the stage's other registers. On release 1.0's
routed netlist the same window gives 3.613 mW, equal to its idle, since nothing there
follows ``take_armed``. The figure has no limit. The window has no in_sym tone, so it
shows the loss of a commit written in a long pause.

.. begin generated: make power-groups GROUPS_RUN="run eco1-d"

Standard-cell power by group, run eco1-d, TT. Dynamic power in every group but leakage.

==================================== ======= ========== ========== ===============
Group                                Cells   Load (mW)  Idle (mW)  Idle, % of load
==================================== ======= ========== ========== ===============
Clock tree ahead of the unit gates   175     1.244      1.244      2.16
Gated tree, unit gates included      730     11.911     0.013      0.02
Registers                            17658   27.917     0.829      1.44
Combinational logic                  94372   16.323     0.161      0.28
Leakage, all standard cells          112935  0.261      0.348      0.60
Standard cells                       112935  57.656     2.596      4.50
SRAMs, dynamic (Liberty)             17      38.118     0.000
SRAMs, leakage (Liberty)             17      2.191      2.191
==================================== ======= ========== ========== ===============

The 25 unit gates are counted in the gated tree: 0.056 mW at full load, 0.013 mW idle.
The power check gives 57.650 mW at full load and 2.594 mW idle, 4.5% against the limit of 15%. It adds up in single precision, the groups in double.

Clock tree and registers by unit gate, run eco1-d, dynamic power in mW.

=============== ========== ========= ========== =============== ========== ===============
Unit            Tree cells Registers Tree, load Registers, load Tree, idle Registers, idle
=============== ========== ========= ========== =============== ========== ===============
clk trunk       77         0         0.711      0.000           0.711      0.000
clk ungated     60         251       0.314      0.534           0.314      0.445
hclk trunk      7          0         0.051      0.000           0.051      0.000
hclk ungated    31         765       0.168      0.383           0.168      0.383
bank 0          20         227       0.179      0.321           0.001      0.000
bank 1          15         227       0.133      0.322           0.001      0.000
bank 2          21         227       0.249      0.357           0.001      0.000
bank 3          15         227       0.140      0.361           0.001      0.000
bank 4          14         227       0.136      0.319           0.001      0.000
bank 5          16         227       0.143      0.320           0.001      0.000
bank 6          13         227       0.124      0.281           0.001      0.000
bank 7          15         227       0.126      0.279           0.001      0.000
bank 8          13         227       0.105      0.245           0.001      0.000
bank 9          16         227       0.119      0.246           0.001      0.000
bank 10         14         227       0.109      0.245           0.001      0.000
bank 11         17         227       0.159      0.245           0.001      0.000
bank 12         15         227       0.110      0.247           0.001      0.000
bank 13         17         227       0.159      0.245           0.001      0.000
bank 14         15         227       0.131      0.284           0.001      0.000
bank 15         16         227       0.178      0.283           0.001      0.000
control         49         1362      1.116      2.432           0.001      0.000
input           40         434       0.684      0.781           0.001      0.000
lane 0 datapath 62         1235      0.876      2.199           0.001      0.000
lane 0 slice    89         3658      2.564      6.267           0.001      0.000
lane 1 datapath 66         1224      0.725      2.180           0.001      0.000
lane 1 slice    87         3658      2.539      6.272           0.001      0.000
output          18         497       0.377      1.132           0.001      0.000
reference       57         877       0.686      1.074           0.001      0.000
scale           10         65        0.045      0.061           0.001      0.000
=============== ========== ========= ========== =============== ========== ===============

.. end generated

Results of release 1.2
----------------------

Release 1.2 (run rel12, commit a38e115, ``make signoff`` on a clean checkout) builds the
input gate from the RTL, and the tree builder gives its 434 registers a branch of 37
buffers beside them. The check gives 2.416 mW idle against 56.925 mW at full load, 4.2%,
and 3.689 mW (6.5%) with a commit pending. The registers idle at 0.829 mW, as in run eco1-d, and the
saving against eco1-d (2.596 mW) is in the clock tree ahead of the gates, 1.067 mW against
1.244 mW: the free ``clk`` leaves that hang the same 251 registers are 19 cells, against
60 in eco1-d, where the ECO had left release 1.0's leaves in place.

.. begin generated: make power-groups GROUPS_RUN="run rel12, commit a38e115"

Standard-cell power by group, run rel12, commit a38e115, TT. Dynamic power in every group but leakage.

==================================== ======= ========== ========== ===============
Group                                Cells   Load (mW)  Idle (mW)  Idle, % of load
==================================== ======= ========== ========== ===============
Clock tree ahead of the unit gates   142     1.067      1.067      1.87
Gated tree, unit gates included      773     11.738     0.013      0.02
Registers                            17658   27.951     0.829      1.46
Combinational logic                  90072   15.903     0.146      0.26
Leakage, all standard cells          108645  0.272      0.363      0.64
Standard cells                       108645  56.930     2.418      4.25
SRAMs, dynamic (Liberty)             17      38.118     0.000
SRAMs, leakage (Liberty)             17      2.191      2.191
==================================== ======= ========== ========== ===============

The 25 unit gates are counted in the gated tree: 0.055 mW at full load, 0.013 mW idle.
The power check gives 56.925 mW at full load and 2.416 mW idle, 4.2% against the limit of 15%. It adds up in single precision, the groups in double.

Clock tree and registers by unit gate, run rel12, commit a38e115, dynamic power in mW.

=============== ========== ========= ========== =============== ========== ===============
Unit            Tree cells Registers Tree, load Registers, load Tree, idle Registers, idle
=============== ========== ========= ========== =============== ========== ===============
clk trunk       65         0         0.568      0.000           0.568      0.000
clk ungated     19         251       0.207      0.540           0.207      0.445
hclk trunk      16         0         0.079      0.000           0.079      0.000
hclk ungated    42         765       0.213      0.384           0.213      0.384
bank 0          19         227       0.181      0.324           0.001      0.000
bank 1          13         227       0.133      0.322           0.001      0.000
bank 2          15         227       0.195      0.358           0.001      0.000
bank 3          15         227       0.149      0.362           0.001      0.000
bank 4          17         227       0.170      0.320           0.001      0.000
bank 5          15         227       0.143      0.323           0.001      0.000
bank 6          17         227       0.168      0.280           0.001      0.000
bank 7          15         227       0.127      0.279           0.001      0.000
bank 8          15         227       0.115      0.246           0.001      0.000
bank 9          18         227       0.122      0.245           0.001      0.000
bank 10         13         227       0.102      0.247           0.001      0.000
bank 11         16         227       0.141      0.246           0.001      0.000
bank 12         13         227       0.104      0.247           0.001      0.000
bank 13         17         227       0.154      0.246           0.001      0.000
bank 14         14         227       0.125      0.284           0.001      0.000
bank 15         17         227       0.174      0.283           0.001      0.000
control         86         1362      1.167      2.432           0.001      0.000
input           38         434       0.506      0.777           0.001      0.000
lane 0 datapath 70         1235      0.742      2.212           0.001      0.000
lane 0 slice    98         3658      2.843      6.240           0.001      0.000
lane 1 datapath 56         1224      0.678      2.198           0.001      0.000
lane 1 slice    88         3658      2.568      6.269           0.001      0.000
output          17         497       0.366      1.142           0.001      0.000
reference       59         877       0.517      1.082           0.001      0.000
scale           12         65        0.047      0.061           0.001      0.000
=============== ========== ========= ========== =============== ========== ===============

.. end generated

Idle power is 6.5% of full load, within the limit of 15%. Behind the gates only the gates'
own clock pins remain (0.013 mW). Nearly all of the 3.694 mW is in the clock tree ahead of
the gates (1.623 mW), the ungated registers (1.622 mW, of which the input stage takes 1.160
mW and the ``hclk`` registers 0.384 mW) and leakage (0.314 mW). The idle combinational power (0.124 mW) is almost all in
the input port buffers (0.106 mW) and the hold and repair buffers behind them, which carry
the bench's random data on the idle inputs. The SRAMs are stopped by their gates and draw
only their leakage.

Cause of the rise from 2.6% to 6.5%
-----------------------------------

The layout of commit c46f6b6 was built again for this record (run c46-rebuild: the synth,
floorplan, place and final targets of that commit on three threads). Its final report
matches run ci-c46f6b6 (worst setup slack -114.09 ps, TNS -13.4 ns), and its power check
gives exactly the figures of runs/own_checks_c46f6b6.txt (64.970 and 1.717 mW). Its
activity was then taken twice, with its own bench and with the bench and check of commit
d53cac9, which since commit ef0a3df puts random data on ``in_data``, ``in_tone`` and
``in_sym`` whenever ``in_valid`` is low. The three sets of tables are the same script's
output. Their idle figures, in mW:

=================================== ============== ============== ===========
Group                               c46-rebuild,   c46-rebuild,   fx16,
                                    own bench      d53cac9 bench  own bench
=================================== ============== ============== ===========
``clk`` trunk                       0.568          0.568          0.809
``clk`` leaves without a gate       0.052          0.052          0.583
``hclk`` tree                       0.240          0.240          0.231
Gated tree                          0.014          0.014          0.013
Registers                           0.460          0.460          1.622
Combinational logic                 0.003          0.238          0.124
Leakage                             0.381          0.381          0.314
Standard cells, idle                1.719          1.954          3.696
Standard cells, full load           64.979         64.979         57.224
Ratio in the check                  2.6%           3.0%           6.5%
=================================== ============== ============== ===========

The largest change is the input stage. On c46f6b6 its 642 registers and 43 tree cells sat
behind the ``input`` gate and took 0.000 and 0.001 mW idle. On fx16 they run on ``clk``.
The registers take 1.160 mW, and 41 of the 42 leaves without a gate clock them (0.580 mW).
The registers rise by 1.162 mW and the leaves by 0.531 mW, which against c46f6b6's full
load of 64.979 mW is 1.79 and 0.82 points. This is commit aadf848, which dropped the input
gate because its enable could not meet the input budget (doc/spec.rst, Floorplan).

The trunk ahead of the gates grew from 69 to 80 cells and from 0.568 to 0.809 mW (0.37
points). On c46f6b6 it fed 25 gates and 7 leaves, on fx16 24 gates and 42 leaves, so most of
the growth follows the input stage's leaves too. The tree behind the gates takes 0.014 and
0.013 mW, so the placement of the gates does not show in the idle figure.

The bench's data on the idle inputs adds 0.235 mW on c46f6b6, all in combinational logic
(port, hold and repair buffers). On fx16 the combinational logic takes 0.124 mW idle in the
same kind of buffers, against 0.003 mW on c46f6b6 with its own bench, which is 0.19
points. Leakage fell by 0.067 mW, with 3,327 fewer standard cells (-0.10 points).

Full load fell from 64.979 to 57.224 mW. The gated tree went from 942 to 696 cells and from
15.755 to 10.915 mW, and combinational logic from 96,154 to 93,030 cells and from 19.778 to
16.304 mW. The bench does not change it (64.979 mW with either bench on c46f6b6). At
c46f6b6's full load, fx16's idle power would give 5.7%, so the smaller denominator adds the
last 0.77 points. Which change of the flow made the gated tree smaller was not looked into.

=========================================== ========
Share of the rise, in points of the ratio   Points
=========================================== ========
Input-stage registers on ``clk``            1.79
Their leaf buffers                          0.82
Larger ``clk`` trunk                        0.37
Bench data on the idle inputs               0.19
Leakage, ``hclk`` and gated trees           -0.12
Smaller full load                           0.77
Total, 2.65% to 6.46%                       3.81
=========================================== ========

The ratios in this table are those of the groups, in double precision, and the rows are
rounded.

Tables of run c46-rebuild
-------------------------

Written by ``make power-groups`` and pasted unchanged, like those of run fx16. The SAIFs
with c46f6b6's own bench come from that commit's simulation, which dumps every pin (463,162
pin activities). Its ``make check-power`` stops with the present simulator and timer (see
below), so they were trimmed by the present ``checks/saif_window.py`` and the power
computed by the present ``checks/power.tcl``. The SAIFs with d53cac9's bench come from that
commit's ``make check-power`` on the netlist of run c46-rebuild (``BENCH PASS``, 116,959
drivers, all annotated).

.. begin generated: make power-groups GROUPS_RUN="run c46-rebuild, commit c46f6b6 and its bench"

Standard-cell power by group, run c46-rebuild, commit c46f6b6 and its bench, TT. Dynamic power in every group but leakage.

==================================== ======= ========== ========== ===============
Group                                Cells   Load (mW)  Idle (mW)  Idle, % of load
==================================== ======= ========== ========== ===============
Clock tree ahead of the unit gates   120     0.861      0.861      1.33
Gated tree, unit gates included      942     15.755     0.014      0.02
Registers                            17658   28.292     0.460      0.71
Combinational logic                  96154   19.778     0.003      0.00
Leakage, all standard cells          114874  0.294      0.381      0.59
Standard cells                       114874  64.979     1.719      2.65
SRAMs, dynamic (Liberty)             17      38.118     0.000
SRAMs, leakage (Liberty)             17      2.191      2.191
==================================== ======= ========== ========== ===============

The 25 unit gates are counted in the gated tree: 0.055 mW at full load, 0.014 mW idle.
The power check gives 64.970 mW at full load and 1.717 mW idle, 2.6% against the limit of 15%. It adds up in single precision, the groups in double.

Clock tree and registers by unit gate, run c46-rebuild, commit c46f6b6 and its bench, dynamic power in mW.

=============== ========== ========= ========== =============== ========== ===============
Unit            Tree cells Registers Tree, load Registers, load Tree, idle Registers, idle
=============== ========== ========= ========== =============== ========== ===============
clk trunk       69         0         0.568      0.000           0.568      0.000
clk ungated     7          43        0.052      0.076           0.052      0.076
hclk trunk      10         0         0.061      0.000           0.061      0.000
hclk ungated    34         765       0.180      0.383           0.180      0.383
bank 0          16         227       0.234      0.324           0.001      0.000
bank 1          14         227       0.162      0.326           0.001      0.000
bank 2          14         227       0.255      0.370           0.001      0.000
bank 3          13         227       0.199      0.368           0.001      0.000
bank 4          16         227       0.263      0.334           0.001      0.000
bank 5          12         227       0.199      0.340           0.001      0.000
bank 6          14         227       0.218      0.294           0.001      0.000
bank 7          12         227       0.184      0.292           0.001      0.000
bank 8          12         227       0.159      0.257           0.001      0.000
bank 9          12         227       0.149      0.256           0.001      0.000
bank 10         26         227       0.272      0.253           0.001      0.000
bank 11         19         227       0.211      0.254           0.001      0.000
bank 12         13         227       0.142      0.254           0.001      0.000
bank 13         18         227       0.180      0.251           0.001      0.000
bank 14         12         227       0.145      0.290           0.001      0.000
bank 15         20         227       0.234      0.288           0.001      0.000
control         70         1362      1.251      2.423           0.001      0.000
input           43         642       0.761      1.248           0.001      0.000
lane 0 datapath 92         1235      1.294      2.259           0.001      0.000
lane 0 slice    159        3658      3.504      6.315           0.001      0.000
lane 1 datapath 69         1224      0.896      2.212           0.001      0.000
lane 1 slice    177        3658      3.684      6.316           0.001      0.000
output          31         497       0.480      1.167           0.001      0.000
reference       51         877       0.620      1.079           0.001      0.000
scale           7          65        0.057      0.062           0.001      0.000
=============== ========== ========= ========== =============== ========== ===============

.. end generated

.. begin generated: make power-groups GROUPS_RUN="run c46-rebuild, commit c46f6b6, bench of d53cac9"

Standard-cell power by group, run c46-rebuild, commit c46f6b6, bench of d53cac9, TT. Dynamic power in every group but leakage.

==================================== ======= ========== ========== ===============
Group                                Cells   Load (mW)  Idle (mW)  Idle, % of load
==================================== ======= ========== ========== ===============
Clock tree ahead of the unit gates   120     0.861      0.861      1.33
Gated tree, unit gates included      942     15.755     0.014      0.02
Registers                            17658   28.292     0.460      0.71
Combinational logic                  96154   19.778     0.238      0.37
Leakage, all standard cells          114874  0.294      0.381      0.59
Standard cells                       114874  64.979     1.954      3.01
SRAMs, dynamic (Liberty)             17      38.118     0.000
SRAMs, leakage (Liberty)             17      2.191      2.191
==================================== ======= ========== ========== ===============

The 25 unit gates are counted in the gated tree: 0.055 mW at full load, 0.014 mW idle.
The power check gives 64.970 mW at full load and 1.952 mW idle, 3.0% against the limit of 15%. It adds up in single precision, the groups in double.

Clock tree and registers by unit gate, run c46-rebuild, commit c46f6b6, bench of d53cac9, dynamic power in mW.

=============== ========== ========= ========== =============== ========== ===============
Unit            Tree cells Registers Tree, load Registers, load Tree, idle Registers, idle
=============== ========== ========= ========== =============== ========== ===============
clk trunk       69         0         0.568      0.000           0.568      0.000
clk ungated     7          43        0.052      0.076           0.052      0.076
hclk trunk      10         0         0.061      0.000           0.061      0.000
hclk ungated    34         765       0.180      0.383           0.180      0.383
bank 0          16         227       0.234      0.324           0.001      0.000
bank 1          14         227       0.162      0.326           0.001      0.000
bank 2          14         227       0.255      0.370           0.001      0.000
bank 3          13         227       0.199      0.368           0.001      0.000
bank 4          16         227       0.263      0.334           0.001      0.000
bank 5          12         227       0.199      0.340           0.001      0.000
bank 6          14         227       0.218      0.294           0.001      0.000
bank 7          12         227       0.184      0.292           0.001      0.000
bank 8          12         227       0.159      0.257           0.001      0.000
bank 9          12         227       0.149      0.256           0.001      0.000
bank 10         26         227       0.272      0.253           0.001      0.000
bank 11         19         227       0.211      0.254           0.001      0.000
bank 12         13         227       0.142      0.254           0.001      0.000
bank 13         18         227       0.180      0.251           0.001      0.000
bank 14         12         227       0.145      0.290           0.001      0.000
bank 15         20         227       0.234      0.288           0.001      0.000
control         70         1362      1.251      2.423           0.001      0.000
input           43         642       0.761      1.248           0.001      0.000
lane 0 datapath 92         1235      1.294      2.259           0.001      0.000
lane 0 slice    159        3658      3.504      6.315           0.001      0.000
lane 1 datapath 69         1224      0.896      2.212           0.001      0.000
lane 1 slice    177        3658      3.684      6.316           0.001      0.000
output          31         497       0.480      1.167           0.001      0.000
reference       51         877       0.620      1.079           0.001      0.000
scale           7          65        0.057      0.062           0.001      0.000
=============== ========== ========= ========== =============== ========== ===============

.. end generated

Results of release 1.3
----------------------

Release 1.3 (run rel13, commit 37a1708, ``make signoff`` on a clean checkout) adds 89
spare modules whose inputs are tied low, so they draw leakage only: the spare flops
count among the registers (17,836 against 17,658) with no dynamic power. The check
gives 2.374 mW idle against 57.584 mW at full load, 4.1%, and 3.757 mW (6.5%) with a
commit pending. Against run rel12 the tree behind the unit gates draws 0.46 mW more at
full load (12.202 against 11.738 mW, with 783 cells against 773); idle it is unchanged.
The cause of the rise was not traced.

.. begin generated: make power-groups GROUPS_RUN="run rel13, commit 37a1708"

Standard-cell power by group, run rel13, commit 37a1708, TT. Dynamic power in every group but leakage.

==================================== ======= ========== ========== ===============
Group                                Cells   Load (mW)  Idle (mW)  Idle, % of load
==================================== ======= ========== ========== ===============
Clock tree ahead of the unit gates   122     1.016      1.016      1.76
Gated tree, unit gates included      783     12.202     0.013      0.02
Registers                            17836   27.949     0.829      1.44
Combinational logic                  91793   16.143     0.139      0.24
Leakage, all standard cells          110534  0.281      0.378      0.66
Standard cells                       110534  57.591     2.376      4.13
SRAMs, dynamic (Liberty)             17      38.118     0.000
SRAMs, leakage (Liberty)             17      2.191      2.191
==================================== ======= ========== ========== ===============

The 25 unit gates are counted in the gated tree: 0.055 mW at full load, 0.013 mW idle.
The power check gives 57.584 mW at full load and 2.374 mW idle, 4.1% against the limit of 15%. It adds up in single precision, the groups in double.

Clock tree and registers by unit gate, run rel13, commit 37a1708, dynamic power in mW.

=============== ========== ========= ========== =============== ========== ===============
Unit            Tree cells Registers Tree, load Registers, load Tree, idle Registers, idle
=============== ========== ========= ========== =============== ========== ===============
clk trunk       59         0         0.570      0.000           0.570      0.000
clk ungated     19         251       0.206      0.538           0.206      0.446
hclk trunk      10         0         0.065      0.000           0.065      0.000
hclk ungated    34         765       0.175      0.383           0.175      0.383
bank 0          19         227       0.190      0.324           0.001      0.000
bank 1          16         227       0.146      0.322           0.001      0.000
bank 2          19         227       0.218      0.358           0.001      0.000
bank 3          14         227       0.160      0.360           0.001      0.000
bank 4          15         227       0.158      0.322           0.001      0.000
bank 5          15         227       0.144      0.322           0.001      0.000
bank 6          17         227       0.160      0.279           0.001      0.000
bank 7          15         227       0.129      0.280           0.001      0.000
bank 8          12         227       0.113      0.248           0.001      0.000
bank 9          17         227       0.129      0.245           0.001      0.000
bank 10         13         227       0.109      0.247           0.001      0.000
bank 11         13         227       0.133      0.246           0.001      0.000
bank 12         13         227       0.106      0.247           0.001      0.000
bank 13         18         227       0.157      0.245           0.001      0.000
bank 14         15         227       0.120      0.286           0.001      0.000
bank 15         15         227       0.163      0.283           0.001      0.000
control         89         1362      1.231      2.434           0.001      0.000
input           43         434       0.616      0.778           0.001      0.000
lane 0 datapath 64         1235      0.737      2.220           0.001      0.000
lane 0 slice    99         3658      2.846      6.239           0.001      0.000
lane 1 datapath 70         1224      0.757      2.190           0.001      0.000
lane 1 slice    89         3658      2.559      6.274           0.001      0.000
output          27         497       0.396      1.142           0.001      0.000
reference       47         877       0.660      1.075           0.001      0.000
scale           9          65        0.068      0.061           0.001      0.000
=============== ========== ========= ========== =============== ========== ===============

.. end generated

Making the tables again
-----------------------

On the final layout, after ``make check-power``::

    make power-groups GROUPS_RUN="run NAME, commit SHA"

The target reads ``load.saif``, ``idle.saif`` and ``power.txt`` in
``$(BUILD)/checks/own/power`` and writes there ``groups.rst`` (the tables above),
``groups.txt`` (its log, with FIGURE lines and PASS or FAIL) and ``groups_instances.txt``
(one line an instance, for comparing layouts). ``POWER_OUT`` and ``POWER_GROUPS_OUT`` move
the inputs and outputs, and ``GROUPS_RUN`` must name the run. On run fx16 it takes about
five minutes on three threads. The tables above were made with::

    make power-groups GROUPS_RUN="run fx16, commit d53cac9" STA="sta -no_splash -threads 3 -exit"

and, for run c46-rebuild, with ``BUILD``, ``POWER_OUT`` and ``POWER_GROUPS_OUT`` set to its
build and activity. For a new layout, ``groups.rst`` replaces the generated part of run
fx16 above, and the text that quotes its figures is brought in line.

The script was seen to fail on two bad inputs. Without the idle SAIF it stops at once::

    $ make power-groups POWER_OUT=build/cases/missing_saif GROUPS_RUN="run fx16, commit d53cac9, idle SAIF removed"
    FAIL power groups: no idle activity build/cases/missing_saif/idle.saif
    make: *** [checks/checks.mk:120: power-groups] Error 1

With run fx16's SAIFs against the power report of run c46-rebuild, the totals disagree::

    FAIL power groups: the load total is 57.218 mW here and 64.970 mW in build/cases/mismatch/power.txt
    FAIL power groups: the idle total is 3.694 mW here and 1.717 mW in build/cases/mismatch/power.txt
    make: *** [checks/checks.mk:120: power-groups] Error 1

Not done or not checked
-----------------------

* The ``make check-power`` of commit c46f6b6 does not run to the end with the present
  simulator and timer. It expects ``BENCH PASS`` on the log's last line, where Verilator
  5.046 now writes its report, and it fails on the 16 tie cells without parasitics. Its
  simulation ran and passed, and its last two steps were replaced as described above.
* The early sign-off, floorplan, test-case and constraint targets of c46f6b6's
  ``ci-flow`` were not run for run c46-rebuild. They do not change the layout.
* The SAIFs of run fx16 are those of its recorded check, not made again.
* Which change of the flow made fx16's gated tree and combinational logic smaller was not
  looked into.
* The split of the input stage's register power into clock pins and data was not made.
* Glitch power is not modelled, and the SRAMs carry their Liberty figures only.
* The ``hclk`` registers (0.384 mW) and tree (0.231 mW) have no gate. A gate on them was
  not tried.
