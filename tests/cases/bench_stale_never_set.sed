s/^        stale_q <= cleared | (start_slots & {WINDOW{op_source\[s\] \&\& start}});$/        stale_q <= cleared;/
