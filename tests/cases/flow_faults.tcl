read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)
set constraints [list "source [file normalize $::env(SDC_FILE)]"]

proc first_instance {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

switch $fault {
  unconstrained {
    # a register output brought out to a port that no constraint names
    set flop [first_instance SDFH*]
    set port [odb::dbBTerm_create [[$flop findITerm QN] getNet] spare_out]
    $port setIoType OUTPUT
    puts "fault: [$flop getName]/QN on port spare_out"
  }
  unmatched {
    # a delay on an input the bank does not have
    lappend constraints "set_input_delay 100 -clock clk \[get_ports pl_parity\]"
    puts "fault: input delay on pl_parity"
  }
  macro {
    # a memory placed on another of its size, keeping its status
    set moved [first_instance fakeram_256x128]
    foreach inst [$block getInsts] {
      if {$inst ne $moved && [$inst getMaster] eq [$moved getMaster]} {
        set target $inst
      }
    }
    set status [$moved getPlacementStatus]
    $moved setPlacementStatus PLACED
    $moved setOrient [$target getOrient]
    $moved setLocation {*}[$target getLocation]
    $moved setPlacementStatus $status
    puts "fault: [$moved getName] placed on [$target getName]"
  }
  supply {
    # one flop without its power pin
    set flop [first_instance SDFH*]
    [$flop findITerm VDD] disconnect
    puts "fault: [$flop getName]/VDD disconnected"
  }
  default {
    error "unknown fault $fault"
  }
}

set file [open $::env(OUTPUT_SDC) w]
puts $file [join $constraints \n]
close $file
write_db $::env(OUTPUT_DB)
