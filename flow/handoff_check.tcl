set level $::env(LEVEL)
set folder $::env(REVISION_DIR)/$level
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

proc present {path kind} {
  if {[file exists $path]} {
    return 1
  }
  result 0 "$kind $path: missing"
  return 0
}

proc read_text {path {limit -1}} {
  set stream [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $stream
  }
  if {$limit < 0} {
    set text [read $stream]
  } else {
    set text [read $stream $limit]
  }
  close $stream
  return $text
}

# die of the DEF in microns, from its header
proc def_die {path} {
  set header [read_text $path 200000]
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $header -> units]
      || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $header -> x0 y0 x1 y1]} {
    return {}
  }
  list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]
}

# signal pins of a LEF macro, as name:direction, from the text
proc lef_pins {path name} {
  set text [read_text $path]
  set start [string first "MACRO $name\n" $text]
  set end [string first "END $name\n" $text $start]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set pins {}
  foreach {match pin direction use} [regexp -all -inline \
      {PIN (\S+)\s+DIRECTION (\S+) ;\s+USE (\S+) ;} [string range $text $start $end]] {
    if {$use ni {POWER GROUND}} {
      lappend pins $pin:[string tolower $direction]
    }
  }
  lsort $pins
}

proc nominal_voltage {path} {
  if {[regexp {nom_voltage\s*:\s*([\d.]+)\s*;} [read_text $path 20000] -> voltage]} {
    return $voltage
  }
  return ""
}

# mean of the first entry of every late clock-to-output table, in the library's time unit
proc clock_to_output {path} {
  set values {}
  foreach {match condition value} [regexp -all -inline \
      {timing_type : rising_edge;\s*(sdf_cond[^;]*;)?\s*cell_rise\([^)]*\) \{\s*values\("([-\d.]+)} \
      [read_text $path]] {
    if {$condition eq ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

switch $::env(KIND) {
  abstract {
    # outline and pins
    set def $folder/$level.def
    set lef $folder/$level.lef
    set die {}
    if {[present $def def]} {
      set die [def_die $def]
      if {![llength $die]} {
        result 0 "def $def: no die area in its header"
      }
    }
    read_lef $::env(TECH_LEF)
    set pins {}
    if {[present $lef lef]} {
      if {[catch {read_lef $lef} message]} {
        result 0 "lef $lef: not read ($message)"
      } elseif {[set master [[ord::get_db] findMaster $level]] eq "NULL"} {
        result 0 "lef $lef: no macro $level"
      } else {
        set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set size [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]:[string tolower [$mterm getIoType]]
          }
        }
        set pins [lsort $pins]
        set same_size [expr {[llength $die] && abs([lindex $size 0] - [lindex $die 0]) < 1e-3
          && abs([lindex $size 1] - [lindex $die 1]) < 1e-3}]
        result [expr {[$master getType] eq "BLOCK" && $same_size && [llength $pins]}] \
          [format "lef %s: block %s of class %s, %.3f x %.3f um against the DEF's %s, %d signal pins" $lef \
            $level [$master getType] {*}$size [join [lmap value $die {format %.3f $value}] " x "] [llength $pins]]
      }
    }

    # one library a corner, with the LEF's pins and the corner's own delays
    set delays {}
    foreach corner {slow typical fast} {
      set view $folder/${level}_$corner.lib
      if {![present $view liberty]} {
        continue
      }
      if {[catch {read_liberty $view} message]} {
        result 0 "liberty $view: not read ($message)"
        continue
      }
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if {![llength $cell]} {
        result 0 "liberty $view: no cell $level in library ${level}_$corner"
        continue
      }
      set view_pins [lsort [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
        format %s:%s [get_name $pin] [get_property $pin direction]
      }]]
      set voltage [nominal_voltage $view]
      set kit_voltage [nominal_voltage $::env(KIT_LIB_$corner)]
      set delay [clock_to_output $view]
      if {$delay ne ""} {
        dict set delays $corner $delay
      }
      result [expr {[llength $pins] && $view_pins eq $pins && $voltage ne "" && $voltage == $kit_voltage && $delay ne ""}] \
        [format "liberty %s: cell %s, %d pins %s the LEF's, %s V against the kit's %s V at %s" $view $level \
          [llength $view_pins] [expr {$view_pins eq $pins ? "equal to" : "differing from"}] $voltage $kit_voltage $corner]
    }
    if {[dict size $delays] == 3} {
      set slow [dict get $delays slow]
      set typical [dict get $delays typical]
      set fast [dict get $delays fast]
      result [expr {$slow > $typical && $typical > $fast}] \
        [format "liberty %s: mean clock to output %.1f ps slow, %.1f typical, %.1f fast" $level $slow $typical $fast]
    } else {
      result 0 "liberty $level: clock to output not read at every corner"
    }
  }

  netlist {
    set netlist $folder/$level.v
    set lef $folder/$level.lef
    if {[present $netlist netlist] && [present $lef lef]} {
      read_lef $::env(TECH_LEF)
      foreach path [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
        read_lef -library $path
      }
      foreach block $::env(BLOCKS) {
        read_lef -library $::env(REVISION_DIR)/$block/$block.lef
      }
      if {[catch {read_verilog $netlist; link_design $level} message]} {
        result 0 "netlist $netlist: not linked ($message)"
      } else {
        set design [ord::get_db_block]
        set ports [lsort [lmap bterm [$design getBTerms] {
          format %s:%s [$bterm getName] [string tolower [$bterm getIoType]]
        }]]
        set pins [lef_pins $lef $level]
        result [expr {[llength $pins] && $ports eq $pins}] \
          [format "netlist %s: %s linked, %d instances, %d ports %s the LEF's" $netlist $level \
            [llength [$design getInsts]] [llength $ports] [expr {$ports eq $pins ? "equal to" : "differing from"}]]
      }
    }
  }

  spef {
    set spef $folder/${level}_$::env(CORNER).spef
    set database $folder/$level.odb
    if {[present $spef spef] && [present $database database]} {
      foreach lib $::env(LIB_FILES) {
        read_liberty $lib
      }
      read_db $database
      set design ""
      regexp {\*DESIGN "([^"]*)"} [read_text $spef 2000] -> design
      if {[catch {read_spef $spef} message]} {
        result 0 "spef $spef: not read ($message)"
      } else {
        # a driver without a load has no wire and stays unannotated
        with_output_to_variable report {report_parasitic_annotation -report_unannotated}
        set missing 0
        set dangling 0
        foreach line [split $report \n] {
          if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
          }
          set pin [get_pins -quiet $name]
          if {![llength $pin]} {
            set pin [get_ports -quiet $name]
          }
          set net [get_nets -quiet -of_objects $pin]
          if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr missing
          } else {
            incr dangling
          }
        }
        result [expr {$design eq $level && $missing == 0}] \
          "spef $spef: design '$design', $missing drivers with loads unannotated, $dangling without loads"
      }
    }
  }

  sdc {
    # The file is read back beside the constraints that it was written from, each as a mode of
    # its own, and both must give the same clocks, gaps and worst slacks.
    set mode $::env(MODE)
    set sdc $folder/${level}_$mode.sdc
    set database $folder/$level.odb
    if {[present $sdc sdc] && [present $database database]} {
      set ::clock_tree_built 1
      set ::env(SIGNOFF_MODE) $mode
      foreach lib $::env(LIB_FILES) {
        read_liberty $lib
      }
      read_db $database
      if {[catch {read_sdc -mode source $::env(SOURCE_SDC)} message]} {
        result 0 "sdc $sdc: constraints $::env(SOURCE_SDC) not read ($message)"
      } elseif {[catch {read_sdc -mode handoff $sdc} message]} {
        result 0 "sdc $sdc: not read ($message)"
      } else {
        set found [dict create]
        foreach name {source handoff} {
          define_scene $name -mode $name -liberty $::env(LIB_FILES)
        }
        foreach name {source handoff} {
          set_scene $name
          set_propagated_clock [all_clocks]
          with_output_to_variable gaps {check_setup -verbose}
          dict set found $name [list \
            [lsort [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}]] \
            [string trim $gaps] [format %.2f [worst_slack -max]] [format %.2f [worst_slack -min]]]
        }
        lassign [dict get $found handoff] periods gaps setup hold
        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        set case ""
        regexp {set_case_analysis (\d) \[get_ports \{?scan_en\}?\]} [read_text $sdc] -> case
        set same [expr {[dict get $found source] eq [dict get $found handoff]}]
        set gap_count [regexp -all -line {^  \S} $gaps]
        result [expr {$same && $clocks eq [lsort $::env(CLOCKS)] && $case eq ($mode eq "shift" ? 1 : 0)}] \
          [format "sdc %s: clocks %s, scan_en held at '%s' in %s, worst slack without parasitics %s ps setup and %s ps hold, %d ports or endpoints unconstrained, %s the constraints" \
            $sdc [join $periods ", "] $case $mode $setup $hold $gap_count [expr {$same ? "as in" : "unlike"}]]
      }
    }
  }
}

exit [expr {$failures > 0}]
