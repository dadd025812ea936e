# cell name -> master, location and the signal and clock nets on its pins
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $places
}

proc added_cells {block before after} {
  return [lmap name [dict keys $after] {
    if {[dict exists $before $name]} continue
    $block findInst $name
  }]
}

# New cells go to the centre of the pins that they join, because the repair leaves some in the
# nearest free row, at the top up to 75 um from their nets. Chains of new cells settle in a few
# passes.
proc place_new_cells {cells} {
  foreach pass {1 2 3} {
    foreach inst $cells {
      set x 0
      set y 0
      set pins 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [$other getAvgXY] found pin_x pin_y
            if {$found} {
              set x [expr {$x + $pin_x}]
              set y [expr {$y + $pin_y}]
              incr pins
            }
          }
        }
        foreach port [$net getBTerms] {
          lassign [$port getFirstPinLocation] found pin_x pin_y
          if {$found} {
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            incr pins
          }
        }
      }
      if {$pins} {
        set master [$inst getMaster]
        $inst setLocation [expr {round($x / $pins - [$master getWidth] / 2)}] \
          [expr {round($y / $pins - [$master getHeight] / 2)}]
      }
    }
  }
}

# A new cell that joins a member of a placement region's group and stands within 5 um of the
# region joins the group too. Outside it, the legalizer would take the hold buffers on the top's
# link inputs out of the port strip and into the channels between the banks.
proc join_regions {block cells} {
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set joined 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach inst $cells {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      set member 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          foreach other [$net getITerms] {
            if {[[$other getInst] getGroup] eq $group} {
              set member 1
            }
          }
        }
      }
      if {!$member} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] - $reach && $x <= [$boundary xMax] + $reach
            && $y >= [$boundary yMin] - $reach && $y <= [$boundary yMax] + $reach} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  return $joined
}

# Only new, resized and moved cells are legalized: the rest are locked for the placer and set
# back after.
proc legalize_changed {block before after} {
  set locked {}
  dict for {name place} $after {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $place 0 2]} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets on cells that are new, resized or moved, or gone
proc touched_nets {before after} {
  set touched [dict create]
  dict for {name place} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $place 0 2]} {
      foreach net [lindex $place 3] {
        dict set touched $net 1
      }
    }
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $place 3] {
        dict set touched $net 1
      }
    }
  }
  return [dict keys $touched]
}

# Only these nets lose their wires, and the router reconnects them.
proc unroute_nets {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# nets with a pin over its transition limit
proc slew_nets {block corner} {
  set nets {}
  with_output_to_variable text [list report_check_types -max_slew -violators -corner $corner]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      error "slew report line not read: $line"
    }
    set slash [string last / $pin]
    if {$slash < 0} {
      set net [[$block findBTerm $pin] getNet]
    } else {
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    }
    dict set nets [$net getName] 1
  }
  return [dict keys $nets]
}
