# Queenstown-RFI canceller: the specification's limits for the block level
kind = "block"
kit = "asap7"

# Planned size is about 85,000 placed cells; this is a ceiling at twice that
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for static IR drop, at full access
[power]
macro_mw = { fakeram7_2048x39 = 5.0, fakeram_256x128 = 3.0 }

[timing]
# Every crossing and asynchronous input is bounded by one core period
max_delay_ns = 0.709

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.021]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "hclk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Input stream, west edge, from the FFT reorder
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Output stream, east edge, to the vectoring canceller
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AHB-Lite, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# The AHB reset is released in step with hclk and timed like the bus inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"

# Tester budgets in scan shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Latency from a tone's first sample in to its first cancelled sample out
[[goal]]
figure = "bench_max_latency_cycles"
max = 32

# A 4,096-tone symbol with 2,048 windowed tones must fit the 29,375-cycle symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 29375

# Outline fixed at RTL freeze: die 488.268 x 245.970 um (core 484.272 x 242.190 um, 2:1 at 62%)
[[goal]]
figure = "die_area_um2"
max = 120100
