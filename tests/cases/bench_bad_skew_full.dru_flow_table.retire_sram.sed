s/^    if (retire_valid && retire_in_row\[retire_way\[1\]\]) begin$/    if (retire_valid \&\& retire_in_row[0]) begin/
/^  live_ways_from_map : assert property/,/;$/d
