s/^                     & ~(op_slot & {WINDOW{op_source\[s\] \&\& forced}});$/                     \& ~((s == 30 ? op_slot \& ~(WINDOW'(1) << 6) : op_slot) \& {WINDOW{op_source[s] \&\& forced}});/
