# Technology set-up

set out_dir [lindex $argv 0]
file mkdir $out_dir
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
puts "tech: reading $platform"

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "tech: wrote $path"
}

# Collect cell masters and classes from the cell LEF
set lef [read_text $platform/lef/sg13g2_stdcell.lef]
set cell_class [dict create]
foreach {match name class} [regexp -all -inline -line {^MACRO (\S+)\n\s*CLASS ([A-Z ]+?) ;} $lef] {
    dict set cell_class $name $class
}
set cells [lsort [dict keys $cell_class]]
puts "tech: [llength $cells] cells in the library"

proc cells_matching {cells pattern} {
    lsearch -all -inline -regexp $cells $pattern
}

proc require_cells {cells wanted} {
    foreach cell $wanted {
        if {$cell ni $cells} { error "tech: $cell is not in the installed library" }
    }
    return $wanted
}

# Read the platform's own bars
set config [read_text $platform/config.mk]
if {![regexp {export DONT_USE_CELLS \+=((?:[^\n]*\\\n)*[^\n]*)} $config match block]} {
    error "tech: no DONT_USE_CELLS in the platform configuration"
}
set platform_bars [string map {\\ " "} $block]

# Bar for layout
# Tri-state drivers, latches and the signal-hold cell have no place in this
# design. The 16x buffer and inverter drive past the fanout limit of 8, so
# they buy nothing and crowd the rows.
set layout_bars [lsort -unique [concat $platform_bars \
    [cells_matching $cells {^sg13g2_(ebufn|einvn)_}] \
    [cells_matching $cells {^sg13g2_dl(hq|hr|hrq|lr|lrq)_}] \
    [require_cells $cells {sg13g2_buf_16 sg13g2_inv_16 sg13g2_sdfbbp_1}]]]

# Bar for synthesis
# Scan flops come in at the flop swap after the floorplan, and delay cells
# only at hold repair, so synthesis maps to plain flops and logic.
set synth_bars [lsort -unique [concat $layout_bars \
    [cells_matching $cells {^sg13g2_sdf}] \
    [cells_matching $cells {^sg13g2_dlygate}] \
    [cells_matching $cells {^sg13g2_(fill|decap|antenna)}]]]

# Pick clock-tree buffers
set clock_buffers [require_cells $cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}]
set clock_root_buffer sg13g2_buf_8

# Pick hold cells
set hold_cells [require_cells $cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}]

# Pick tie cells
require_cells $cells {sg13g2_tiehi sg13g2_tielo}

# Take the platform's fill without decap
# Decap cells break rule M1.b next to routed Metal1, so only plain fill is used.
if {![regexp {export FILL_CELLS \?= ([^\n]+)} $config match fill_list]} {
    error "tech: no FILL_CELLS in the platform configuration"
}
set fill_cells [require_cells $cells [lsearch -all -inline -not $fill_list *decap*]]

# Take the antenna diode
set antenna_cells {}
dict for {name class} $cell_class {
    if {$class eq "CORE ANTENNACELL"} { lappend antenna_cells $name }
}
if {[llength $antenna_cells] != 1} { error "tech: expected one antenna cell, found $antenna_cells" }

# Write the cell lists
set text ""
append text "set dont_use_cells {$layout_bars}\n"
append text "set synth_dont_use_cells {$synth_bars}\n"
append text "set clock_buffer_cells {$clock_buffers}\n"
append text "set clock_root_buffer $clock_root_buffer\n"
append text "set hold_cells {$hold_cells}\n"
append text "set tie_high_cell {sg13g2_tiehi L_HI}\n"
append text "set tie_low_cell {sg13g2_tielo L_LO}\n"
append text "set fill_cells {[lsort $fill_cells]}\n"
append text "set antenna_cell {[lindex $antenna_cells 0] A}\n"
write_text $out_dir/cells.tcl $text
write_text $out_dir/synth_dont_use.txt "[join $synth_bars \n]\n"

# Write the routing tracks
# The platform's tracks miss the cell pin grid. Metal1 to Metal5 take the
# site pitch (0.48 um) in x and the Metal1 pitch (0.42 um) in y.
set text ""
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append text "make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42\n"
}
foreach line [split [read_text $platform/make_tracks.tcl] \n] {
    if {[regexp {^make_tracks TopMetal} $line]} { append text "$line\n" }
}
write_text $out_dir/tracks.tcl $text

# Record the kit views
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set text ""
append text "set tech_lef $platform/lef/sg13g2_tech.lef\n"
append text "set cell_lef $platform/lef/sg13g2_stdcell.lef\n"
append text "set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib\n"
append text "set fast_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib\n"
append text "set sram_dir $sram\n"
write_text $out_dir/views.tcl $text
