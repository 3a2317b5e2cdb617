# Hand-off views of the final layout

source [file join [file dirname [info script]] views_corner.tcl]
source $env(TECH_DIR)/cells.tcl
set_thread_count $env(THREADS)
set views_dir $env(VIEWS_DIR)
read_db $env(VIEWS_FLOW_DIR)/10_final.odb

# Restore the kit's cut resistances
# The final database keeps the via resistances of the estimate table, which
# are about a tenth of the technology LEF's, so the cuts are set back before
# extraction.
set tech [ord::get_db_tech]
set layer ""
set cut 0
set fp [open $tech_lef]
foreach line [split [read $fp] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0 }
    if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
    if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "views: $layer cut resistance $ohms ohm"
        set cut 0
    }
}
close $fp

# Extract the routed wires
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $views_dir/ncic_nominal.spef

# Scale the capacitance unit for each corner
set fp [open $views_dir/ncic_nominal.spef]
set nominal [read $fp]
close $fp
if {[regsub -line {^\*C_UNIT 1 PF$} $nominal {*C_UNIT @ PF} template] != 1} {
    error "views: no '*C_UNIT 1 PF' line in the extracted SPEF"
}
dict for {corner scale} $corner_capacitance_scale {
    set fp [open $views_dir/ncic_$corner.spef w]
    puts -nonewline $fp [string map [list "*C_UNIT @ PF" "*C_UNIT $scale PF"] $template]
    close $fp
    puts "views: wrote $views_dir/ncic_$corner.spef with capacitance scaled by $scale"
}
unset nominal template
file delete $views_dir/ncic_nominal.spef

# Write the abstract
# Every layer that the block uses is blocked over the whole outline, so the
# top routes over it on TopMetal2 alone and reaches it at its pins.
write_abstract_lef -bloat_occupied_layers $views_dir/ncic.lef
set_view_header $views_dir/ncic.lef "# Abstract of ncic, written by make views from the final layout"

# Write the netlists
# The netlist without supplies leaves out the fill cells, which have no
# function. The one with supplies keeps them for layout versus schematic.
write_verilog -remove_cells $fill_cells $views_dir/ncic.v
write_verilog -include_pwr_gnd $views_dir/ncic_pg.v
puts "views: wrote the abstract and the netlists in $views_dir"
