# Every spare group east of 100 um taken out with its tie net, as if the bank's east third had none
set block [ord::get_db_block]
set limit [expr {100 * [$block getDbUnitsPerMicron]}]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group] && [lindex [$inst getLocation] 0] > $limit} {
    dict set groups $group [$block findNet ${group}_tie_net]
  }
}

# The spare stage marks its cells and tie nets dont_touch, which refuses their removal
dict for {group net} $groups {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group] && [dict exists $groups $group]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
dict for {group net} $groups {
  odb::dbNet_destroy $net
}
puts "removed [dict size $groups] spare groups east of 100 um"
