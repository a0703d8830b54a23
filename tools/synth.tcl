# Synthesis of the block at the slow corner (SS, 0.63 V, 100 C)

set platform $env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# Libraries: LVT first, so that times are in ps and capacitances in fF
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro $env(MACROS) {
  read_liberty $libs/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells kept out of the netlist (tools.mk)
set_dont_use $env(BARRED_CELLS)

# Registers keep their names and polarity for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules, so every cell name carries its unit for placement regions
set_keep_hierarchy -all -min_size 0
set_flatten_separator .

set options {}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl -top $env(SYNTH_TOP) {*}$options {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Inner stages guide the equivalence proof of the routed netlist
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns >> $out/wns.txt
write_netlist -flat -paths $out/$env(SYNTH_TOP).v
write_register_record -flat $out/registers.tsv
