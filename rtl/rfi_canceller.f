rtl/rfi_pkg.sv
rtl/rfi_sync.sv
rtl/rfi_reset_sync.sv
rtl/rfi_ahb_regs.sv
rtl/rfi_config_cdc.sv
rtl/rfi_clock_gate.sv
rtl/rfi_coef_sram_wrap.sv
rtl/rfi_scale_sram_wrap.sv
rtl/rfi_secded_enc.sv
rtl/rfi_secded_syndrome.sv
rtl/rfi_secded_dec.sv
rtl/rfi_coef_bank.sv
rtl/rfi_scale_mem.sv
rtl/rfi_regfile.sv
rtl/rfi_booth_pp.sv
rtl/rfi_compress_3to2.sv
rtl/rfi_compress_4to2.sv
rtl/rfi_csa_tree.sv
rtl/rfi_mul.sv
rtl/rfi_cmul.sv
rtl/rfi_lane.sv
rtl/rfi_recip.sv
rtl/rfi_reference.sv
rtl/rfi_input.sv
rtl/rfi_control.sv
rtl/rfi_output.sv
rtl/rfi_canceller.sv
