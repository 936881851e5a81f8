set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set bank_spef $::env(FLAT_BANK_SPEF)
set sdc_file $::env(FLAT_SDC)
set liberty_files $::env(FLAT_LIBERTY)
set report_dir [file normalize $::env(FLAT_REPORT_DIR)]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set_thread_count $::env(FLAT_THREADS)

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# INPUTS
foreach path [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc_file {*}$liberty_files] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}
file mkdir $report_dir
set prefix [file join $report_dir ${mode}_$corner]

# LIBRARIES
foreach lib $liberty_files {
  read_liberty $lib
}

# NETLISTS
# No view of the bank is loaded, so each bank instance can only link to the
# module in the bank's netlist, and a cell that no library holds stops the
# link rather than becoming an empty box.
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes capstan_dru]} {
  error "capstan_dru does not link from $top_netlist and $bank_netlist"
}
foreach bank $banks {
  set leaves [llength [get_cells $bank/*]]
  if {![get_property [get_cells $bank] is_hierarchical] || $leaves == 0} {
    error "$bank holds no cells after linking"
  }
  puts "$bank: $leaves cells"
}

# PARASITICS
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# Drivers of unloaded nets and tie cells have no parasitics in either file,
# so a few hundred stay bare. A file that missed a level would leave
# thousands, so more than 1% of the cells stops the run. Spare cells' outputs
# are left open by design and are counted apart.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
write_text $prefix.annotation.rpt $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation count in $prefix.annotation.rpt"
}
set cell_count [llength [get_cells -hierarchical *]]
set spare_outputs 0
foreach line [split $annotation \n] {
  incr spare_outputs [regexp {^\s*(\S+/)?spare_\d+_\d+_[a-z]+\d+/(Y|QN)$} $line]
}
set unannotated [expr {$unannotated - $spare_outputs}]
puts "$unannotated of $cell_count cells drive nets without parasitics, besides $spare_outputs open spare outputs"
if {$unannotated > 0.01 * $cell_count} {
  error "$unannotated drivers have no parasitics, see $prefix.annotation.rpt"
}

# PORT BUDGET REFERENCE
source [file join [file dirname [info script]] top_reference.tcl]

# CONSTRAINTS
# A constraint that names nothing in the flat netlist only warns, so the
# warnings are counted and stop the run.
set ::clock_tree_built 1
set ::top_references 0
trace add execution source leave replace_reference
tee -variable sdc_messages [list read_sdc $sdc_file]
trace remove execution source leave replace_reference
if {$::top_references == 0} {
  error "$sdc_file placed no port budget at the top's mean arrival"
}
set unmatched [regexp -all -line {not found} $sdc_messages]
if {$unmatched > 0} {
  error "$unmatched objects named in $sdc_file match nothing in the flat netlist"
}
set_propagated_clock [all_clocks]

# WHOLE DESIGN
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

set path_fields {slew cap fanout input_pin}
tee -file $prefix.setup.rpt -quiet [list report_checks -path_delay max -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack -fields $path_fields -digits 1]
tee -file $prefix.hold.rpt -quiet [list report_checks -path_delay min -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack -fields $path_fields -digits 1]
tee -file $prefix.skew.rpt -quiet {report_clock_skew -digits 1}

# BANK BOUNDARY
# Paths into and out of each bank, through its input or output pins, are
# reported apart, since neither level's own timing sees them whole.
proc first_slack {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "$path holds no path"
  }
  return $slack
}

set crossings {}
foreach bank $banks {
  foreach {direction pin_direction} {in input out output} {
    set pins [get_pins -filter "direction == $pin_direction" $bank/*]
    if {[llength $pins] == 0} {
      error "$bank has no $pin_direction pins"
    }
    foreach {check side} {setup max hold min} {
      set path [format "%s.%s_%s.%s.rpt" $prefix $bank $direction $check]
      tee -file $path -quiet [list report_checks -path_delay $side -through $pins -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack -fields $path_fields -digits 1]
      lappend crossings [format "%s_%s_%s_wns_ps %.1f" $bank $direction $check [first_slack $path]]
    }
  }
}

# CLOCK ARRIVAL BY LEVEL
# The port budgets count from the mean arrival over every register in the
# flat netlist, which the banks move when their registers are clocked apart
# from the top's. The mean of each level shows that offset.
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string map {. \\.} $name]]
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    tee -quiet -variable arrival [list report_arrival -digits 3 $pin]
    if {![regexp $pattern $arrival -> early late]} {
      error "no arrival of $name at [get_full_name $pin]"
    }
    set level top
    regexp {^(u_bank[0-9]+)/} [get_full_name $pin] -> level
    dict lappend latencies $level [expr {($early + $late) / 2.0}]
  }
  foreach level [list top {*}$banks] {
    if {![dict exists $latencies $level]} {
      error "no registers of $name in $level"
    }
    set values [dict get $latencies $level]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend arrivals [format "%s_mean_arrival_%s_ps %.1f (%d registers)" $name $level $mean [llength $values]]
  }
}

# SUMMARY
foreach path [list $prefix.setup.rpt $prefix.hold.rpt] {
  first_slack $path
}
set lines [list \
  "mode $mode" \
  "corner $corner" \
  "top_netlist $top_netlist" \
  "top_spef $top_spef" \
  "bank_netlist $bank_netlist" \
  "bank_spef $bank_spef" \
  "sdc $sdc_file" \
  [format "setup_wns_ps %.1f" $setup_wns] \
  [format "setup_tns_ps %.1f" $setup_tns] \
  [format "hold_wns_ps %.1f" $hold_wns] \
  [format "hold_tns_ps %.1f" $hold_tns] \
  {*}$crossings \
  {*}$arrivals]
write_text $prefix.summary.rpt "[join $lines \n]\n"
puts [join $lines \n]

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
