source $::env(FLOW_DIR)/open.tcl

# tool settings for repair
if {[info exists ::env(PRE_RESIZE_TCL)]} {
  source $::env(PRE_RESIZE_TCL)
}

estimate_parasitics -placement

# ports get their own buffers, as sign-off asks a buffer at each port that switches
buffer_ports -inputs -outputs

# port buffers that keep to the strip of rows beside their ports
set block [ord::get_db_block]
set strip [$block findGroup port_strip]
if {$strip ne "NULL"} {
  foreach bterm [$block getBTerms] {
    if {[string match $::env(STRIP_PORTS) [$bterm getName]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        $strip addInst [$iterm getInst]
      }
    }
  }
}

repair_design
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L

# Buffers on long nets can land over macros and partitions, so they are legalized before the
# timing repair, which then sees them where they will stay.
detailed_placement
estimate_parasitics -placement

# setup at the slow corner, the only one loaded, thresholds held to the cap (vt_cap.tcl)
source $::env(FLOW_DIR)/vt_cap.tcl
repair_setup_capped resize 0
report_worst_slack -max

write_db $::env(RESULTS_DIR)/6_resize.odb
write_def $::env(RESULTS_DIR)/6_resize.def
