set design $::env(LOAD_DESIGN)
set liberty $::env(LOAD_LIBERTY)
set side $::env(CORRELATION_SIDE)
foreach path [concat $::env(LOAD_NETLIST) $::env(LOAD_SPEF) $::env(LOAD_SDC) $::env(CORRELATION_ENDS) $liberty] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}

foreach lib $liberty {
  read_liberty $lib
}
read_verilog $::env(LOAD_NETLIST)
link_design $design
read_spef $::env(LOAD_SPEF)
read_sdc $::env(LOAD_SDC)

source [file join [file dirname [info script]] correlation_ends.tcl]
write_ends $::env(CORRELATION_OUT) $side 10 $::env(CORRELATION_ENDS) $::env(LOAD_SDC)
