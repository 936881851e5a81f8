# One leaf buffer of the clk tree given 200 ps of delay, as a buffer far from its registers would have
set block [ord::get_db_block]
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
  set register [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  if {![[$register getMaster] isBlock] && [string match BUF* [get_property $buffer ref_name]]} {
    set name [get_full_name $buffer]
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 200
    puts "slowed $name"
    break
  }
}
