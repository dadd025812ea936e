set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# macro columns
# macros that share a left edge form a column
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set key [$box xMin]
    if {![dict exists $columns $key]} {
      dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $columns $key] x1 y1 x2 y2
    dict set columns $key [list $x1 [expr {min($y1, [$box yMin])}] $x2 [expr {max($y2, [$box yMax])}]]
  }
}

# column rings
# Each column gets a ring in its halo, m5 on the sides and m6 across the ends, drawn here and
# joined to the straps below as an existing grid. VDD runs inside VSS.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set side_width [expr {round(0.312 * $dbu)}]
set end_width [expr {round(0.288 * $dbu)}]
foreach {net_name offset} {VDD 0.48 VSS 0.984} {
  set net [$block findNet $net_name]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set inner [expr {round($offset * $dbu)}]
  set outer [expr {$inner + $side_width}]
  dict for {key box} $columns {
    lassign $box x1 y1 x2 y2
    odb::dbSBox_create $wire $m5 [expr {$x1 - $outer}] [expr {$y1 - $outer}] [expr {$x1 - $inner}] [expr {$y2 + $outer}] STRIPE
    odb::dbSBox_create $wire $m5 [expr {$x2 + $inner}] [expr {$y1 - $outer}] [expr {$x2 + $outer}] [expr {$y2 + $outer}] STRIPE
    odb::dbSBox_create $wire $m6 [expr {$x1 - $outer}] [expr {$y1 - $inner - $end_width}] [expr {$x2 + $outer}] [expr {$y1 - $inner}] STRIPE
    odb::dbSBox_create $wire $m6 [expr {$x1 - $outer}] [expr {$y2 + $inner}] [expr {$x2 + $outer}] [expr {$y2 + $inner + $end_width}] STRIPE
  }
}
define_pdn_grid -name rings -existing
add_pdn_connect -grid rings -layers {M5 M6}

# rails and straps
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# the core straps run over the macros, and m5 meets their m4 pins
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $masters] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}
