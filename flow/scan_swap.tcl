# Scan flops in place of the plain ones
#
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive, under the same name.
# The masters differ in their pins, so each flop is made anew rather than swapped. SE goes
# to scan_en, whose buffer tree is built by repair; SI stays open until the chains are
# stitched after the first global placement. Flops of the reset synchronizer stay plain.


set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded $::env(SCAN_EXCLUDE)

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QNx([0-9])_} $master_name {SDF\1x\2_} scan_name]} {
    continue
  }
  if {[string match $excluded $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin $scan_name for $name."
  }

  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
# The new flops lost the exceptions that named the old ones, so the constraints are read again
read_sdc $::env(FLOW_SDC)

utl::report "Scan swap: $swapped flops now scan flops, $kept kept plain as $excluded"
