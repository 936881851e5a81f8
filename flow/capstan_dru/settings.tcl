set design capstan_dru
set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC)
set bank_dir [file normalize $::env(BANK_DIR)]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeram7_256x32.lef \
  $bank_dir/views/dru_bank.lef]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram7_64x256.lib \
  $platform_dir/lib/NLDM/fakeram7_256x32.lib \
  $bank_dir/views/dru_bank_slow.lib]

# FLOOR PLAN
# A multiple of 0.144 um puts the east banks' M3 and M5 pins on the top's
# tracks; at 10.0 um the router found no access to 1,820 of them.
set channel_width 10.08
# The band is as tall as a square die allows unless its cells or its wires
# need more. band_min_height holds the wires' need, from the nets that cross
# the band's cut lines against their free horizontal tracks.
set band_min_height 0.0
# At 0.55 the band's cells and SRAMs asked for 79.4 to 79.9 um. 0.58 is about
# 64% once routed and brought the band to the square die's 76.14 um. At 769 ps
# synthesis gives 0.6% more cell area, which at 0.58 asked for 76.68 um and a
# die taller than the chip's. 0.59 keeps the released die.
set band_utilization 0.59             ;# ceiling for the band's cells and SRAMs
# The flow SRAMs stand east of the ingress header store, which needs about
# 2,600 um2 at the band's west end in a 76 um band.
set flow_lo_fraction 0.13             ;# of the die width, flow_lo's west edge
set descriptor_fraction 0.875         ;# of the die width, the descriptor's west edge
set macro_halo 2.0
set bank_orientations {u_bank0 R0 u_bank1 R0 u_bank2 MX u_bank3 MX}
set macro_orientations {R0 MX MY}
set north_pin_layer M7
set side_pin_file pins_release_1.1.txt
set side_pin_sizes {M4 {0.084 0.024} M6 {0.069 0.032}}
set south_pin_layers {M5 M7}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# Global routing may leave this many gcell edges over capacity over the north
# banks, and none in the band.
set overflow_allowed 10

# CLOCK TREE
# LVT buffers took the latest register from about 500 to 410 ps at
# placement, against the project's bound of half the period.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L

# TAPS
set tap_distance 25

# POWER GRID
set supply_pin_layer M9
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
# The banks draw their current at few points of the top's grid, and at
# 21.6 um the drop there was 2.03% of VSS.
set upper_strap_pitch 10.8

# PLACEMENT
set place_density 0.62
set placement_dont_use {DFF* SDFL* SDFHx2* SDFHx3* SDFHx4* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set max_fanout 32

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
# their grid points: at 19 um cells beside the flow SRAMs' halos lay 19.9 um
# from a group.
set spare_pitch 18.0
set spare_reach 19.0
set spare_pin_front 3.0

# SCAN
# Each entry: clock port, number of chains, first scan port bit. Bits 21 to
# 44 belong to the banks' own chains.
set scan_chains {
  {clk 20 0}
  {ring_clk 1 20}
}
set max_chain_length 1000
set asynchronous_inputs {rst_n ring_rst_n}
