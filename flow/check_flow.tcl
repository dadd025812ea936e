foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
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

# constraints
# The constraints are read inside a capture, because a pattern that matches nothing is only a
# warning and the session would go on without the constraint.
set read_failed [catch {with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}} read_error]
if {$read_failed} {
  set sdc_messages $read_error
}
puts -nonewline $sdc_messages
set unmatched [regexp -all -line -nocase {not found|matches nothing|keeps nothing} $sdc_messages]
result [expr {!$read_failed && $unmatched == 0}] \
  "constraints of $::env(SDC_FILE) in mode $::env(SIGNOFF_MODE) read with every pattern matched ($unmatched unmatched)"

with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
puts -nonewline $unconstrained
set endpoints [regexp -all -line {^\s+\S+\s*$} $unconstrained]
result [expr {[string trim $unconstrained] eq ""}] "no unconstrained endpoint ($endpoints listed)"

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
    && [$box xMax] % $grid == 0 && [$box yMax] % $grid == 0}]
  set status [$inst getPlacementStatus]
  set fixed [expr {$status in {FIRM LOCKED COVER}}]
  set overlapped {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlapped [$other getName]
    }
  }
  result [expr {$inside && $on_grid && $fixed && [llength $overlapped] == 0}] \
    "macro [$inst getName] inside the core $inside, on grid $on_grid, status $status, overlaps {$overlapped}"
}
result [expr {[llength $macros] > 0}] "[llength $macros] macros found"

# supply connections
# Standard cells are not legalized yet, so the grid check takes the fixed instances alone.
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $loose] == 0 && $supply_pins > 0}] \
  "$supply_pins supply pins on VDD and VSS, [llength $loose] elsewhere [lrange $loose 0 4]"

foreach net_name {VDD VSS} {
  set broken [catch {check_power_grid -net $net_name -floorplanning} message]
  result [expr {!$broken}] "power grid of $net_name in one piece"
}

if {$failures > 0} {
  puts "check_flow: $failures failures"
  exit 1
}
