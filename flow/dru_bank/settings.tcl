set design dru_bank
set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC)
set macro_lefs [list $platform_dir/lef/fakeram7_64x256.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib]

# FLOOR PLAN
set target_utilization 0.54
set aspect_ratio 1.3                  ;# width over height
set macro_halo 2.0                    ;# rows cut around each SRAM
set macro_orientations {R0 MY}
set pin_file pins_release_1.2.1.txt
set pin_sizes {M3 {0.018 0.037} M5 {0.024 0.084}}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# CLOCK TREE
# The top's tree balances its registers against the banks' own, so the
# bank's insertion delay is part of the top's. With the tree builder's RVT
# buffers the bank took 218 ps and the top's latest register 386.4 ps at SS,
# over the bound of half the period at 769 ps. The bank's tree takes the
# top's LVT buffers.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# TAPS
set tap_distance 25

# POWER GRID
set supply_pin_layer M6

# PLACEMENT
set place_density 0.62
set placement_dont_use {DFF* SDFL* SDFHx2* SDFHx3* SDFHx4* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# SPARES
# One group of each role per tile of the grid, on the most used flavour
# other than SLVT. The group's cells and the reach are derived in the
# specification, section Spare cells. The registers flank the tie cell in
# the middle of the group, so that they are as near every cell as the group.
set spare_roles {
  inv0 INVx1 inv1 INVx3 buf0 BUFx2 buf1 BUFx4 nand0 NAND2x1 nor0 NOR2x1 and0 AND2x2 reg0 SDFHx1
  tie0 TIELOx1 reg1 SDFHx1 or0 OR2x2 aoi0 AOI22x1 oai0 OAI22x1 xor0 XOR2x2 xnor0 XNOR2x2 hold0 HB4xp67
}
# At 769 ps a patch may add about 57 ps, which a gate reaches at about 19 um.
# Tiles a little smaller than the reach leave room for groups that stand off
# their grid points.
set spare_pitch 18.0
set spare_reach 19.0
set spare_pin_front 3.0

# SCAN
# Each entry: clock port, number of chains, first scan port bit.
set scan_chains {
  {clk 5 0}
  {ring_clk 1 5}
}
set max_chain_length 1000
set max_fanout 32
set asynchronous_inputs {}
