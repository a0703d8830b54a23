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
