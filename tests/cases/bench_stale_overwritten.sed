s/^  assign slot_forced = arrival_store \&\& (stale_hit || own_hit);$/  assign slot_forced = 1'b0;/
