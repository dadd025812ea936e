s/^      count_turn <= count_turn + 1'b1;$/      count_turn <= count_turn;/
