source flow/common/flow.tcl
source flow/dru_bank/settings.tcl
open_stage place

# The ring clock left out of the constraints
delete_clock [get_clocks ring_clk]
check_constraints flow_bad
