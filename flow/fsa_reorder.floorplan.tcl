lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set margin $::env(CORE_MARGIN)
set site_width 0.054

# macros stand on a 2.16 um grid, the least common multiple of the row height and the m4 pitch, so
# that their pins meet the tracks and their halos end on row edges
set macro_grid 2.16

# outline
# the aspect ratio suits the room above the banks, and the core is never shorter than a slot
# memory with its halo
set slot_macros [instances_of fakeregfile_128x64]
set macro_width [micron [[[lindex $slot_macros 0] getMaster] getWidth]]
set macro_height [micron [[[lindex $slot_macros 0] getMaster] getHeight]]
set core_height [expr {max(sqrt($core_area * $::env(CORE_ASPECT_RATIO)), $macro_height + 2 * $halo_y)}]
set core_height [expr {ceil($core_height / $macro_grid) * $macro_grid}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# The outline was frozen with the RTL, and CORE_WIDTH and CORE_HEIGHT keep it when the netlist's
# area moves.
if {[info exists ::env(CORE_WIDTH)]} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_DIR)/tracks.tcl

# slot memories
# The memories stand along the north edge, away from the arrival and command pins on the south
# edge, one in the middle of each quarter of the width. Those in the west half are mirrored, so
# that all pins face the middle of the partition, where the window logic sits.
set count [llength $slot_macros]
set y [expr {$margin + floor(($core_height - $halo_y - $macro_height) / $macro_grid) * $macro_grid}]
for {set index 0} {$index < $count} {incr index} {
  set centre [expr {$margin + (2 * $index + 1) * $core_width / (2 * $count)}]
  set x [expr {round(($centre - $macro_width / 2) / $site_width) * $site_width}]
  set orientation [expr {$index < $count / 2 ? "MY" : "R0"}]
  place_macro -macro_name [[lindex $slot_macros $index] getName] -location [list $x $y] -orientation $orientation -exact
}

# keep-outs
# rows stop at the halo round each memory, which is kept free, and the strip in front of its pins
# is a soft blockage for their wires
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
set pin_strip 2.0
foreach inst $slot_macros {
  set box [$inst getBBox]
  set x1 [micron [$box xMin]]
  set y1 [micron [$box yMin]]
  set x2 [micron [$box xMax]]
  set y2 [micron [$box yMax]]
  create_blockage -region [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list [expr {$x2 + $halo_x}] $y1 [expr {$x2 + $halo_x + $pin_strip}] $y2] -soft
  } else {
    create_blockage -region [list [expr {$x1 - $halo_x - $pin_strip}] $y1 [expr {$x1 - $halo_x}] $y2] -soft
  }
}

# m5 kept off the pin edge
# Each m4 pin is 24 nm square at the memory's edge, and every sixteenth lies in line with an m4
# supply stripe of the memory that starts 24 nm further in. A via from m5 dropped onto the track
# 36 nm inside the edge left its m4 landing on that stripe (runs 40 and 42), so m5 is blocked on
# the first 96 nm inside the pin edge, and the pins are reached on m4 from outside.
set m5 [[ord::get_db_tech] findLayer M5]
set edge_strip [expr {round(0.096 * $dbu)}]
foreach inst $slot_macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $edge_strip}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $edge_strip}] [$box yMax]
  }
}
