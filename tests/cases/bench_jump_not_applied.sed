s/^        selected_jump = selected_jump | jump_due\[s\];$/        selected_jump = 1'b0;/
