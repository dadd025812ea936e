s/^      if (link_next == page)$/      if (1'b1)/
