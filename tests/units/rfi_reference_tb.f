rtl/rfi_pkg.sv
model/rfi_model_pkg.sv
rtl/rfi_compress_4to2.sv
rtl/rfi_compress_3to2.sv
rtl/rfi_csa_tree.sv
rtl/rfi_booth_pp.sv
rtl/rfi_mul.sv
rtl/rfi_recip.sv
rtl/rfi_reference.sv
tests/units/rfi_reference_tb.sv
