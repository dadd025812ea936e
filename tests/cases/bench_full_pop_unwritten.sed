s/^    if (count != COUNT_W'(DEPTH) || pop)$/    if (count != COUNT_W'(DEPTH))/
