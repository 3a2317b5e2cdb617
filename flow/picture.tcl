# Placed layout picture

source $env(TECH_DIR)/views.tcl
set flow_dir $env(FLOW_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach macro $env(MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $flow_dir/6_place.def

# Draw cells, macros and pins without the supply nets
set hidden {}
foreach option {{Nets/Power false} {Nets/Ground false}} {
    lappend hidden -display_option $option
}
save_image -width 1600 {*}$hidden $flow_dir/ncic_placed.png
puts "picture: wrote $flow_dir/ncic_placed.png"
