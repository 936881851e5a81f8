# Every RVT and LVT cell of the bank swapped for its SLVT twin
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      # Port buffers and spares are dont_touch, which refuses the swap
      $inst setDoNotTouch 0
      $inst swapMaster $master
    }
  }
}
