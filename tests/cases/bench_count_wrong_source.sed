s/^      if (count_first\[s\]) begin$/      if (count_first[s ^ 1]) begin/
