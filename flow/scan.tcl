source $::env(FLOW_DIR)/open.tcl

# scan flops
# Each plain flop but the synchronizers' first stages becomes its SDFH twin of the same drive and
# threshold, on the same nets and in the same placement group. Until the chains are stitched after
# global placement, every SI takes the flop's own QN, which keeps the placer from pulling the
# flops towards scan_in.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    set exempt 0
    foreach pattern $::env(SCAN_EXEMPT) {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      lappend flops $inst
    }
  }
}
foreach inst $flops {
  set name [$inst getName]
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
}
global_connect
puts "scan: [llength $flops] flops swapped"

write_db $::env(RESULTS_DIR)/4_scan.odb
write_def $::env(RESULTS_DIR)/4_scan.def
