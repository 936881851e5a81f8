# The AND2 of the group at the band's east end lies far beyond the reach of the commit stage's count enable.
dict set forced_spares count_enable spare_0_14_and0
