# Trim of the partitions' clock pins. Each pin has a leaf buffer of its own, which is sized again,
# or made of faster transistors, so that the partition's port registers (the pin's arrival plus the insertion that its view gives
# at the pin's slew) come nearest the mean arrival at the top's own registers at the slow corner.
# The tree's shape stays. A pin hung on the net above without its leaf saw a slew of 112 ps, and
# a leaf hung one level higher 171 ps, over the limit of 160.

# the view's max_clock_tree_path of clk against the slew at the pin: {slews values}
proc view_insertion {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "${master}_slow.lib"} {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set clock [string first "pin(\"clk\")" $text]
    if {$clock < 0 || ![regexp -start $clock \
          {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-\d.,]+)"\)} $text -> template values]} {
      error "trim: no max_clock_tree_path of clk in $lib"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([-\d.,]+)"\)} $text -> slews]} {
      error "trim: no slews of $template in $lib"
    }
    return [list [split $slews ,] [split $values ,]]
  }
  error "trim: no slow view of $master"
}

proc pin_offset {pin table} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "trim: no clock arrival at [get_full_name $pin]"
  }
  lassign $table slews values
  set slew [get_property $pin slew_max_rise]
  set insertion [lindex $values end]
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set upper [lindex $slews $index]
    if {$slew <= $upper} {
      set lower [lindex $slews [expr {$index - 1}]]
      set share [expr {max(0.0, ($slew - $lower) / ($upper - $lower))}]
      set insertion [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
      break
    }
  }
  expr {($early + $late) / 2 + $insertion - [mean_clock_arrival clk slow]}
}

# partitions named in CTS_BALANCED_BLOCKS, each with its leaf buffer and view
proc trimmed_partitions {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $::env(CTS_BALANCED_BLOCKS) [$master getName]] < 0} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2
        || [[[$driver getInst] getMaster] getName] ni [concat $::env(CTS_BUF_LIST) $::env(CTS_TRIM_BUF_LIST)]} {
      error "trim: [$inst getName] has no leaf buffer of its own"
    }
    lappend found [list $inst [$driver getInst] [view_insertion [$master getName]]]
  }
  return $found
}

# Each choice is judged on the placement estimates, as the difference that it makes to the
# offset given, so that a routed design is judged by its extracted offset. Returns the nets
# whose wires changed.
proc trim_partition {inst buffer table offset} {
  set pin [get_pins [$inst getName]/clk]
  set db [ord::get_db]
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set choices {}
  foreach size $::env(CTS_TRIM_BUF_LIST) {
    lappend choices [list $feed $size]
  }
  estimate_parasitics -placement
  set base [pin_offset $pin $table]
  set best [list [expr {abs($offset)}] $feed [[$buffer getMaster] getName]]
  foreach choice $choices {
    lassign $choice net size
    $input disconnect
    $input connect $net
    $buffer swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set guess [expr {$offset + [pin_offset $pin $table] - $base}]
    if {abs($guess) < [lindex $best 0] - 1.0} {
      set best [list [expr {abs($guess)}] $net $size $guess]
    }
  }
  lassign $best error net size guess
  $input disconnect
  $input connect $net
  $buffer swapMaster [$db findMaster $size]
  if {[llength $best] < 4} {
    puts [format "trim: %s port registers %+.1f ps from the top's mean, kept" [$inst getName] $offset]
    return {}
  }
  puts [format "trim: %s port registers %+.1f ps from the top's mean, %+.1f ps by a %s on %s" \
    [$inst getName] $offset $guess $size [$net getName]]
  return [list [$feed getName] [$net getName] [[[$buffer findITerm Y] getNet] getName]]
}
