lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set margin $::env(CORE_MARGIN)
set site_width 0.054

# macros stand on a 2.16 um grid, the least common multiple of the row height and the m4 pitch, so
# that their pins meet the tracks and their halos end on row edges
set macro_grid 2.16

# macro columns
# the data macros split evenly over the west and east columns, and the check macro joins the east
# column in its middle, the shortest reach to all eight lanes
set data_macros [instances_of fakeram_256x128]
set check_macro [lindex [instances_of fakeram_256x64] 0]
set half [expr {[llength $data_macros] / 2}]
set west_column [lrange $data_macros 0 [expr {$half - 1}]]
set east_column [linsert [lrange $data_macros $half end] 1 $check_macro]

# Stacked memories stand at least one grid step apart. Abutted, the upper one's lowest m4 pin lay
# 0.048 um above the lower one's obstruction, where the wide-metal rule asks 0.072 um, and no
# wire could reach that pin legally.
proc grid_up {value} {
  global macro_grid
  expr {ceil($value / $macro_grid - 1e-6) * $macro_grid}
}

proc column_offsets {column} {
  global macro_grid
  set offsets {}
  set y 0.0
  foreach inst $column {
    lappend offsets $y
    set y [grid_up [expr {$y + [micron [[$inst getMaster] getHeight]] + $macro_grid}]]
  }
  return $offsets
}

proc column_height {column} {
  expr {[lindex [column_offsets $column] end] + [micron [[[lindex $column end] getMaster] getHeight]]}
}
set macro_width [micron [[[lindex $data_macros 0] getMaster] getWidth]]

# outline
# The taller column sets the height and the area target sets the width. The halos at the column
# ends may reach into the core margin, which is as wide as a halo and holds the ends of the
# column rings, so the gaps cost no height.
if {$margin < $halo_y} {
  error "floorplan: core margin under the macro halo"
}
set core_height [grid_up [expr {max([column_height $west_column], [column_height $east_column])}]]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# The outline was frozen with the RTL, and CORE_WIDTH keeps it when the netlist's area moves.
if {[info exists ::env(CORE_WIDTH)]} {
  set core_width $::env(CORE_WIDTH)
}
set datapath_width [expr {$core_width - 2 * ($macro_width + 2 * $halo_x)}]
puts [format "floorplan: core %.2f x %.2f um, datapath column %.2f um" $core_width $core_height $datapath_width]
if {$datapath_width < 20.0} {
  error "floorplan: datapath column under 20 um"
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_DIR)/tracks.tcl

# macros
# pins are on the left edge, so the west column is mirrored to face the datapath
set core_right [expr {$margin + $core_width}]
foreach {column x orientation} [list \
  $west_column [expr {$margin + $halo_x}] MY \
  $east_column [expr {floor(($core_right - $halo_x - $macro_width) / $site_width) * $site_width}] R0] {
  set foot [expr {$margin + round(($core_height - [column_height $column]) / 2 / $macro_grid) * $macro_grid}]
  foreach inst $column offset [column_offsets $column] {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$foot + $offset}]] -orientation $orientation -exact
  }
}

# keep-outs
# Rows stop at the halo round each column, which is kept free. The strip in front of the pins is
# a soft blockage: global placement leaves it to the pins' wires, and later buffers may still go
# there. A partial blockage would also fail the placement check on the taps that stand in it.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
set pin_strip 4.0
foreach {column pin_side} [list $west_column right $east_column left] {
  set x1 1e9
  set y1 1e9
  set x2 0
  set y2 0
  foreach inst $column {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [micron [$box xMin]])}]
    set y1 [expr {min($y1, [micron [$box yMin]])}]
    set x2 [expr {max($x2, [micron [$box xMax]])}]
    set y2 [expr {max($y2, [micron [$box yMax]])}]
  }
  create_blockage -region [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
  if {$pin_side eq "right"} {
    create_blockage -region [list [expr {$x2 + $halo_x}] $y1 [expr {$x2 + $halo_x + $pin_strip}] $y2] -soft
  } else {
    create_blockage -region [list [expr {$x1 - $halo_x - $pin_strip}] $y1 [expr {$x1 - $halo_x}] $y2] -soft
  }
}
