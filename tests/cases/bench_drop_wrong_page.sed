s/^          group_index\[g\] = 4'(i);$/          group_index[g] = 4'(i) ^ ((g == 7 \&\& i == 12) ? 4'd2 : 4'd0);/
