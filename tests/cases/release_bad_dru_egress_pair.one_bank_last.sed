s/^  assign pair_last = bank_last\[0\] | bank_last\[1\];$/  assign pair_last = bank_last[0];/
