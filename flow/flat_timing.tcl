set mode $::env(SIGNOFF_MODE)
set out_dir $::env(MEASURE_DIR)
file mkdir $out_dir
if {$mode eq "func"} {
  file delete $out_dir/clock_arrival.tsv
}
file delete $out_dir/ports_flat_$mode.tsv
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "flat: $reason"
}

proc figure {name value} {
  puts [format "FIGURE %s_%s %.1f" $::mode $name $value]
}

proc finish {} {
  if {[llength $::failures]} {
    puts "CHECK FAIL: [join $::failures {; }]"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

# The limits file is read as plain tables of keys. Only the clock entries are kept, but a line
# that reads as no table, key or comment stops the script.
proc limit_clocks {path} {
  set clocks {}
  set table ""
  set stream [open [need_file $path]]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[\[\s*([\w.]+)\s*\]\]$} $line -> name] || [regexp {^\[\s*([\w.]+)\s*\]$} $line -> name]} {
      if {$table ne "" && [dict get $table kind] eq "timing.clock"} {
        lappend clocks $table
      }
      set table [dict create kind $name]
      continue
    }
    if {![regexp {^([\w.]+)\s*=\s*(.+)$} $line -> key value]} {
      close $stream
      error "$path line $number is not read: $line"
    }
    if {$table eq ""} {
      continue
    }
    if {[regexp {^"([^"]*)"$} $value -> text]} {
      dict set table $key $text
    } elseif {[regexp {^\[(.*)\]$} $value -> items]} {
      dict set table $key [lmap item [split $items ,] {string trim [string trim $item] \"}]
    } elseif {[string is double -strict $value] || [regexp {^\{.*\}$} $value]} {
      dict set table $key $value
    } else {
      close $stream
      error "$path line $number is not read: $line"
    }
  }
  close $stream
  if {$table ne "" && [dict get $table kind] eq "timing.clock"} {
    lappend clocks $table
  }
  if {![llength $clocks]} {
    error "$path holds no clock limits"
  }
  return $clocks
}

# the level of the hierarchy that a pin belongs to
proc level_of {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc path_line {kind corner path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts [format "PATH %s %s %s %.1f %s %s" $::mode $kind $corner [get_property $path_end slack] $start $end]
}

if {[catch {

  # libraries
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow [need_file $lib]
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast [need_file $lib]
  }

  # netlists, the partitions as modules of the top
  foreach {level netlist spef_dir} $::env(PARTITION_LEVELS) {
    read_verilog [need_file $netlist]
  }
  read_verilog [need_file $::env(TOP_NETLIST)]
  link_design -hier fsa_top

  # parasitics of the top and of every partition instance
  set partitions {}
  foreach corner {slow fast} {
    if {$::env(TOP_SPEF_DIR) eq ""} {
      if {$corner eq "slow"} {
        fail "top read without parasitics"
      }
    } else {
      read_spef -corner $corner [need_file $::env(TOP_SPEF_DIR)/$corner.spef]
    }
    foreach {level netlist spef_dir} $::env(PARTITION_LEVELS) {
      set instances [get_cells -quiet -filter "ref_name == $level"]
      if {![llength $instances]} {
        error "no instance of $level in the top"
      }
      foreach instance $instances {
        set name [get_full_name $instance]
        read_spef -corner $corner -path $name [need_file $spef_dir/$corner.spef]
        if {$corner eq "slow"} {
          lappend partitions $name
        }
      }
    }
  }

  # every driver with a load has its wires, whole; outputs that drive nothing have none to read
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not read"
  }
  puts [format "FIGURE %s_unannotated_drivers %d" $mode $unannotated]
  puts [format "FIGURE %s_partially_annotated_drivers %d" $mode $partial]
  if {$::env(TOP_SPEF_DIR) ne ""} {
    set loaded 0
    foreach line [split $annotation \n] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      foreach pin [get_pins -quiet $name] {
        foreach net [get_nets -quiet -of_objects $pin] {
          if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
          }
        }
      }
    }
    puts [format "FIGURE %s_loaded_drivers_without_parasitics %d" $mode $loaded]
    if {$loaded > 0 || $partial > 0} {
      fail "$loaded loaded drivers without parasitics and $partial in part"
    }
  }

  # constraints of the mode, as the flow reads them once the tree is built
  set ::clock_tree_built 1
  read_sdc [need_file $::env(SDC_FILE)]
  set_propagated_clock [all_clocks]

  # uncertainties of the specification, from the limits, where the first entry that matches binds
  set limits [limit_clocks $::env(LIMITS_FILE)]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set bound 0
    foreach entry $limits {
      if {![string match [dict get $entry name] $clock_name]} {
        continue
      }
      if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
        continue
      }
      # the limits are in ns and the session in ps, which the period confirms
      set period [get_property $clock period]
      if {abs($period - 1000.0 * [dict get $entry period_ns]) > 0.01 * $period} {
        error "$clock_name has a period of $period in the session against [dict get $entry period_ns] ns in the limits"
      }
      lassign [dict get $entry uncertainty_ns] hold setup
      set_clock_uncertainty -hold [expr {$hold * 1000.0}] $clock
      dict set clock_hold_ps $clock_name [expr {$hold * 1000.0}]
      set_clock_uncertainty -setup [expr {$setup * 1000.0}] $clock
      puts [format "flat: %s uncertainty %.1f ps setup, %.1f ps hold" $clock_name [expr {$setup * 1000}] [expr {$hold * 1000}]]
      set bound 1
      break
    }
    if {!$bound} {
      error "no uncertainty limit for clock $clock_name in mode $mode"
    }
  }

  # The partitions' memories have a typical view only. Their own constraints derate them, and the
  # top's name only the flowlet table, so the banks' memories get the same 10% here.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

  # whole design
  foreach {kind delay corner} {setup max slow hold min fast hold min slow} {
    set worst [worst_slack -$delay -corner $corner]
    figure ${kind}_${corner}_wns_ps $worst
    figure ${kind}_${corner}_tns_ps [total_negative_slack -$delay -corner $corner]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
      path_line $kind $corner $path_end
      break
    }
    if {$worst < 0} {
      fail [format "%s at %s %.1f ps" $kind $corner $worst]
    }
  }

  # hold at each output port without the uncertainty, for the top's B0 ECO
  # The port budgets count from the register nearest the mean clock arrival. With the partitions'
  # registers that mean lies about 25 ps later at FF than in the top's own session on the views,
  # so the ECO takes each output's hold from here.
  set table [open $out_dir/ports_flat_$mode.tsv w]
  puts $table "port\tclock\thold_fast_ps"
  foreach port [all_outputs] {
    set path_end [lindex [find_timing_paths -to $port -path_delay min -scenes fast -group_path_count 1] 0]
    if {$path_end eq ""} {
      continue
    }
    set clock_name [get_name [get_property $path_end endpoint_clock]]
    puts $table [format "%s\t%s\t%.2f" [get_full_name $port] $clock_name \
      [expr {[get_property $path_end slack] + [dict get $clock_hold_ps $clock_name]}]]
  }
  close $table

  # paths across a partition's edge, in either direction
  foreach {kind delay corner} {setup max slow hold min fast} {
    set crossing {}
    foreach instance $partitions {
      foreach path_end [find_timing_paths -through [get_pins $instance/*] -path_delay $delay -scenes $corner \
                          -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        lappend crossing [list [get_property $path_end slack] $path_end]
      }
    }
    if {![llength $crossing]} {
      error "no path crosses a partition's edge"
    }
    set crossing [lsort -real -index 0 $crossing]
    figure ${kind}_${corner}_crossing_wns_ps [lindex $crossing 0 0]
    foreach item [lrange $crossing 0 4] {
      path_line ${kind}_crossing $corner [lindex $item 1]
    }
  }

  # each path across a partition's edge, for a comparison with the top's timing on the views
  source flow/boundary_slack.tcl
  boundary_slack $partitions $mode $out_dir/boundary_flat_$mode.tsv

  # each partition's own paths, which the partition's sign-off also times
  foreach instance $partitions {
    set cells [get_cells $instance/*]
    foreach {kind delay corner} {setup max slow hold min fast} {
      set path_end [lindex [find_timing_paths -from $cells -to $cells -path_delay $delay -scenes $corner \
                              -group_path_count 1 -sort_by_slack] 0]
      if {$path_end eq ""} {
        error "no path inside $instance"
      }
      figure ${instance}_${kind}_${corner}_ps [get_property $path_end slack]
    }
  }

  # clock arrival at the partitions' pins and port registers and at the top's own registers
  if {$mode eq "func"} {
    # memories are no sinks of the tree, and each macro library holds the one cell of its name
    set memories [lmap lib $::env(MACRO_LIB_FILES) {file rootname [file tail $lib]}]
    set registers {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[level_of $name] eq "top" && [get_property [get_cells -of_objects $pin] ref_name] ni $memories} {
        lappend registers top register $pin
      }
    }
    foreach instance $partitions {
      lappend registers $instance clock_pin [get_pins $instance/clk]
      set port_registers {}
      foreach path_end [find_timing_paths -through [get_pins -filter "direction == input" $instance/*] \
                          -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint_clock_pin]
        dict set port_registers [get_full_name $pin] $pin
      }
      foreach output [get_pins -filter "direction == output" $instance/*] {
        foreach path_end [find_timing_paths -through $output -path_delay max -scenes slow -group_path_count 1] {
          foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path_end startpoint]]] {
            if {[get_property $pin is_register_clock]} {
              dict set port_registers [get_full_name $pin] $pin
            }
          }
        }
      }
      dict for {name pin} $port_registers {
        if {[level_of $name] eq $instance} {
          lappend registers $instance port_register $pin
        }
      }
    }
    set table [open $out_dir/clock_arrival.tsv w]
    puts $table "corner\tlevel\tkind\tpin\tarrival_ps"
    foreach corner {slow fast} {
      foreach {level kind pin} $registers {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
          close $table
          error "no rising clk arrival at [get_full_name $pin]: $text"
        }
        puts $table [format "%s\t%s\t%s\t%s\t%.3f" $corner $level $kind [get_full_name $pin] [expr {($early + $late) / 2}]]
      }
    }
    close $table
    puts "flat: clock arrivals in $out_dir/clock_arrival.tsv"

    # both ends of every register-to-register path across a partition's edge, the worst path to
    # each end; a path from or to a port of the top counts against its budget instead
    set table [open $out_dir/clock_pairs.tsv w]
    puts $table "corner\tlaunch\tcapture\tlaunch_ps\tcapture_ps"
    foreach corner {slow fast} {
      set arrival [dict create]
      set pairs [dict create]
      set ends [dict create]
      set worst {0 ""}
      foreach instance $partitions {
        foreach path_end [find_timing_paths -through [get_pins $instance/*] -path_delay max -scenes $corner \
                            -group_path_count 100000 -endpoint_path_count 1] {
          set capture [get_property $path_end endpoint_clock_pin]
          set launch ""
          foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $path_end startpoint]]] {
            if {[get_property $pin is_register_clock]} {
              set launch $pin
            }
          }
          if {$launch eq "" || $capture eq ""} {
            continue
          }
          # a clock gate's enable is no register's input
          set gate 0
          foreach pin [get_pins -of_objects [get_cells -of_objects $capture] -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
              set gate 1
            }
          }
          if {$gate} {
            continue
          }
          dict set pairs "[get_full_name $launch] [get_full_name $capture]" [list $launch $capture]
          dict set ends "[get_full_name $launch] [get_full_name $capture]" [get_property $path_end endpoint]
        }
      }
      if {![dict size $pairs]} {
        close $table
        error "no register-to-register path across a partition's edge at $corner"
      }
      dict for {names pins} $pairs {
        set times {}
        foreach pin $pins {
          set name [get_full_name $pin]
          if {![dict exists $arrival $name]} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
              close $table
              error "no rising clk arrival at $name: $text"
            }
            dict set arrival $name [expr {($early + $late) / 2}]
          }
          lappend times [dict get $arrival $name]
        }
        puts $table [format "%s\t%s\t%.3f\t%.3f" $corner [join $names \t] {*}$times]
        set gap [expr {abs([lindex $times 1] - [lindex $times 0])}]
        if {$gap > [lindex $worst 0]} {
          set worst [list $gap $names]
        }
      }

      # the worst pair's path with both clock paths expanded
      lassign [lindex $worst 1] launch_name capture_name
      set stream [open $out_dir/clock_pair_worst_$corner.txt w]
      puts $stream [format "%s to %s, clocked %.1f ps apart" $launch_name $capture_name [lindex $worst 0]]
      with_output_to_variable text [list report_checks -from [get_pins $launch_name] \
        -to [dict get $ends [lindex $worst 1]] -path_delay max -scenes $corner -format full_clock_expanded -digits 1]
      puts $stream $text
      close $stream
    }
    close $table
    puts "flat: clock pairs in $out_dir/clock_pairs.tsv"
  }

} message]} {
  fail "flat timing stopped: $message"
}
finish
