s/^        op_stale = op_stale | stale\[s\];$/        op_stale = (op_stale | stale[s]) \& ~(WINDOW'(1) << 3);/
