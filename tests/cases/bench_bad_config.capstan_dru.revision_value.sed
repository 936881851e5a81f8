s/^    \.REVISION    (16'h0121)$/    .REVISION    (16'h0120)/
