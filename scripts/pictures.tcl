set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [concat [glob $platform_dir/lef/fakeram7_*.lef] $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and signal wires only: the rails would cover the cells.
# A placed design shows its density map, a routed one its wires.
# The spares picture hides the wires and highlights every spare cell.
set heatmap [expr {![info exists ::env(PICTURE_HEATMAP)] || $::env(PICTURE_HEATMAP)}]
set spares [expr {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)}]
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  if {$heatmap} {
    gui::set_display_controls {Heat Maps/Placement Density} visible true
    gui::set_heatmap Placement rebuild
  }
  if {$spares} {
    gui::set_display_controls {Nets/*} visible false
    select -type Inst -name spare_* -highlight 0
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
" false
