read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result {passed message} {
  global failures
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc micron {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP CORE_SPACER}} {
    lappend cells $inst
  }
}

# utilization
# cells and macros over the core, taps left out
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
if {$target eq ""} {
  result 1 [format "utilization %.1f%%, no target at this level" $utilization]
} else {
  result [expr {abs($utilization - $target) <= $tolerance}] \
    [format "utilization %.1f%% against %s%% within %s points" $utilization $target $tolerance]
  result [expr {$::env(CORE_UTILIZATION) == $target}] "outline set for $::env(CORE_UTILIZATION)%"
}

# macros
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
set grid [$tech getManufacturingGrid]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set alone 1
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      set alone 0
    }
  }
  result [expr {$inside && $on_grid && $fixed && $alone}] "macro $name inside the core, on grid, fixed and apart"

  # pins face the datapath: every signal pin of a memory lies on the edge nearer the core centre,
  # and partitions, with pins on several edges, are left out
  set west 0
  set east 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin_box xMax] == [$box xMax]} {
      incr east
    } else {
      incr other
    }
  }
  if {$other == 0 && $west + $east > 0 && ($west == 0 || $east == 0)} {
    set facing [expr {$west > 0 ? "west" : "east"}]
    set wanted [expr {([$box xMin] + [$box xMax]) / 2 < $core_centre ? "east" : "west"}]
    result [expr {$facing eq $wanted}] "macro $name ([$inst getOrient]) has its pins facing $facing, the datapath lies $wanted"
  }

  # keep-outs: a hard blockage over the macro and its halo, and no cell in that area
  set guarded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$box xMin] - $halo_x && [$area xMax] >= [$box xMax] + $halo_x
        && [$area yMin] <= [$box yMin] - $halo_y && [$area yMax] >= [$box yMax] + $halo_y} {
      set guarded 1
    }
  }
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keep_out]} {
      incr intruders
    }
  }
  result [expr {$guarded && $intruders == 0}] "macro $name has a blockage over its halo and $intruders cells in it"
}

# supply rings
# each memory column has a VDD and a VSS side on m5 beside it, in its halo, over its whole height
if {$::env(MACRO_RINGS) eq "yes"} {
  foreach inst $macros {
    set box [$inst getBBox]
    set found {}
    foreach net_name {VDD VSS} {
      foreach wire [[$block findNet $net_name] getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"
              && [$shape xMax] <= [$box xMin] && [$shape xMin] >= [$box xMin] - $halo_x
              && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
            lappend found $net_name
          }
        }
      }
    }
    result [expr {"VDD" in $found && "VSS" in $found}] "macro [$inst getName] inside a supply ring ([lsort -unique $found])"
  }
}

# pin sides
set die [$block getDieArea]
foreach rule $::env(PIN_SIDES) {
  lassign [split $rule :] pattern side
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set pin_box [$bterm getBBox]
    set edge [dict get {
      left xMin right xMax bottom yMin top yMax
    } $side]
    if {[$pin_box $edge] != [$die $edge]} {
      lappend misplaced [$bterm getName]
    }
  }
  result [expr {$count > 0 && [llength $misplaced] == 0}] \
    "pins $pattern on the $side edge ($count pins, [llength $misplaced] elsewhere [lrange $misplaced 0 2])"
}

# buses whose bits run west to east in order
foreach bus $::env(ORDERED_BUSES) {
  set previous -1
  set count 0
  set out_of_order 0
  while {[set bterm [$block findBTerm "$bus\[$count\]"]] ne "NULL"} {
    set x [[$bterm getBBox] xMin]
    if {$x <= $previous} {
      incr out_of_order
    }
    set previous $x
    incr count
  }
  result [expr {$count > 0 && $out_of_order == 0}] "bus $bus in bit order from west to east ($count bits, $out_of_order out of order)"
}

# routing layers
# the top layer is the specification's, read from the level's locked limits
set limits [open signoff/$::env(DESIGN_NAME).limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$highest eq $top_layer && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "routing layers up to $highest, setting $::env(MAX_ROUTING_LAYER), limit $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
result [expr {$high_pins == 0}] "no pin above $top_layer ($high_pins)"

# scan
# every register but the synchronizers is a scan flop, and each chain runs from scan_in to scan_out through all of them;
# buffers and inverters that repair put on a chain are followed
set plain 0
set scan_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master_name]} {
    set exempt 0
    foreach pattern $::env(SCAN_EXEMPT) {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      incr plain
    }
  }
}
result [expr {$plain == 0}] "every register a scan flop ([llength $scan_flops] scan, $plain plain)"

# the nets that a net reaches through buffers and inverters, nearest first
proc reached_nets {net} {
  set reached [list $net]
  for {set index 0} {$index < [llength $reached] && $index < 64} {incr index} {
    foreach iterm [[lindex $reached $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $reached} {
          lappend reached $output
        }
      }
    }
  }
  return $reached
}

set chained 0
set chains 0
foreach scan_in [$block getBTerms] {
  if {![string match scan_in* [$scan_in getName]]} {
    continue
  }
  set out_name [string map {scan_in scan_out} [$scan_in getName]]
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && !$ended && $length <= [llength $scan_flops]} {
    set next "NULL"
    foreach reached [reached_nets $net] {
      foreach bterm [$reached getBTerms] {
        if {[$bterm getName] eq $out_name} {
          set ended 1
        }
      }
      foreach iterm [$reached getITerms] {
        set inst [$iterm getInst]
        if {$next eq "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm QN] getNet]
          incr length
        }
      }
    }
    if {!$ended} {
      set net $next
    }
  }
  if {$length > 0} {
    incr chains
    incr chained $length
    result $ended "chain [$scan_in getName] to $out_name through $length flops"
  }
}
result [expr {$chained == [llength $scan_flops]}] "$chains chains hold $chained of [llength $scan_flops] scan flops"

# legal placement
result [expr {![catch {check_placement} message]}] "placement legal"

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
