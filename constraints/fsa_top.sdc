source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 941
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# timebase clock
if {$mode eq "shift"} {
  set ts_period 10000
} else {
  set ts_period 8000
}
create_clock -name ts_clk -period $ts_period [get_ports ts_clk]
set_clock_uncertainty -setup 28 [get_clocks ts_clk]
set_clock_uncertainty -hold 5 [get_clocks ts_clk]

# scan enable
# Hold scan_en at 0 in func and at 1 in shift. Without a mode the pin stays free, so that a layout
# run can repair hold on the shift paths together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# drivers and loads
# SDC_NO_DRIVERS leaves the drivers out when timing views are written, because the view would
# otherwise carry the clock driver's delay in every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 160 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# flowlet table with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port budgets
set reference [at_mean_arrival clk]
set ts_reference [at_mean_arrival ts_clk]
# Split by direction in a loop, because a filter that keeps nothing warns, and some groups have
# one direction only.
proc port_budget {ports reference outside} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $outside $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $outside $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# plane links
port_budget pl* $reference 470

# traffic manager
port_budget tm_* $reference 375

# scan
# The partitions' chains cross the die to the scan pins, so the outside keeps only a quarter of the
# period. Chain 1 is the timebase domain's own and shifts on ts_clk.
port_budget {scan_en scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} $reference [expr {$period / 4.0}]
port_budget {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} $reference [expr {$period / 4.0}]
port_budget {scan_in[1] scan_out[1]} $ts_reference [expr {$ts_period / 4.0}]

# asynchronous inputs
# rst_n only clears the core reset synchronizer and ts_rst_n the timebase one, and both are released
# through two flops. Bound the wire to one core period and drop the hold check, which means nothing
# for an input with no clock.
set async_bound 941
set_max_delay -ignore_clock_latency $async_bound -from [get_ports {rst_n ts_rst_n}]
set_false_path -hold -from [get_ports {rst_n ts_rst_n}]

# timebase toggle
# The toggle flop is read only by the first stage of a two-flop synchronizer in the core domain.
# Bound its wire to one core period and drop the hold check across the unrelated clocks.
set toggle [get_cells {u_timebase.toggle$*}]
set toggle_sync [get_cells {u_timebase.u_toggle_sync.stage1*}]
set_max_delay -ignore_clock_latency $async_bound -from $toggle -to $toggle_sync
set_false_path -hold -from $toggle -to $toggle_sync
