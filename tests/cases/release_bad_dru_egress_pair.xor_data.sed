s/^  assign pair_data = bank_data\[0\] | bank_data\[1\];$/  assign pair_data = bank_data[0] ^ bank_data[1];/
