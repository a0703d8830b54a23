# Sign-off of the rfi_canceller block; the limits come from the specification
include = "signoff/rfi_canceller.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rfi_canceller/synth/rfi_canceller.v"
def = "build/rfi_canceller/final/rfi_canceller.def"
gds = "build/rfi_canceller/final/rfi_canceller.gds"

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

# Scan chains are stitched after placement and again after the clock tree
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and stitched again in clock-tree order once the tree is built"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Clock-domain crossings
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
from = ["u_config.held_windows", "u_config.held_step", "u_config.held_init", "u_config.held_clear", "u_config.held_count_clear", "u_config.held_inject_bits", "u_config.held_inject_banks"]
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

# Hand-off views: the committed abstract and timing models against those that make views
# builds from the routed layout
[[rebuilt]]
committed = "views/rfi_canceller.lef"
built = "build/rfi_canceller/views/rfi_canceller.lef"

[[rebuilt]]
committed = "views/rfi_canceller_*.lib"
built = "build/rfi_canceller/views/rfi_canceller_*.lib"

# The workload again with the idle clock-gate probe, which is bound to the kit's clock-gate cell
[[extra_bench]]
top = "rfi_canceller_tb"
files = ["model/rfi_model_pkg.sv", "tb/rfi_tb_pkg.sv", "tb/rfi_canceller_tb.sv", "tb/rfi_gate_probe.sv"]
plusargs = ["+test=workload +seed=1"]

# A commit written in mid-symbol while the input gate is open for its take, against a tone
# that reads an uncorrectable word
[[extra_bench]]
top = "rfi_commit_traffic_tb"
files = ["model/rfi_model_pkg.sv", "tests/units/rfi_commit_traffic_tb.sv"]
plusargs = ["+seed=1"]

# Each write gate's openings and the stored rows of register file slices at LANES = 2 and 4, edge by edge
[[extra_bench]]
top = "rfi_regfile_write_tb"
files = ["tests/units/rfi_regfile_write_tb.sv"]
plusargs = ["+seed=1"]

# Latency and symbol time unchanged, and full-load standard-cell power at most release 2.0's
# 46.0 mW (power_mw less macro_power_mw)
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
max = 46.0
