# SLVT share of the standard cells, and setup repair held to the cap on it
#
# The requirements cap SLVT at 25% of the cells at every level, in both revisions. Left free, the
# repair swaps thresholds before it sizes or buffers: in run 45 the reorder engine's repair after
# the clock tree resized 27,392 cells, 18,139 of them by threshold, to mend 31 ends that missed by
# 5.5 ps, and the one on global routes swapped 6,061 more for 40 ends; the engine ended at 36.2%
# SLVT. With threshold swaps barred, the repair on global routes met setup with about as much slack
# from sizes and buffers alone.
#
# So each setup repair before routing runs first with its thresholds kept, and swaps thresholds in
# a second pass only where sizes and buffers left ends under the margin, on the cells of the failing
# paths alone (-few_cells: a full second pass on global routes took the reorder engine from 14.4%
# to 35.3% at once), and only while the share is under the flow's budget (SLVT_BUDGET_PCT), which
# leaves room under the cap for the stages that follow. On the routed database the order turns:
# a threshold swap keeps the cell's footprint and needs no new wire, whereas sizes and buffers
# rerouted 7,371 nets of the reorder engine in one round and lost 8 ps, so the ECO swaps first
# while the share is under its own budget (SLVT_ECO_BUDGET_PCT), and sizes and buffers alone once
# it is not.

proc slvt_count {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  if {$cells == 0} {
    error "vt_cap: no standard cell found"
  }
  return [list $slvt $cells]
}

proc slvt_pct {} {
  lassign [slvt_count] slvt cells
  return [expr {100.0 * $slvt / $cells}]
}

proc report_slvt {stage} {
  lassign [slvt_count] slvt cells
  set pct [expr {100.0 * $slvt / $cells}]
  puts [format "%s: SLVT %d of %d cells (%.1f%%, cap %.1f%%)" $stage $slvt $cells $pct $::env(SLVT_CAP_PCT)]
  if {$pct > $::env(SLVT_CAP_PCT)} {
    puts "$stage: SLVT share over the cap"
  }
  return $pct
}

# repair_setup_capped STAGE MARGIN: setup repair before routing, thresholds kept first
proc repair_setup_capped {stage margin} {
  repair_timing -setup -setup_margin $margin -skip_vt_swap
  set slack [worst_slack -max]
  set pct [slvt_pct]
  if {$slack < $margin && $pct < $::env(SLVT_BUDGET_PCT)} {
    puts [format "%s: setup %.1f ps under the margin of %.1f ps after sizes and buffers, thresholds swapped on the failing paths at %.1f%% SLVT" \
      $stage $slack $margin $pct]
    repair_timing -setup -setup_margin $margin -few_cells
  } elseif {$slack < $margin} {
    puts [format "%s: setup %.1f ps under the margin of %.1f ps, no threshold swapped at %.1f%% SLVT (budget %.1f%%)" \
      $stage $slack $margin $pct $::env(SLVT_BUDGET_PCT)]
  }
  report_slvt $stage
}

# repair_setup_routed STAGE MARGIN: setup repair on the routed database, threshold swaps first
proc repair_setup_routed {stage margin} {
  set pct [slvt_pct]
  if {$pct < $::env(SLVT_ECO_BUDGET_PCT)} {
    repair_timing -setup -setup_margin $margin
  } else {
    puts [format "%s: no threshold swapped at %.1f%% SLVT (budget %.1f%%)" $stage $pct $::env(SLVT_ECO_BUDGET_PCT)]
    repair_timing -setup -setup_margin $margin -skip_vt_swap
  }
  report_slvt $stage
}
