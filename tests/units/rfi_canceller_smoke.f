model/rfi_model_pkg.sv
-f rtl/rfi_canceller.f
-f rtl/sim/sim.f
tests/units/rfi_canceller_smoke_tb.sv
