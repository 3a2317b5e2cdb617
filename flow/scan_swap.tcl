# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
set stage scan_swap
open_stage $flow_dir/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Pair each flop with the scan flop of the same reset type
# The router's own scan replacement crashes on this kit once the power grid
# exists, so the swap is made here in the database before the grid.
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate sg13g2_slgcp_1

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} { error "$stage: no scan_en port" }
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# Swap the flops
# A flop is rebuilt under its own name with its nets. Until stitching, the
# scan input of each flop reads its own output, so shift holds its value.
set swapped [dict create]
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $old_master]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    set q [net_of $scan_flop Q]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block "${name}_scan_q"]
        [$scan_flop findITerm Q] connect $q
    }
    [$scan_flop findITerm SCD] connect $q
    [$scan_flop findITerm SCE] connect $scan_en
    dict incr swapped $old_master
}
dict for {master count} $swapped {
    stage_log $stage "$count $master swapped for [dict get $twins $master]"
}

# Check that no plain register is left
set plain 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {$name eq $clock_gate} {
        incr gates
    } elseif {![string match sg13g2_sdf* $name]} {
        stage_log $stage "no scan twin for [$inst getName] ($name)"
        incr plain
    }
}
if {$plain} { error "$stage: $plain registers have no scan twin" }
stage_log $stage "$gates clock gates take their test enable from the RTL"

save_stage 2_scan_swap
