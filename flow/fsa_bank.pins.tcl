set die [[ord::get_db_block] getDieArea]
set die_width [micron [$die xMax]]
set die_height [micron [$die yMax]]
set track 0.048
set track_offset 0.012
set corner 1.0

# read bus
# The bits go west to east in order, centred over the datapath column, on as many m5 tracks each
# as the other north pins leave room for. Those get three tracks each, a third more than the pin
# placer's least spacing.
set bus_width [llength [get_ports rd_data*]]
set west_group [port_names {arr_* rel_*}]
set east_group [port_names {rd_avail rd_pop rd_valid rd_err cfg_* clk rst_n}]
set others [expr {[llength $west_group] + [llength $east_group]}]
set bus_room [expr {$die_width - 2 * $corner - 3 * $track * $others}]
set bus_tracks [expr {max(2, int(floor($bus_room / $bus_width / $track)))}]
set bus_span [expr {$bus_tracks * $track * $bus_width}]
set first_track [expr {round(($die_width - $bus_span) / 2 / $track)}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set x [expr {$track_offset + ($first_track + $bit * $bus_tracks) * $track}]
  place_pin -pin_name "rd_data\[$bit\]" -layer M5 -location [list $x $die_height] -force_to_die_boundary
}
set bus_west [expr {$track_offset + $first_track * $track - $track}]
set bus_east [expr {$bus_west + $bus_span + $track}]
puts [format "pins: read bus from %.2f to %.2f um, %d tracks a bit" $bus_west $bus_east $bus_tracks]

# north edge beside the bus
set_io_pin_constraint -pin_names $west_group -region top:$corner-$bus_west
set_io_pin_constraint -pin_names $east_group -region top:$bus_east-[expr {$die_width - $corner}]

# link on the south edge
set_io_pin_constraint -pin_names [port_names pl_*] -region bottom:*

# scan at the north end of the west edge, where the top's scan wires come along the merge band
set_io_pin_constraint -pin_names [port_names scan_*] -region left:[expr {$die_height - 10.0}]-[expr {$die_height - $corner}]
