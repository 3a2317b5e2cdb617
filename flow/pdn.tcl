# Power grid

source [file join [file dirname [info script]] common.tcl]
set stage pdn
open_stage $flow_dir/2_scan_swap.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# At an estimated 60 mW (50 mA at 1.2 V), fed along the TopMetal1 straps, a
# rail between two straps of its net drops under 0.1 mV, far inside the 2% a
# rail may lose, so the pitches are set by routing rather than by drop.
# Metal1 rails join the TopMetal1 straps through stacked vias. The stacks
# cannot pass a Metal5 strap, so each Metal5 strap lies on a rail of its own
# net and is joined to it by single cuts every 4.8 um, which leave room for
# Metal2 to Metal4 to cross under it. The straps stay under 1.4 um wide,
# because a wider Metal5 wire needs two cuts on every via from below
# (MINIMUMCUT), which a single split cut breaks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 2.58 -pitch 105.84 -offset 3.18 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 100.8 -offset 50.4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 4.8 Metal3 4.8 Metal4 4.8}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Build the SRAM grid
# The SRAM supply pins run upright on Metal4. VDD! covers only the 38.8 um
# next to the pin edge, so Metal5 straps every 25.2 um cross it at least once.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $env(MACROS) -halo {20 20 20 20}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
    stage_log $stage "$net grid is connected"
}

save_stage 3_pdn
