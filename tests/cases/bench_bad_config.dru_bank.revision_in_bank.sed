s/^    \.STATUS_REGS (1)$/    .STATUS_REGS (1),\n    .REVISION    (16'h0121)/
