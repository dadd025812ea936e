s/^      if (count_wanted\[s\])$/      if (count_wanted[s] || (s == 29 \&\& count_wanted != '0))/
