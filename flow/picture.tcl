# Layout picture

source $env(TECH_DIR)/views.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $env(MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $env(PICTURE_DEF)

# Draw cells, macros and pins without the supply nets
set hidden {}
foreach option {{Nets/Power false} {Nets/Ground false}} {
    lappend hidden -display_option $option
}
save_image -width 1600 {*}$hidden $env(PICTURE_PNG)
puts "picture: wrote $env(PICTURE_PNG)"
