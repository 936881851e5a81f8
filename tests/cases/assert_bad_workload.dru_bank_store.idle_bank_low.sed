# The egress data register is no longer clocked in the cycle after the last beat, so it keeps that beat while the
# bank is idle.
s/^    \.en      (upper_read || upper_capture || eg_valid || !rst_n),$/    .en      (upper_read || upper_capture || !rst_n),/
