{
 "top": "rfi_canceller",
 "files": [
  "build/rfi_canceller-eco2/src/rtl/rfi_pkg.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_sync.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_reset_sync.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_ahb_regs.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_config_cdc.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_clock_gate.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_coef_sram_wrap.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_scale_sram_wrap.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_secded_enc.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_secded_syndrome.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_secded_dec.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_coef_bank.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_scale_mem.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_regfile.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_booth_pp.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_compress_3to2.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_compress_4to2.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_csa_tree.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_mul.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_cmul.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_lane.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_recip.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_reference.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_input.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_control.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_output.sv",
  "build/rfi_canceller-eco2/src/rtl/rfi_canceller.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "rfi_canceller_tb",
  "files": [
   "model/rfi_model_pkg.sv",
   "build/rfi_canceller-eco2/src/tb/rfi_tb_pkg.sv",
   "build/rfi_canceller-eco2/src/tb/rfi_canceller_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=windows",
   "+test=backpressure",
   "+test=overlap",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=both_resets",
   "+test=commit",
   "+test=registers",
   "+test=ecc",
   "+test=renorm",
   "+test=stalls"
  ]
 },
 "spec": "build/rfi_canceller-eco2/src/doc/spec.rst",
 "model": "model/rfi_model_pkg.sv",
 "macros": [
  "fakeram7_2048x39",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A study of a single-chip high-speed multiplier for real-time digital signal processing (radix-4 Booth recoding)",
   "A high-performance multiplier using m-GDI compressor circuits (4:2 compressors)",
   "Design of a high-speed two's complement adder using redundant-binary arithmetic"
  ]
 }
}