s/^  assign skip_taken = arrival \&\& selected_jump \&\& !selected_counted;$/  assign skip_taken = arrival \&\& selected_jump;/
