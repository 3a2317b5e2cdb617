# Placed layout picture

source $env(TECH_DIR)/views.tcl
set flow_dir $env(FLOW_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach macro $env(MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $flow_dir/6_place.def

# Show cells, macros and pins, and leave out the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1600 $flow_dir/ncic_placed.png
puts "picture: wrote $flow_dir/ncic_placed.png"
