source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]

open_stage grid
source $platform_dir/setRC.tcl
set_dont_use $placement_dont_use

global_placement -timing_driven -density $place_density

# EGRESS PAIR MERGES
# The OR cells that merge a bank pair's egress beats are held within the x
# span of the pair's eg_* pins, so that only the merged beat crosses the
# band. A region would close its rows to every other cell, so cells that the
# placer left outside the span are moved to its edge and legalized later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set merge_margin [expr {round(2.0 * $dbu)}]
foreach {merge banks} {u_egress_west {u_bank0 u_bank2} u_egress_east {u_bank1 u_bank3}} {
  set low 1e30
  set high -1e30
  foreach bank $banks {
    foreach iterm [[$block findInst $bank] getITerms] {
      if {[string match eg_* [[$iterm getMTerm] getName]]} {
        set low [expr {min($low, [[$iterm getBBox] xMin] - $merge_margin)}]
        set high [expr {max($high, [[$iterm getBBox] xMax] + $merge_margin)}]
      }
    }
  }
  set members 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $merge.* [$inst getName]]} {
      continue
    }
    incr members
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set inside [expr {min(max($x, $low), $high - $width)}]
    if {$inside != $x} {
      $inst setLocation [expr {int($inside)}] $y
      incr moved
    }
  }
  if {$members == 0 || $high < $low} {
    error "no cells of $merge or no eg_* pins on $banks"
  }
  puts [format "%s: %d cells within x %.2f to %.2f um, %d moved" $merge $members \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $moved]
}

# Slew and load repair on the spread cells, as long wires from the placer's
# own buffering are left unrepaired.
estimate_parasitics -placement
repair_design

check_macros $macro_orientations
check_supplies global
check_constraints place
report_utilization place
report_placed_timing place

save_stage place
