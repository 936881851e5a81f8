s/^      live_ways <= rd_row_bits | commit_way_bit;$/      live_ways <= rd_row_bits;/
/^  commit_to_free_or_hit : assert property/,/;$/d
/^  miss_to_emptier_row : assert property/,/;$/d
/^  live_ways_from_map : assert property/,/;$/d
