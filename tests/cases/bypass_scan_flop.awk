# The first scan flop whose scan input comes straight from another flop takes that flop's own
# scan input instead, so the chain loses one flop. Run with the netlist given twice.

function pin_net(line, pin) {
  if (match(line, "\\." pin "\\([^)]*\\)")) {
    return substr(line, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3)
  }
  return ""
}

FNR == 1 {
  pass++
}

/^ *SDFH/ {
  in_flop = 1
  output_net = ""
  scan_net = ""
}

in_flop && pass == 1 {
  if (pin_net($0, "QN") != "") output_net = pin_net($0, "QN")
  if (pin_net($0, "SI") != "") scan_net = pin_net($0, "SI")
  if ($0 ~ /\);$/) {
    scan_input_of[output_net] = scan_net
    in_flop = 0
  }
  next
}

pass == 2 && in_flop {
  net = pin_net($0, "SI")
  if (!done && net != "" && net in scan_input_of) {
    match($0, "\\.SI\\([^)]*\\)")
    $0 = substr($0, 1, RSTART - 1) ".SI(" scan_input_of[net] ")" substr($0, RSTART + RLENGTH)
    done = 1
  }
  if ($0 ~ /\);$/) in_flop = 0
}

pass == 2 {
  print
}
