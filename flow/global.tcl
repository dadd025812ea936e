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

# a net that nothing reads goes, with each cell that then drives nothing but unread nets
proc remove_unread {net_name} {
  set block [ord::get_db_block]
  set removed 0
  set pending [list $net_name]
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set read 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set read 1
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$read} {
      continue
    }
    foreach inst $drivers {
      set inputs {}
      set dead 1
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          lappend inputs [$other getName]
        } elseif {[$iterm isOutputSignal] && $other ne $net} {
          set dead 0
        }
      }
      if {$dead} {
        odb::dbInst_destroy $inst
        incr removed
        lappend pending {*}$inputs
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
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

  # The netlist ties the scan output low, through a buffer at the port. The port moves to the
  # chain, and the cells that drove it go, or sign-off finds a second driver on scan_out.
  set scan_out [$block findBTerm $out_port]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && $tie_net ne $previous} {
    puts "scan: [remove_unread [$tie_net getName]] cells that tied $out_port removed"
  }
  puts "scan: [llength $flops] flops of $clock stitched from $in_port to $out_port"
}

write_db $::env(RESULTS_DIR)/5_global.odb
write_def $::env(RESULTS_DIR)/5_global.def

# the stitched netlist, which CI proves equal to the RTL
write_verilog $::env(RESULTS_DIR)/5_global.v
