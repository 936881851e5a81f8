# The second flop of clk chain 0 takes its scan input from the first flop of
# the ring_clk chain
set block [ord::get_db_block]
# Repair may have put a buffer between two flops of a chain, so the search
# follows buffers and inverters to the next scan input.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set load [scan_load [[$inst findITerm Y] getNet]]
      if {$load ne ""} {
        return $load
      }
    }
  }
  return ""
}
set first [scan_load [[$block findBTerm {scan_in[0]}] getNet]]
set second [scan_load [[$first findITerm QN] getNet]]
set ring_first [scan_load [[$block findBTerm {scan_in[5]}] getNet]]
[$second findITerm SI] disconnect
[$second findITerm SI] connect [[$ring_first findITerm QN] getNet]
