s/^    hit_ways = way_match & live;$/    hit_ways = way_match \& live \& 4'b0011;/
