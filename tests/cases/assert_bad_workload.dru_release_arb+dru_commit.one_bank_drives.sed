# Requests are issued and fetched in every cycle, so two banks can be granted one cycle apart and their beats
# meet in the egress merge.
s/^    issue = ~read_phase & room_ok & (queue_ready != '0);$/    issue = room_ok \& (queue_ready != '0);/
s/^      fetch_valid <= read_phase & rel_req_valid;$/      fetch_valid <= rel_req_valid;/
s/^    if (read_phase && rel_req_valid) begin$/    if (rel_req_valid) begin/
