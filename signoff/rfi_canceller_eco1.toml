# Sign-off of ECO 1 on release 1.0: a clock gate for the input stage (doc/spec.rst, Clocking)
# The limits are the block's; the RTL and bench are the patched copy that make eco-source
# writes from eco/input_gate.patch, and the layout is the ECO stage's on release 1.0's
# routed database.
include = "signoff/rfi_canceller.limits.toml"
name = "rfi_canceller-eco1"
design = "eco/design.json"
patience = 3

[files]
synth = "build/rfi_canceller-eco1/synth/rfi_canceller.v"
def = "build/rfi_canceller-eco1/final/rfi_canceller.def"
gds = "build/rfi_canceller-eco1/final/rfi_canceller.gds"

# The ECO starts from release 1.0's routed layout and keeps its ports, pins and outline, and
# every cell of it in place but 18 leaf buffers that clocked gated registers alone
[frozen]
start = "build/rfi_canceller/final/rfi_canceller.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_leaf_42_clk", "clkbuf_leaf_43_clk", "clkbuf_leaf_44_clk", "clkbuf_leaf_47_clk",
          "clkbuf_leaf_48_clk", "clkbuf_leaf_49_clk", "clkbuf_leaf_51_clk", "clkbuf_leaf_52_clk",
          "clkbuf_leaf_53_clk", "clkbuf_leaf_54_clk", "clkbuf_leaf_58_clk", "clkbuf_leaf_65_clk",
          "clkbuf_leaf_69_clk", "clkbuf_leaf_75_clk", "clkbuf_leaf_76_clk", "clkbuf_leaf_80_clk",
          "clkbuf_leaf_85_clk", "clkbuf_leaf_97_clk"]
reason = "these release 1.0 leaf buffers clocked only registers that the ECO moves behind the input gate, so they are removed rather than left toggling with no load"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Project models: writes overwrite, unlike the kit's
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Clock-domain crossings, as in release 1.0
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage1"]
reason = "the core reset is asserted and released through the three-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_request", "u_config.commit_ack", "u_config.count_request", "u_config.count_ack", "u_control.sweep_running", "u_core_reset.sync_stage3"]
reason = "four-phase commit and count handshakes, and the status bits read over AHB, each through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_windows", "u_config.held_step", "u_config.held_init", "u_config.held_clear", "u_config.held_inject_bits", "u_config.held_inject_banks"]
reason = "the held copy is loaded with the commit request and stays still until the acknowledge returns; the core takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot"]
to = ["u_ahb.hrdata"]
reason = "the count snapshot is loaded before the count acknowledge rises and stays still while it is high; the bus reads it only after the synchronized acknowledge"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers every transfer alike and has no burst logic, so SEQ and NONSEQ, and IDLE and BUSY, need not be told apart"

# Hand-off views of release 1.1, built by make views from the ECO's routed layout
[[rebuilt]]
committed = "views/eco1/rfi_canceller.lef"
built = "build/rfi_canceller-eco1/views/rfi_canceller.lef"

[[rebuilt]]
committed = "views/eco1/rfi_canceller_*.lib"
built = "build/rfi_canceller-eco1/views/rfi_canceller_*.lib"

# The workload again with the idle clock-gate probe, on the patched bench
[[extra_bench]]
top = "rfi_canceller_tb"
files = ["model/rfi_model_pkg.sv", "build/rfi_canceller-eco1/src/tb/rfi_tb_pkg.sv", "build/rfi_canceller-eco1/src/tb/rfi_canceller_tb.sv", "tb/rfi_gate_probe.sv"]
plusargs = ["+test=workload +seed=1"]

# ECO 1's own targets that the command measures: latency and symbol unchanged, and full-load
# standard-cell power at most 1% above run rel1's 56.70 mW (power_mw less macro_power_mw)
[[goal]]
figure = "bench_min_latency_cycles"
min = 30
max = 30

[[goal]]
figure = "bench_max_latency_cycles"
min = 31
max = 31

[[goal]]
figure = "bench_symbol_cycles"
min = 24576
max = 24576

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 57.27

# ECO 1: a commit written in the middle of a symbol leaves the active initial coefficient alone
# until its in_sym tone, while the input clock gate is open for take_armed; tones before it
# read an uncorrectable word with the old one. Catches mutant 109 (tests/units/rfi_commit_traffic_tb.sv)
[[extra_bench]]
top = "rfi_commit_traffic_tb"
files = ["model/rfi_model_pkg.sv", "tests/units/rfi_commit_traffic_tb.sv"]
plusargs = ["+seed=1"]
