lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set margin $::env(CORE_MARGIN)
set channel $::env(CHANNEL_WIDTH)
set block [ord::get_db_block]

# macros stand on a 2.16 um grid, the least common multiple of the row height and the m4 pitch, so
# that their pins meet the tracks and their halos end on row edges
set macro_grid 2.16
proc on_grid {value} {
  expr {ceil($value / $::macro_grid - 1e-6) * $::macro_grid}
}

set banks [instances_of fsa_bank]
set reorder [lindex [instances_of fsa_reorder] 0]
set flowlet_table [lindex [instances_of fakeregfile_128x64] 0]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
set reorder_width [micron [[$reorder getMaster] getWidth]]
set reorder_height [micron [[$reorder getMaster] getHeight]]

# merge band
# The read bus of bank 0 turns east above bank 1 beside that of bank 1, so one bus crosses each
# bank's width on the horizontal layers m4 and m6, which it shares with the merge's own wiring.
set bus_wires 0
foreach mterm [$bank_master getMTerms] {
  if {[string match rd_* [$mterm getName]]} {
    incr bus_wires
  }
}
set tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]
set band_height [on_grid [expr {$bus_wires / ($tracks_per_um * $::env(BAND_TRACK_SHARE))}]]
puts [format "floorplan: merge band %.2f um for %d read bus wires" $band_height $bus_wires]

# partitions on tracks
# Along x the banks step by a multiple of 4.32 um, the pitch of the m5 straps, so that every bank
# meets the tracks and the straps as bank 0 does. Along y the partitions stand on an 8.64 um grid,
# that of the row height and the m4 and m6 pitches of their west and east pins.
# A bank's width is no multiple of the m5 pitch. With banks one channel apart the router found no
# access to the 2,485 m5 pins of banks 1 to 3, and at a step of 0.432 um an m5 strap beside the
# west edge of bank 3 left its scan_en pin reachable only by a via from m7, which overlapped the
# bank's obstruction.
proc on_step {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
set bank_step [on_step [expr {$bank_width + $channel}] 4.32]
set bank_y [on_step [expr {$margin + $::env(PORT_STRIP)}] 8.64]
set band_bottom [expr {$bank_y + $bank_height}]
set band_top [on_step [expr {$band_bottom + $band_height}] 8.64]

# outline
# The banks stand in a row along the south edge above a strip for the link ports' buffers. The
# band lies over them, and the reorder partition over its west part. The east part beside it
# holds the spray engine, configuration and egress register under the traffic manager's pins.
set core_width [on_grid [expr {([llength $banks] - 1) * $bank_step + $bank_width}]]
set core_height [on_grid [expr {$band_top + $reorder_height - $margin}]]
set east_width [expr {$core_width - $reorder_width - $channel}]
puts [format "floorplan: core %.2f x %.2f um, east part %.2f um wide, channels %.3f um, band %.2f um" \
  $core_width $core_height $east_width [expr {$bank_step - $bank_width}] [expr {$band_top - $band_bottom}]]
if {$east_width < 40.0} {
  error "floorplan: east part under 40 um"
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_DIR)/tracks.tcl

# partitions
set x $margin
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0 -exact
  set x [expr {$x + $bank_step}]
}
place_macro -macro_name [$reorder getName] -location [list $margin $band_top] -orientation R0 -exact

# flowlet table
# at the east edge of the east part, its pins facing west to the spray engine
set table_width [micron [[$flowlet_table getMaster] getWidth]]
set table_height [micron [[$flowlet_table getMaster] getHeight]]
set table_x [expr {floor(($margin + $core_width - $halo_x - $table_width) / 0.054) * 0.054}]
set table_y [expr {$band_top + floor(($reorder_height - $table_height) / 2 / $macro_grid) * $macro_grid}]
place_macro -macro_name [$flowlet_table getName] -location [list $table_x $table_y] -orientation R0 -exact

# keep-outs
# Rows stop at the halo round every macro, which is kept free. The channels between the banks are
# no wider than two halos, so they hold no rows.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst [concat $banks $reorder $flowlet_table] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[micron [$box xMin]] - $halo_x}] [expr {[micron [$box yMin]] - $halo_y}] \
    [expr {[micron [$box xMax]] + $halo_x}] [expr {[micron [$box yMax]] + $halo_y}]]
}

# port strip
# The rows under the banks are kept for the link ports' buffers, which join this region's group
# when they are made. Without it the legalizer fills the strip with cells from elsewhere.
set dbu [$block getDbUnitsPerMicron]
set strip [odb::dbRegion_create $block port_strip]
odb::dbBox_create $strip [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round(($margin + $core_width) * $dbu)}] [expr {round(($bank_y - $halo_y) * $dbu)}]
$strip setRegionType INCLUSIVE
odb::dbGroup_create $strip port_strip

# merge regions, where GUIDE_REGIONS names them
# The merge's registers then stay in the band, in two regions that must not overlap. The west one,
# over banks 0 and 1, holds the first level of that pair, which captures their read buses
# straight from the pins. The east one holds the other first level, the order queue and the final
# level. The egress buffer is left out, to sit under the traffic manager's pins, and so are the
# clock gates, for the clock tree.
proc band_region {name x1 x2 y1 y2 pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string match $pattern $inst_name] && [$inst getGroup] eq "NULL"
        && ![string match u_merge.u_egress_buffer.* $inst_name] && ![string match ICG* [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "floorplan: region %s from %.2f to %.2f um holds %d cells" $name $x1 $x2 $count]
}
set y1 [expr {$band_bottom + $halo_y}]
set y2 [expr {$band_top - $halo_y}]
set middle [expr {$margin + $bank_step + $bank_width + ($bank_step - $bank_width) / 2}]
if {[lsearch -exact $::env(GUIDE_REGIONS) merge_west] >= 0} {
  band_region merge_west $margin $middle $y1 $y2 u_merge.u_pair_low.*
}
if {[lsearch -exact $::env(GUIDE_REGIONS) merge_east] >= 0} {
  band_region merge_east $middle [expr {$margin + $core_width}] $y1 $y2 u_merge.*
}
