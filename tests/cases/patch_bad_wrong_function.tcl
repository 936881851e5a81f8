# The count enable gate is an AND2; a NOR2 of the same group must be refused.
dict set forced_spares count_enable spare_1_6_nor0
