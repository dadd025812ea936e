s/^        next_of\[i\] <= write_next;$/        next_of[(i == 127) ? (i ^ 2) : i] <= write_next;/
