set level $::env(TARGETS_LEVEL)
set db_file $::env(TARGETS_DB)
set parasitics $::env(TARGETS_PARASITICS)
set sdc_file $::env(TARGETS_SDC)
set liberty_files $::env(TARGETS_LIBERTY)
set report_file [file normalize $::env(TARGETS_REPORT)]
set edit_script [expr {[info exists ::env(TARGETS_EDIT)] ? $::env(TARGETS_EDIT) : ""}]
set settings_file $::env(TARGETS_SETTINGS)
set spares_reference $::env(TARGETS_SPARES_REFERENCE)
set patch_record [expr {[info exists ::env(TARGETS_SPARES_USED)] ? $::env(TARGETS_SPARES_USED) : ""}]
set_thread_count $::env(TARGETS_THREADS)

set results {}
set failures 0

proc judge {rule passed text} {
  global results failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  lappend results "$verdict $rule: $text"
  puts "$verdict $rule: $text"
}

proc note {text} {
  global results
  lappend results $text
  puts $text
}

# INPUTS
set inputs [list $db_file $sdc_file $settings_file $spares_reference {*}$liberty_files]
if {$parasitics ne "estimate"} {
  lappend inputs $parasitics
}
if {$patch_record ne ""} {
  lappend inputs $patch_record
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}
note "level $level"
note "database $db_file"
note "parasitics $parasitics"
note "constraints $sdc_file"
note "settings $settings_file"
note "spare stage $spares_reference"
note "patch record [expr {$patch_record eq "" ? "none, every spare unused" : $patch_record}]"

# The settings also name the flow's inputs by environment. This check reads
# none of them, so a stand-in is set where one is missing.
set settings [interp create]
$settings eval {
  foreach name {NETLIST SDC BANK_DIR} {
    if {![info exists ::env($name)]} {
      set ::env($name) unused
    }
  }
}
$settings eval [list set platform_dir $::env(PLATFORM_DIR)]
$settings eval [list source $settings_file]
set spare_roles [$settings eval {set spare_roles}]
set spare_reach [$settings eval {set spare_reach}]
interp delete $settings

read_db $db_file
foreach lib $liberty_files {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING SET-UP
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# A placed database has no extracted parasitics, so "estimate" takes them
# from the placement for trial runs.
if {$parasitics eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  # Spare outputs are left open by design and are counted apart, since the
  # top's spares alone come near 1% of its cells.
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation count after reading $parasitics"
  }
  set spare_outputs 0
  foreach line [split $annotation \n] {
    incr spare_outputs [regexp {^\s*spare_\d+_\d+_[a-z]+\d+/(Y|QN)$} $line]
  }
  set unannotated [expr {$unannotated - $spare_outputs}]
  set cell_count [llength [get_cells *]]
  note "$unannotated of $cell_count cells drive nets without parasitics, besides $spare_outputs open spare outputs"
  if {$unannotated > 0.01 * $cell_count} {
    error "$unannotated drivers have no parasitics in $parasitics"
  }
}

# A bad case edits the design in a namespace of its own, so that its
# variables leave the checks below alone.
if {$edit_script ne ""} {
  note "edited by $edit_script"
  namespace eval ::edit [list source $edit_script]
}

# CELL CLASSES
# Fill and decap cells have no signal pins and taps are well ties; neither
# counts as a cell for the threshold voltage share. Utilization counts taps
# but not fill.
proc has_signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Spare cells are known by name only, so that one with a role the settings
# do not list is still counted as a spare and reported.
proc is_spare {inst} {
  return [regexp {^spare_\d+_\d+_} [$inst getName]]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# UTILIZATION
# The bank outline is sized for 54% of its core with its SRAMs. Its logic is
# about a sixth of the core, and the clock tree and repairs add up to a fifth
# to the placed logic, so a routed bank within 3 points of the target still
# matches its outline. Further out, the outline or the cell estimate is wrong.
if {$level eq "dru_bank"} {
  set target_utilization 54.0
  set utilization_tolerance 3.0
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set used 0.0
  set used_by_spares 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [has_signal_pins $master]} {
      set used [expr {$used + [master_area $master]}]
      if {[is_spare $inst]} {
        set used_by_spares [expr {$used_by_spares + [master_area $master]}]
      }
    }
  }
  if {$core_area <= 0} {
    judge utilization 0 "the database has no core area"
  } else {
    set utilization [expr {100.0 * $used / $core_area}]
    judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "%.2f%% of a %.1f um2 core (%.1f um2 of cells, taps and SRAMs, spares included), target %.0f%%\
        within %.0f points" $utilization $core_area $used $target_utilization $utilization_tolerance]
    note [format "utilization without spares: %.2f%% (%.1f um2, spares %.1f um2)" \
      [expr {100.0 * ($used - $used_by_spares) / $core_area}] [expr {$used - $used_by_spares}] $used_by_spares]
  }
}

# DIE
# Release 1.1 brings the top to a square die of at most 89,800 um2, under the
# outline limit of 97,000 um2 set at RTL freeze.
if {$level eq "capstan_dru"} {
  set die_limit 89800.0
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
  judge die [expr {$die_area > 0 && $die_area <= $die_limit}] \
    [format "%.2f by %.2f um, %.0f um2, limit %.0f um2" [expr {[$die dx] / double($dbu)}] \
      [expr {[$die dy] / double($dbu)}] $die_area $die_limit]
}

# CHANNELS
# Banks side by side are parted by a plain channel, which may be 12 um wide
# at most. The band of top logic between the bank pairs is reported only.
proc nearest_bank {bank banks direction} {
  set box [$bank getBBox]
  set nearest ""
  set best ""
  foreach other $banks {
    set other_box [$other getBBox]
    if {$direction eq "east"} {
      set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      set gap [expr {[$other_box xMin] - [$box xMax]}]
      set ahead [expr {[$other_box xMin] > [$box xMin]}]
    } else {
      set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set gap [expr {[$other_box yMin] - [$box yMax]}]
      set ahead [expr {[$other_box yMin] > [$box yMin]}]
    }
    if {$other ne $bank && $overlap > 0 && $ahead && ($best eq "" || $gap < $best)} {
      set nearest $other
      set best $gap
    }
  }
  return [list $nearest $best]
}

if {$level eq "capstan_dru"} {
  set channel_limit 12.0
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dru_bank"} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 4} {
    judge channel 0 "found [llength $banks] dru_bank instances, not 4"
  }
  set channels 0
  foreach bank $banks {
    lassign [nearest_bank $bank $banks east] neighbour gap
    if {$neighbour ne ""} {
      incr channels
      set width [expr {double($gap) / $dbu}]
      judge channel [expr {$width >= 0 && $width <= $channel_limit}] \
        [format "%s to %s is %.3f um, at most %.0f um" [$bank getName] [$neighbour getName] $width $channel_limit]
    }
    lassign [nearest_bank $bank $banks north] neighbour gap
    if {$neighbour ne ""} {
      note [format "band %s to %s is %.3f um" [$bank getName] [$neighbour getName] [expr {double($gap) / $dbu}]]
    }
  }
  if {$channels == 0} {
    judge channel 0 "no two banks stand side by side"
  }
}

# THRESHOLD VOLTAGE
# The limit holds for the share with the spares in, since they are part of
# the routed level. They take the most used flavour other than SLVT, so they
# can only lower the share.
set slvt_limit 35.0
set flavours {R 0 L 0 SL 0}
set spare_flavours {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![has_signal_pins $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict set unknown [$master getName] 1
  } elseif {[is_spare $inst]} {
    dict incr spare_flavours $flavour
  } else {
    dict incr flavours $flavour
  }
}
set logic_cells [tcl::mathop::+ {*}[dict values $flavours]]
set spare_cells [tcl::mathop::+ {*}[dict values $spare_flavours]]
set cells [expr {$logic_cells + $spare_cells}]
if {[dict size $unknown] > 0} {
  judge slvt 0 "no threshold voltage for [join [dict keys $unknown] {, }]"
} elseif {$logic_cells == 0} {
  judge slvt 0 "no standard cells in the database"
} else {
  note [format "slvt without spares: %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d)" \
    [expr {100.0 * [dict get $flavours SL] / $logic_cells}] $logic_cells {*}[dict values $flavours]]
  set totals [lmap flavour {R L SL} {expr {[dict get $flavours $flavour] + [dict get $spare_flavours $flavour]}}]
  set share [expr {100.0 * [lindex $totals 2] / $cells}]
  judge slvt [expr {$share <= $slvt_limit}] \
    [format "%.1f%% of %d cells with the %d spares in (RVT %d, LVT %d, SLVT %d), at most %.0f%%" $share $cells \
      $spare_cells {*}$totals $slvt_limit]
}

# CLOCK TREES
# Latency is taken at the slow corner midway between the early and late
# arrival, at every edge-triggered register but macros and clock gates.
# Sign-off holds registers at ports within 5% of the period of the mean, so
# the spread over all registers is held to 10% of the period. The 5% early
# and late derates turn a tenth of the unshared tree into skew, so the
# insertion delay is held to half the period to keep that within the same 5%.
proc register_latencies {clock} {
  set name [get_name $clock]
  set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string map {. \\.} $name]]
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [get_property $cell is_clock_gate]} {
      continue
    }
    tee -quiet -variable arrival [list report_arrival -digits 3 $pin]
    if {![regexp $pattern $arrival -> early late]} {
      error "no arrival of $name at [get_full_name $pin]"
    }
    lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $latencies]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set latencies [register_latencies $clock]
  if {[llength $latencies] == 0} {
    judge skew 0 "no registers on $name"
    continue
  }
  set values [lmap entry $latencies {lindex $entry 0}]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$latest - $earliest}]
  set skew_limit [expr {0.10 * $period}]
  set insertion_limit [expr {0.50 * $period}]
  note [format "%s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" $name [llength $values] $earliest \
    $latest $mean]
  judge skew [expr {$skew <= $skew_limit}] \
    [format "%s spreads %.1f ps from %s to %s, at most %.1f ps" $name $skew $earliest_pin $latest_pin $skew_limit]
  judge insertion [expr {$latest <= $insertion_limit}] \
    [format "%s reaches %s after %.1f ps, at most %.1f ps" $name $latest_pin $latest $insertion_limit]
}

# SPARES
# Every group holds each role of the settings once, placed FIRM or FIXED,
# with its registers on leaves of a clock tree. A spare is unused, with its
# inputs on the group's tie net and its output open, unless the patch record
# of a metal-only ECO names it. Reach is measured from the centre of every
# other standard cell with signal pins (logic, clock tree, repair buffers, tie
# cells and used spares, but no fill, decap or tap) to the nearest centre of a
# group that still has unused cells and to the nearest unused spare register,
# and spare_reach bounds both.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# A leaf net reaches its root through buffers only. Returns the input port at
# the root, or an empty string.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [set net [[lindex $inputs 0] getNet]] eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Points are {x y name}, sorted by x. The search walks out from x both ways
# and stops on each side once x alone is as far as the best found.
proc nearest_point {points x y} {
  set count [llength $points]
  set low 0
  set high $count
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $points $middle 0] < $x} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  set best Inf
  set nearest ""
  set left [expr {$low - 1}]
  set right $low
  while {$left >= 0 || $right < $count} {
    if {$right < $count} {
      lassign [lindex $points $right] px py name
      if {$px - $x >= $best} {
        set right $count
      } else {
        set distance [expr {$px - $x + abs($py - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $name
        }
        incr right
      }
    }
    if {$left >= 0} {
      lassign [lindex $points $left] px py name
      if {$x - $px >= $best} {
        set left -1
      } else {
        set distance [expr {$x - $px + abs($py - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $name
        }
        incr left -1
      }
    }
  }
  return [list $best $nearest]
}

# Cells of the spare stage by name, as {master x y orient status} in this
# database's units, from its DEF or from a spares list in um. A list gives no
# status, and DEF writes FIRM as FIXED.
proc reference_spares {path} {
  global dbu
  set channel [open $path]
  set text [read $channel]
  close $channel
  set spares {}
  if {[file extension $path] ne ".def"} {
    foreach line [split $text \n] {
      if {[regexp {^(spare_\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (\S+)} $line -> name master x y orient]} {
        dict set spares $name [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient ""]
      }
    }
    return $spares
  }
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "$path has no UNITS statement"
  }
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text $start]
  if {$start < 0 || $end < 0} {
    error "$path has no COMPONENTS section"
  }
  set section [string range $text $start $end]
  foreach {-> name master tail} [regexp -all -inline -- {- (spare_\S+) (\S+)([^;]*);} $section] {
    if {[regexp {\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $tail -> status x y orient]} {
      dict set spares $name [list $master [expr {round($x * $dbu / double($units))}] \
        [expr {round($y * $dbu / double($units))}] $orient $status]
    } else {
      dict set spares $name [list $master "" "" unplaced UNPLACED]
    }
  }
  return $spares
}

set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set def_status {NONE UNPLACED UNPLACED UNPLACED SUGGESTED PLACED PLACED PLACED LOCKED FIXED FIRM FIXED FIXED FIXED
  COVER COVER}

# One line of instance, master and use, parted by tabs, for each spare that
# the patch used.
proc read_patch_record {path} {
  set channel [open $path]
  set text [string trimright [read $channel] \n]
  close $channel
  set used {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 3 || "" in $fields || ![regexp {^spare_\d+_\d+_} [lindex $fields 0]]} {
      error "$path line $number is not a spare's instance, master and use: $line"
    }
    lassign $fields name master use
    if {[dict exists $used $name]} {
      error "$path lists $name twice"
    }
    dict set used $name [list $master $use]
  }
  return $used
}

# The pins that keep a spare from being unused, as text: an input other than
# the clock off the group's tie net, an output that drives another pin, and
# for the tie cell a pin outside its group on the tie net.
proc spare_wiring {inst group tie_net} {
  set wiring {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {[$iterm isInputSignal]} {
      if {$pin ne "CLK" && $net_name ne $tie_net} {
        lappend wiring "$pin on $net_name"
      }
      continue
    }
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other ne $iterm && ($net_name ne $tie_net || ![string match ${group}_* $other_name])} {
        lappend wiring "$pin drives $other_name/[[$other getMTerm] getName] on $net_name"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend wiring "$pin drives port [$bterm getName] on $net_name"
    }
  }
  return $wiring
}

set role_cells {}
foreach {role cell} $spare_roles {
  dict set role_cells $role $cell
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Groups and roles
set spare_faults {}
set groups {}
set role_counts {}
foreach role [dict keys $role_cells] {
  dict set role_counts $role 0
}
set spares {}
set cell_area 0.0
set spare_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[is_spare $inst]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + [master_area $master]}]
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {![regexp {^(spare_\d+_\d+)_([a-z]+\d+)$} $name -> group role] || ![dict exists $role_cells $role]} {
      lappend spare_faults "$name has no role of the settings"
      continue
    }
    dict incr role_counts $role
    dict set groups $group $role $inst
    if {![string match "[dict get $role_cells $role]_ASAP7_75t_*" [$master getName]]} {
      lappend spare_faults "$name is a [$master getName], not a [dict get $role_cells $role]"
    }
    continue
  }
  if {[$master isBlock] || ![has_signal_pins $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  lappend logic [list {*}[box_centre [$inst getBBox]] $name]
}
dict for {group members} $groups {
  foreach role [dict keys $role_cells] {
    if {![dict exists $members $role]} {
      lappend spare_faults "$group has no $role"
    }
  }
}

# Placement, ties, use and clocks
set used_spares {}
if {$patch_record ne ""} {
  set used_spares [read_patch_record $patch_record]
}
set unmatched $used_spares
set free {}
set clocked 0
set registers {}
set leaf_nets {}
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
    lappend spare_faults "$name is [$inst getPlacementStatus]"
  }
  regexp {^(spare_\d+_\d+)_} $name -> group
  set tie_net ${group}_tie_net
  set tie_cell [string match tie* [lindex [split $name _] end]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$tie_cell && [$iterm isOutputSignal] && $net_name ne $tie_net} {
      lappend spare_faults "$name/[[$iterm getMTerm] getName] drives $net_name, not $tie_net"
    }
  }
  set wiring [spare_wiring $inst $group $tie_net]
  if {[dict exists $used_spares $name]} {
    lassign [dict get $used_spares $name] recorded_master use
    dict unset unmatched $name
    note "spares used $name $master in $group for $use"
    if {$master ne $recorded_master} {
      lappend spare_faults "$name is a $master, not the $recorded_master of the patch record"
    }
    if {[llength $wiring] == 0} {
      lappend spare_faults "$name is in the patch record for $use, but still tied"
    }
    foreach pin [lsearch -all -inline $wiring "* on no net"] {
      lappend spare_faults "$name is used for $use with [lindex $pin 0] open"
    }
    if {!$tie_cell && [llength $wiring] > 0 && [lsearch $wiring "* drives *"] < 0} {
      lappend spare_faults "$name is used for $use but drives nothing"
    }
    lappend logic [list {*}[box_centre [$inst getBBox]] $name]
  } elseif {[llength $wiring] > 0} {
    set why [expr {$patch_record eq "" ? "and there is no patch record" : "but not in the patch record"}]
    lappend spare_faults "$name is wired ([join $wiring {, }]) $why"
  } elseif {!$tie_cell} {
    dict lappend free $group $inst
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
  if {$net eq "NULL"} {
    lappend spare_faults "$name has no clock net"
    continue
  }
  set root [clock_root $net]
  if {$root ni $clock_ports} {
    lappend spare_faults "$name/CLK is on [$net getName], which no buffer tree links to a clock port"
    continue
  }
  incr clocked
  if {[dict exists $free $group] && $inst in [dict get $free $group]} {
    lappend registers [list {*}[box_centre [$inst getBBox]] $name]
  }
  dict set leaf_nets [$net getName] 1
  note "spare register $name on [$net getName] from $root"
}
foreach name [dict keys $unmatched] {
  lappend spare_faults "$name of the patch record is not a spare of this database"
}

set spare_count [llength $spares]
note "spares groups [dict size $groups]"
note "spares cells $spare_count ([join [lmap {role count} $role_counts {list $role $count}] {, }])"
note [format "spares area %.1f um2, %.2f%% of %.1f um2 of standard cells (cells with signal pins, spares included,\
  SRAMs and blocks excluded)" $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}] $cell_area]
note "spares registers $clocked on [dict size $leaf_nets] clock leaf nets, [llength $registers] of them unused"
foreach fault [lrange $spare_faults 0 19] {
  note "spare fault: $fault"
}
if {$spare_count == 0} {
  judge spares 0 "no spare cells in the database"
} else {
  judge spares [expr {[llength $spare_faults] == 0}] [format "%d groups of %d roles, %d cells, %d used by the\
    patch record, %d faults of role, placement, tie, use or clock" [dict size $groups] [dict size $role_cells] \
    $spare_count [dict size $used_spares] [llength $spare_faults]]
}

# Reach
# A group counts while it holds an unused gate or register, and the reach is
# judged as the specification derives it, to the centre of such a group and
# to an unused register. The reach to the nearest unused spare of each cell
# is reported beside the same figure over every spare of that cell, and not
# judged, because a patch can build most functions from other cells.
proc farthest_cell {points} {
  global logic
  set farthest {-1}
  foreach cell $logic {
    lassign $cell x y
    lassign [nearest_point $points $x $y] distance nearest
    if {$distance > [lindex $farthest 0]} {
      set farthest [list $distance {*}$cell $nearest]
    }
  }
  return $farthest
}

set centres {}
dict for {group members} $groups {
  if {![dict exists $free $group]} {
    continue
  }
  set boxes [lmap inst [dict values $members] {$inst getBBox}]
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] $group]
}
note "spares groups with unused cells [llength $centres] of [dict size $groups]"
set centres [lsort -integer -index 0 $centres]
set registers [lsort -integer -index 0 $registers]
foreach {kind points} [list "a spare group with unused cells" $centres "an unused spare register" $registers] {
  if {[llength $points] == 0 || [llength $logic] == 0} {
    judge spares 0 "no $kind or no standard cell to measure the reach"
    continue
  }
  lassign [farthest_cell $points] distance x y cell nearest
  set reach [expr {double($distance) / $dbu}]
  note [format "spares reach to %s %.2f um from %s at (%s, %s) um to %s" $kind $reach $cell [um $x] [um $y] \
    $nearest]
  judge spares [expr {$reach <= $spare_reach}] [format "every one of %d cells within %.2f um of %s\
    (farthest %s at %s %s um), at most %s um" [llength $logic] $reach $kind $cell [um $x] [um $y] $spare_reach]
}

set cell_roles {}
foreach {role cell} $spare_roles {
  if {![string match tie* $role]} {
    dict lappend cell_roles $cell $role
  }
}
dict for {cell roles} $cell_roles {
  set every {}
  set unused {}
  dict for {group members} $groups {
    foreach role $roles {
      if {![dict exists $members $role]} {
        continue
      }
      set inst [dict get $members $role]
      set point [list {*}[box_centre [$inst getBBox]] [$inst getName]]
      lappend every $point
      if {[dict exists $free $group] && $inst in [dict get $free $group]} {
        lappend unused $point
      }
    }
  }
  if {[llength $unused] == 0 || [llength $logic] == 0} {
    note "spares reach by cell $cell: no unused spare"
    continue
  }
  lassign [farthest_cell [lsort -integer -index 0 $unused]] distance x y from nearest
  set text [format "spares reach by cell %s %.2f um from %s to %s, %d of %d unused" $cell \
    [expr {double($distance) / $dbu}] $from $nearest [llength $unused] [llength $every]]
  if {[llength $unused] < [llength $every]} {
    set distance [lindex [farthest_cell [lsort -integer -index 0 $every]] 0]
    append text [format " (%.2f um to any)" [expr {double($distance) / $dbu}]]
  }
  note $text
}

# Held since the spare stage
set reference [reference_spares $spares_reference]
set changes {moved {} resized {} "changed status" {} removed {} added {}}
set compared 0
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set orient [dict get $def_orients [$inst getOrient]]
  if {![dict exists $reference $name]} {
    dict lappend changes added "$name added as $master at [um $x] [um $y] $orient"
    continue
  }
  incr compared
  lassign [dict get $reference $name] master_then x_then y_then orient_then status_then
  set status [dict get $def_status [$inst getPlacementStatus]]
  if {$status_then ne "" && $status ne $status_then} {
    dict lappend changes "changed status" "$name is [$inst getPlacementStatus], $status_then in the spare stage"
  }
  if {$master ne $master_then} {
    dict lappend changes resized "$name resized from $master_then to $master"
  }
  if {$x ne $x_then || $y ne $y_then || $orient ne $orient_then} {
    set then [expr {$x_then eq "" ? "unplaced" : "[um $x_then] [um $y_then] $orient_then"}]
    dict lappend changes moved "$name moved from $then to [um $x] [um $y] $orient"
  }
  dict unset reference $name
}
foreach name [dict keys $reference] {
  dict lappend changes removed "$name removed"
}
set held_faults [concat {*}[dict values $changes]]
foreach fault [lrange $held_faults 0 19] {
  note "spare fault: $fault"
}
judge spares [expr {$compared > 0 && [llength $held_faults] == 0}] \
  [format "%d spares compared with %s: %s" $compared $spares_reference \
    [join [lmap {kind list} $changes {format "%d %s" [llength $list] $kind}] {, }]]

# REPORT
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $results \n]
close $channel

if {$failures > 0} {
  puts "TARGETS FAIL $level: $failures"
  exit 1
}
puts "TARGETS PASS $level"
