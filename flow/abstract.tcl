# the final database has its clock tree, so port delays count from the registers' arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]

# the outline and pins, or one corner's timing a session, so that a view carries only that
# corner's delays
if {$::env(CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  exit
}
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $view

# port registers of clk: the first register behind each input and the last before each output
# Scan ports are left out, since every flop lies on a chain.
set scan_ports [get_ports {scan_en scan_in scan_out}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $scan_ports $port] < 0} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $scan_ports $port] < 0} {
    lappend outputs $port
  }
}
set port_registers [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[get_name [get_property $path_end endpoint_clock]] ne "clk"} {
    continue
  }
  set pin [get_property $path_end endpoint_clock_pin]
  dict set port_registers [get_full_name $pin] $pin
}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[get_name [get_property $path_end startpoint_clock]] ne "clk"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path_end startpoint]]] {
    if {[get_property $pin is_register_clock]} {
      dict set port_registers [get_full_name $pin] $pin
    }
  }
}
if {![dict size $port_registers]} {
  error "abstract: no port register found"
}

# their insertion, midway between early and late
set total 0.0
set latest 0.0
dict for {name pin} $port_registers {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "abstract: no rising clk arrival at $name"
  }
  set total [expr {$total + ($early + $late) / 2.0}]
  set latest [expr {max($latest, $late)}]
}
set insertion [expr {$total / [dict size $port_registers]}]
puts [format "abstract: %d port registers, insertion %.1f ps (latest %.1f ps)" \
  [dict size $port_registers] $insertion $latest]

# The top's tree builder balances a partition by the view's max_clock_tree_path, which the model
# gives as the latest register, late derate included. The table is moved so that its first
# entry, at the slew of this session's ideal clock port, is the port registers' insertion, and
# the top then clocks them with its own registers.
set stream [open $view]
set text [read $stream]
close $stream
set start [string first "timing_type : max_clock_tree_path;" $text [string first "pin(\"clk\")" $text]]
if {$start < 0} {
  error "abstract: $view has no max_clock_tree_path"
}
set end [string first "\n      \}" $text $start]
set table [string range $text $start $end]
if {![regexp {cell_rise\([^)]*\) \{\s*values\("([-\d.,]+)"\);} $table -> rise]} {
  error "abstract: max_clock_tree_path of $view not read"
}
set shift [expr {$insertion - [lindex [split $rise ,] 0]}]
set rewritten {}
set position 0
while {[regexp -start $position -indices {values\("([-\d.,]+)"\)} $table match numbers]} {
  lassign $numbers first last
  append rewritten [string range $table $position [expr {$first - 1}]]
  append rewritten [join [lmap value [split [string range $table $first $last] ,] {
    format %.2f [expr {$value + $shift}]
  }] ,]
  set position [expr {$last + 1}]
}
append rewritten [string range $table $position end]
set stream [open $view w]
puts -nonewline $stream "[string range $text 0 [expr {$start - 1}]]$rewritten[string range $text [expr {$end + 1}] end]"
close $stream
puts [format "abstract: max_clock_tree_path moved by %.1f ps" $shift]
