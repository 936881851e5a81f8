# The second flop of clk chain 0 takes its scan input from the first flop of
# the ring_clk chain
set block [ord::get_db_block]
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
}
set first [scan_load [[$block findBTerm {scan_in[0]}] getNet]]
set second [scan_load [[$first findITerm QN] getNet]]
set ring_first [scan_load [[$block findBTerm {scan_in[5]}] getNet]]
[$second findITerm SI] disconnect
[$second findITerm SI] connect [[$ring_first findITerm QN] getNet]
