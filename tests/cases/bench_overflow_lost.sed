s/^      overflow <= queue_full;$/      overflow <= '0;/
