source flow/common/flow.tcl
source flow/dru_bank/settings.tcl
open_stage place

# The ground rule lost, and one flop off the ground net
clear_global_connect
add_global_connection -net VDD -pin_pattern {^VDD$} -power
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}
check_supplies global
