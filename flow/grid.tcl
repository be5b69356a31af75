# ----------------------------------------------------------------------------
# grid.tcl  Power grid on M1, M2, M5, M6 and M7
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/2_1_floorplan.odb
source $build_dir/pin_bands.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- macro groups
set columns {}
set pairs   {}
set tables  {}
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set core_top    [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "fakeram7_256x32"} {
        lappend tables $inst
    } elseif {abs([$box xMin] - [[$block getCoreArea] xMin]) <= $dbu || abs([$box xMax] - [[$block getCoreArea] xMax]) <= $dbu} {
        lappend columns $inst
    } else {
        lappend pairs $inst
    }
}

# pdngen takes instance names as regular expressions
proc name_patterns {insts} {
    lmap inst $insts { format {^%s$} [regsub -all {\W} [$inst getName] {\\&}] }
}

# ---------------------------------------------------------------- pin bands
# M6 straps are kept out of the west and east pin bands over the macro
# columns, where M6 is the only free signal layer. Temporary M6 obstructions
# cut them there and are removed once the grid is built.
set m6 [[ord::get_db_tech] findLayer M6]
set band_cuts {}
foreach inst $columns {
    set box [$inst getBBox]
    set side [expr {[$box xMin] < $core_middle ? "west" : "east"}]
    foreach band $pin_bands($side) {
        lassign $band low high
        set x_low  [expr {[$box xMin] - 2 * $dbu}]
        set x_high [expr {[$box xMax] + 2 * $dbu}]
        set y_low  [expr {max([$box yMin] - 2 * $dbu, round($low * $dbu))}]
        set y_high [expr {min([$box yMax] + 2 * $dbu, round($high * $dbu))}]
        if {$y_low < $y_high} {
            lappend band_cuts [odb::dbObstruction_create $block $m6 $x_low $y_low $x_high $y_high]
        }
    }
}

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, and pdngen's default arrays leave 34.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------- macro grids
# Each 128x64 macro draws about 9.4 mW with both clocks running, so the
# columns and Y pairs get their own denser M5 and M7 straps over the macros.
define_pdn_grid -name flit_buffers -macro -instances [name_patterns [concat $columns $pairs]] \
    -halo {2.0 2.5 2.0 2.5} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid flit_buffers -layer M5 -width 0.216 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid flit_buffers -layer M7 -width 0.544 -spacing 0.544 -pitch 4.18 -offset 0.5
add_pdn_connect -grid flit_buffers -layers {M4 M5}
add_pdn_connect -grid flit_buffers -layers {M5 M6}
add_pdn_connect -grid flit_buffers -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name table -macro -instances [name_patterns $tables] \
    -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid table -layers {M4 M5}

pdngen

foreach cut $band_cuts {
    odb::dbObstruction_destroy $cut
}

# ---------------------------------------------------------------- column bridges
# pdngen stops macro straps at each macro, and a macro that lies wholly in a
# pin band has no M6 of its own. Its M5 straps are bridged across the 4 um
# gaps to its neighbours, which reach M6 above and below the band.
set m5 [[ord::get_db_tech] findLayer M5]
foreach net_name {VDD VSS} {
    set straps [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} continue
            foreach inst $columns {
                set macro [$inst getBBox]
                if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]} {
                    dict lappend straps "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax] $swire]
                    break
                }
            }
        }
    }
    set bridges 0
    dict for {span pieces} $straps {
        lassign $span x_low x_high
        set pieces [lsort -integer -index 0 $pieces]
        foreach lower [lrange $pieces 0 end-1] upper [lrange $pieces 1 end] {
            set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
            if {$gap > 0 && $gap < 6 * $dbu} {
                odb::dbSBox_create [lindex $lower 2] $m5 $x_low [lindex $lower 1] $x_high [lindex $upper 0] STRIPE
                incr bridges
            }
        }
    }
    puts "grid: $bridges M5 bridges on $net_name"
}

# ---------------------------------------------------------------- checks
# Standard cells are not placed yet, so only fixed instances are checked.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/2_2_grid.odb
