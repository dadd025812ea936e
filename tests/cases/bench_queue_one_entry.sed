s/^      \.DEPTH (2)$/      .DEPTH (1)/
