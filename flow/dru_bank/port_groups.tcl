# PORT GROUPS
# Every bank port is in exactly one group or is a clock. A port that the
# bank gains later stops the budget scripts until it is placed in a group.
set port_groups {
  return_beats {wr_*}
  commands {cmd_alloc_* cmd_link_* cmd_rel_* cmd_prom_*}
  candidates {cand_*}
  promotions_done {prom_* done_*}
  egress {eg_*}
  ring {ring_in_* ring_out_*}
  resets {rst_n ring_rst_n}
  test {scan_* test_mode}
}
set clock_ports {clk ring_clk}
