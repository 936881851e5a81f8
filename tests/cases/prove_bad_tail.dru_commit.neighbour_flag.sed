s/^      fetch_tail  <= is_tail\[rel_req_block\];$/      fetch_tail  <= is_tail[rel_req_block ^ 8'd1];/
