set platform_dir $::env(PLATFORM_DIR)
set design $::env(LOAD_DESIGN)
set lef $::env(LOAD_LEF)
set liberty $::env(LOAD_LIBERTY)
set netlist $::env(LOAD_NETLIST)
set cell_liberty $::env(LOAD_CELL_LIBERTY)
set work_dir [file normalize $::env(LOAD_DIR)]
file mkdir $work_dir

foreach path [concat $lef $liberty $netlist $cell_liberty] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

# PORTS OF THE NETLIST
# The chip's netlist would hold the cluster as one instance, so a wrapper
# with the cluster's own ports stands in for it.
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp "(?s)\nmodule $design \\(.*?\nendmodule" "\n$text" module_text]} {
  error "$netlist has no module $design"
}
set declarations {}
set bits {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $module_text] {
  lappend declarations "  $direction $range$name;"
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set bits "$name\[$bit\]" $direction
    }
  } else {
    dict set bits $name $direction
  }
  lappend connections ".$name\($name\)"
}
if {[dict size $bits] == 0} {
  error "module $design in $netlist declares no ports"
}
set ports [lsort -unique [lmap declaration $declarations {lindex [regexp -inline {(\S+);$} $declaration] 1}]]
set wrapper [file join $work_dir ${design}_wrapper.v]
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_cluster ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# TECHNOLOGY, CELLS AND THE CLUSTER
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef
foreach lib $cell_liberty {
  read_liberty $lib
}
read_liberty $liberty
read_verilog $wrapper
link_design ${design}_wrapper

# ABSTRACT
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "no LEF macro $design"
}
puts [format "LEF macro %s: class %s, %.3f by %.3f um, %d pins" $design [$master getType] \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]
if {[$master getType] ne "BLOCK"} {
  fault "macro $design is of class [$master getType], not BLOCK"
}
set lef_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set supply_layers $name [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply]} {
    fault "no supply pin $supply in the LEF"
    continue
  }
  puts "supply pin $supply on [lsort [dict keys [dict get $supply_layers $supply]]]"
}

# TIMING VIEW
set lib_cell [lindex [get_lib_cells */$design] 0]
if {$lib_cell eq ""} {
  error "no Liberty cell $design"
}
# A bus is listed beside its bits, which are compared alone.
set lib_pins {}
foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
  dict set lib_pins [get_name $lib_pin] [get_property $lib_pin direction]
}
foreach name [dict keys $lib_pins] {
  if {[llength [dict keys $lib_pins "$name\\\[*"]] > 0} {
    dict unset lib_pins $name
  }
}
puts "Liberty cell [get_full_name $lib_cell]: [dict size $lib_pins] pins"

# PINS OF ALL THREE
foreach {view names} [list LEF $lef_pins Liberty $lib_pins] {
  foreach name [dict keys $bits] {
    if {![dict exists $names $name]} {
      fault "$name is a port of the netlist, not a pin of the $view view"
    } elseif {[dict get $names $name] ne [dict get $bits $name]} {
      fault "$name is [dict get $bits $name] in the netlist and [dict get $names $name] in the $view view"
    }
  }
  foreach name [dict keys $names] {
    if {![dict exists $bits $name]} {
      fault "$name is a pin of the $view view, not a port of the netlist"
    }
  }
}
puts "netlist $design: [dict size $bits] port bits"

# TIMING THROUGH THE MODEL
# The wrapper's ports meet the cluster's pins directly, so every input
# ends at a check of the model and every output starts at an arc of it.
create_clock -name clk -period 769 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports {clk ring_clk}]]
set_output_delay 0 -clock clk [all_outputs]
foreach {from to} {in_valid {} {} out_valid {} disp_valid ret0_valid {}} {
  set options {}
  if {$from ne ""} {
    lappend options -from [get_ports $from]
  }
  if {$to ne ""} {
    lappend options -to [get_ports $to]
  }
  tee -quiet -variable path [list report_checks -path_delay max {*}$options -format end]
  if {![regexp -line {^\S+.*\s(-?[0-9.]+)\s+\(?(MET|VIOLATED)\)?} $path -> slack state]} {
    fault "no timed path [string trim "$from $to"] through the model"
    continue
  }
  puts "path [string trim "$from $to"]: slack $slack ps"
}
if {[llength $faults] > 0} {
  puts "LOAD ABSTRACT FAIL $design: [llength $faults] faults"
  exit 1
}
puts "LOAD ABSTRACT PASS $design"
