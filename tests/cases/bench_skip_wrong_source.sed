s/^      if (due_other\[s\]) begin$/      if (due_other[s] || s == 29) begin/
