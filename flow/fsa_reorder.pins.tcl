set die [[ord::get_db_block] getDieArea]
set die_width [micron [$die xMax]]

# south edge
# each bank's arrivals and commands take a fifth of the edge, in bank order from the west, and the
# order entries to the merge take the east fifth
set slice [expr {$die_width / 5}]
for {set bank 0} {$bank < 4} {incr bank} {
  set_io_pin_constraint -pin_names [port_names [list arr${bank}_* rel${bank}_*]] \
    -region bottom:[expr {$bank * $slice}]-[expr {($bank + 1) * $slice}]
}
set_io_pin_constraint -pin_names [port_names ord_*] -region bottom:[expr {4 * $slice}]-$die_width

# configuration, clock and reset on the east fifth of the north edge, nearest the top's
# configuration decode in the east part of the top, and scan on the west
set_io_pin_constraint -pin_names [port_names {cfg_* clk rst_n}] -region top:[expr {4 * $slice}]-$die_width
set_io_pin_constraint -pin_names [port_names scan_*] -region left:*
