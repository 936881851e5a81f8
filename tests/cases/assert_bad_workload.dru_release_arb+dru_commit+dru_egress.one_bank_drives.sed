# Requests are issued and fetched in every cycle, so two banks can be granted one cycle apart and their beats
# meet in the egress merge.
s/^    issue = ~read_phase & room_ok & (queue_ready != '0);$/    issue = room_ok \& (queue_ready != '0);/
s/^      fetch_valid <= read_phase & rel_req_valid;$/      fetch_valid <= rel_req_valid;/
s/^    if (read_phase && rel_req_valid) begin$/    if (rel_req_valid) begin/
# The copy of the egress merge names the banks whose beats meet, which the assertion does not.
/^    (eg_valid & (eg_valid - 4'd1)) == '0);$/a\
\
\  always @(posedge clk)\
\    if (rst_n === 1'b1 && chip_reset_seen[3] && (eg_valid & (eg_valid - 4'd1)) != '0)\
\      $display("[%0t] one_bank_drives: beats of banks %0d and %0d meet (eg_valid %b)", $time,\
\        eg_valid[0] ? 0 : eg_valid[1] ? 1 : 2, eg_valid[3] ? 3 : eg_valid[2] ? 2 : 1, eg_valid);
