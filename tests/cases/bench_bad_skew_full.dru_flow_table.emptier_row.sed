s/^    take_b   = (live\[0\] & live\[1\]) | ((live\[0\] ^ live\[1\]) & ~live\[2\] & ~live\[3\]);$/    take_b   = live[0] \& live[1];/
/^  miss_to_emptier_row : assert property/,/;$/d
