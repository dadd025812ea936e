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

# slot memories with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port budgets
# Each port meets a register inside, so the partition keeps a quarter of the period and the rest is
# given to the outside.
set reference [at_mean_arrival clk]
set outside [expr {$period - $period / 4.0}]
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

# arrivals from banks
port_budget arr* $reference $outside

# release and drop commands
port_budget rel* $reference $outside

# release order to merge
port_budget ord_* $reference $outside

# configuration and tick
port_budget cfg_* $reference $outside

# reset and scan
port_budget {rst_n scan_en scan_in scan_out} $reference $outside
