lassign $argv top output_dir
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
# The RVT flop library comes first and sets the units, the memories and partitions come last.
read_liberty $::env(SYNTH_CELL_LIBS)
read_liberty $::env(SYNTH_MACRO_LIBS)
foreach view $::env(SYNTH_VIEWS) {
  read_liberty $view
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef [glob $platform/lef/fake*.lef]

# cells kept out
# Every flop must have an SDFH twin for the scan swap, so the Q-output and falling-edge flops are
# barred, and the flops stay RVT. The asynchronous-reset flop stays for the reset synchronizers.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN*
  SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# sources
set boxes {}
foreach box $::env(SYNTH_BOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)

# constraints
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Port budgets count from the mean clock arrival at the registers, so the registers are taken to
# see the clock at its source, as after a balanced tree, and the ports keep their whole budget.
set_clock_latency 0 [all_clocks]

# clock gates
# An instantiated gate whose enable is constant would otherwise be removed.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $output_dir/stages

report_results > $output_dir/results.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $output_dir/paths.txt
report_cell_usage > $output_dir/cells.txt
write_register_record $output_dir/registers.tsv
write_netlist $output_dir/$top.v
