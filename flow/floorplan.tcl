read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_thread_count $::env(NUM_CORES)

proc micron {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc instances_of {master_pattern} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  set insts {}
  foreach name [lsort -dictionary $names] {
    lappend insts [$block findInst $name]
  }
  return $insts
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# area to be placed
# flops are counted at the size of their scan twins, which the scan stage swaps in
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
if {$::env(CORE_UTILIZATION) ne ""} {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  puts [format "floorplan: core %.0f um2 at %s%%" $core_area $::env(CORE_UTILIZATION)]
}

# outline, macros, keep-outs and regions
source $::env(FLOORPLAN_TCL)

# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# pins
source $::env(IO_CONSTRAINTS)
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
