source $::env(FLOW_DIR)/open.tcl
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# setup at the slow corner, with the derates and uncertainty of the constraints
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt

set worst [worst_slack -max]
set total [total_negative_slack -max]
puts [format "report: worst slack %.1f ps, total negative slack %.1f ps" $worst $total]

# worst paths
# logic depth counts the cells between the launching register and the end point
set paths [open $reports/worst_paths.rpt w]
puts $paths [format "%-10s %-6s %-50s %s" slack depth start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $paths [format "%-10.1f %-6d %-50s %s" [get_property $path_end slack] [expr {max(0, $depth - 1)}] $start $end]
}
close $paths
