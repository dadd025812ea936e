set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [micron [$die xMax]]

# link ports under their banks
foreach bank [instances_of fsa_bank] {
  regexp {(\d+)$} [$bank getName] -> index
  set box [$bank getBBox]
  set_io_pin_constraint -pin_names [port_names pl${index}_*] -region bottom:[micron [$box xMin]]-[micron [$box xMax]]
}

# traffic manager over the east part, east of the reorder partition
set reorder_box [[lindex [instances_of fsa_reorder] 0] getBBox]
set east_start [expr {[micron [$reorder_box xMax]] + $::env(CHANNEL_WIDTH)}]
set egress_data [lsort -dictionary [port_names tm_eg_data*]]
set others {}
foreach name [port_names tm_*] {
  if {[lsearch -exact $egress_data $name] < 0} {
    lappend others $name
  }
}
set_io_pin_constraint -pin_names $others -region top:$east_start-$die_width

# egress data in eight slices across the east part, in bit order from the west
# Left to itself, the pin placer packed the 512 data pins into the west 57 um of the range, and the
# egress buffer gathered under them more wires than global routing could lay there.
set slices 8
set slice_width [expr {($die_width - $east_start) / $slices}]
set slice_size [expr {int(ceil([llength $egress_data] / double($slices)))}]
for {set slice 0} {$slice < $slices} {incr slice} {
  set start [expr {$east_start + $slice * $slice_width}]
  set_io_pin_constraint -pin_names [lrange $egress_data [expr {$slice * $slice_size}] [expr {($slice + 1) * $slice_size - 1}]] \
    -region top:$start-[expr {$start + $slice_width}]
}

# clocks and resets on the north, west of the traffic manager
set_io_pin_constraint -pin_names [port_names {clk rst_n ts_clk ts_rst_n}] -region top:[expr {$east_start - 20}]-$east_start

# scan on the west edge of the merge band, along which the partitions' chains run to them
set band_bottom [micron [[[lindex [instances_of fsa_bank] 0] getBBox] yMax]]
set band_top [micron [$reorder_box yMin]]
set_io_pin_constraint -pin_names [port_names scan_*] -region left:$band_bottom-$band_top
