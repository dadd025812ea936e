s/^  assign own_step = arrival \&\& selected_stepping \&\& !head_match$/  assign own_step = 1'b0 \&\& !head_match/
