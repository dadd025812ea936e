s/^    assign cleared = stale\[s\] & ~(row_slots & {WINDOW{own_read}})$/    assign cleared = stale[s]/
