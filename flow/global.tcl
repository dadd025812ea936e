source $::env(FLOW_DIR)/open.tcl

# placement runs on to 3% overflow, because at the usual 10% cells stayed inside the partitions
# at the top and their buffers were legalized far away
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -overflow 0.03

# Guide regions serve global placement alone. The legalizer keeps every cell outside a region's
# group out of its rows, and synthesis leaves most gates without the names of their modules, so
# these regions go before any legalization.
set block [ord::get_db_block]
foreach name $::env(GUIDE_REGIONS) {
  set region [$block findRegion $name]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# scan chains by location
# One chain for each clock, in rows from south to north, each row taken in the opposite direction
# to the one before. SDFH has only QN, so the chain inverts at every flop.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the clock port behind a register, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock in_port out_port
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port [[$inst findITerm CLK] getNet]] eq $clock} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $row_height}]
      lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
  }

  # lsort is stable, so the second sort keeps the order within each row
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set previous [[$block findBTerm $in_port] getNet]
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the scan output was tied low in the netlist, and its tie cell goes
  set scan_out [$block findBTerm $out_port]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    $scan_out disconnect
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
  puts "scan: [llength $flops] flops of $clock stitched from $in_port to $out_port"
}

write_db $::env(RESULTS_DIR)/5_global.odb
write_def $::env(RESULTS_DIR)/5_global.def

# the stitched netlist, which CI proves equal to the RTL
write_verilog $::env(RESULTS_DIR)/5_global.v
