# Slack of every path across a partition's edge, the worst to each end, keyed by the first and
# last pin of the path that lie in the top itself, so that flat timing and timing on the views
# name a path alike. A path that crosses from one partition to another on wires alone has no
# such pin and is counted but not keyed.
proc boundary_slack {instances mode out} {
  set table [open $out w]
  puts $table "mode\tkind\tcorner\tfirst\tlast\tslack_ps"
  foreach {kind delay corner} {setup max slow hold min fast} {
    set unkeyed 0
    foreach instance $instances {
      foreach path_end [find_timing_paths -through [get_pins $instance/*] -path_delay $delay -scenes $corner \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set top {}
        foreach point [get_property $path_end points] {
          # a point at a pin of the hierarchy, in flat timing, has none
          if {[catch {get_full_name [get_property $point pin]} name]} {
            continue
          }
          set inside 0
          foreach other $instances {
            if {[string match $other/* $name]} {
              set inside 1
            }
          }
          if {!$inside} {
            lappend top $name
          }
        }
        if {![llength $top]} {
          incr unkeyed
          continue
        }
        puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f" $mode $kind $corner [lindex $top 0] [lindex $top end] \
          [get_property $path_end slack]]
      }
    }
    puts [format "boundary: %s %s, %d paths from one partition to another on wires alone" $mode $kind $unkeyed]
  }
  close $table
}
