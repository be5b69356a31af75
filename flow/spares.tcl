# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/2_3_scan.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# ---------------------------------------------------------------- group contents
# Each group holds two rows of cells, each row with its own tie cell. Every
# cell is RVT, the flavour of most of the block's logic.
set group_rows {
    {flop DFFHQNx1 2  buf BUFx2 1  inv INVx1 2}
    {nand NAND2x1 2  nor NOR2x1 2  aoi AOI22x1 1  oai OAI22x1 1  xor XOR2x1 1}
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# ---------------------------------------------------------------- lattice
# Groups stand on a square lattice over the core. Inside the box of a control
# unit every point of the half-pitch lattice is taken, which gives four times
# the density there.
set base_pitch         24.0
set fine_pitch         [expr {$base_pitch / 2}]
set macro_halo         3.0
set pin_edge_clearance 10.0

# ---------------------------------------------------------------- control units
# A coarse placement without timing, stopped at 30% overflow, shows where
# global placement will put each unit (about 30 s). Each control unit's box
# spans the 10th to the 90th percentile of its named cells' places, and every
# standard cell is then put back as it was.
set control_unit {^(u_vc_alloc|u_switch_alloc|u_link_power|u_regs|u_injection\.u_route|g_input\\?\[\d+\\?\]\.u_input\.u_route|g_output\\?\[\d+\\?\]\.u_output)[.$]}

set restore {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lappend restore [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
}

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -overflow 0.3

set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp $control_unit [$inst getName] -> unit] && [$inst isPlaced]} {
        dict lappend members $unit [$inst getLocation]
    }
}

set clock_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set root [clock_root $inst]
        if {$root ne ""} {
            lappend clock_flops [list $root {*}[$inst getLocation]]
        }
    }
}

foreach item $restore {
    lassign $item inst status x y
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

set unit_boxes {}
dict for {unit places} $members {
    if {[llength $places] < 8} continue
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set box [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
    lappend unit_boxes $box
    puts [format "spares: %-28s %4d cells, box %.1f %.1f %.1f %.1f um" $unit [llength $places] \
        {*}[lmap value $box { microns $value }]]
}

# ---------------------------------------------------------------- keep-outs
# Macros keep a halo on every side and a wider clearance on their pin edge,
# which is found from the pins themselves. The pin-access wires of the
# macros run there, and a spare cell would take their tracks.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }] x0 y0 x1 y1
    set pin_x 0.0
    set pin_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set pin_x [expr {$pin_x + [microns $x]}]
        set pin_y [expr {$pin_y + [microns $y]}]
        incr count
    }
    set margins [dict create west $macro_halo south $macro_halo east $macro_halo north $macro_halo]
    if {$count} {
        set pin_x [expr {$pin_x / $count}]
        set pin_y [expr {$pin_y / $count}]
        set edge [lindex [lsort -real -index 1 [list \
            [list west [expr {$pin_x - $x0}]] [list east [expr {$x1 - $pin_x}]] \
            [list south [expr {$pin_y - $y0}]] [list north [expr {$y1 - $pin_y}]]]] 0 0]
        dict set margins $edge $pin_edge_clearance
    }
    lappend keep_outs [list [expr {$x0 - [dict get $margins west]}] [expr {$y0 - [dict get $margins south]}] \
                            [expr {$x1 + [dict get $margins east]}] [expr {$y1 + [dict get $margins north]}]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# ---------------------------------------------------------------- free sites
# Rows are cut by the macros, so a row number can hold several rows. Every
# placed instance, blockage and keep-out blocks its sites. The placement
# padding gives every cell one site on each side and checks padded boxes
# against each other, so two cells stand two sites apart, fixed ones too.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spacing    [expr {2 * $site_width}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core       [$block getCoreArea]
set core_y0    [$core yMin]

set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $core_y0) / $row_height}]
    dict lappend rows $index [list [$box xMin] [$box xMax] [$row getOrient] [$box yMin]]
}

set blocked [dict create]
proc block_span {y_low y_high x_low x_high} {
    global blocked core_y0 row_height
    set first [expr {($y_low - $core_y0) / $row_height}]
    set last  [expr {($y_high - 1 - $core_y0) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend blocked $index [list $x_low $x_high]
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    block_span [$box yMin] [$box yMax] [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach box $keep_outs {
    lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
    block_span [expr {max($y0, $core_y0)}] $y1 $x0 $x1
}

# The start of a free run of width sites in row index, nearest to x.
proc free_start {index x width} {
    global rows blocked site_width
    if {![dict exists $rows $index]} {
        return ""
    }
    set spans [expr {[dict exists $blocked $index] ? [lsort -integer -index 0 [dict get $blocked $index]] : {}}]
    set best ""
    foreach row [dict get $rows $index] {
        lassign $row row_low row_high
        set low $row_low
        foreach span [concat $spans [list [list $row_high $row_high]]] {
            lassign $span span_low span_high
            set high [expr {min($span_low, $row_high)}]
            if {$high - $low >= $width * $site_width} {
                set start [expr {max($low, min($x, $high - $width * $site_width))}]
                set start [expr {$row_low + (($start - $row_low + $site_width - 1) / $site_width) * $site_width}]
                if {$start + $width * $site_width <= $high && ($best eq "" || abs($start - $x) < abs($best - $x))} {
                    set best $start
                }
            }
            set low [expr {max($low, $span_high)}]
        }
    }
    return $best
}

proc row_of {index x} {
    global rows
    foreach row [dict get $rows $index] {
        lassign $row row_low row_high orient y
        if {$x >= $row_low && $x < $row_high} {
            return [list $orient $y]
        }
    }
    error "spares: no row at index $index, x $x"
}

# ---------------------------------------------------------------- group places
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_yb [microns [$core yMin]]

set points {}
set columns [expr {int(($core_x1 - $core_x0) / $fine_pitch)}]
set lines   [expr {int(($core_y1 - $core_yb) / $fine_pitch)}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $fine_pitch}]
        set y [expr {$core_yb + ($line + 0.5) * $fine_pitch}]
        set control 0
        foreach box $unit_boxes {
            if {[inside [dbu $x] [dbu $y] $box]} {
                set control 1
            }
        }
        if {!$control && ($line % 2 || $column % 2)} continue
        set clear 1
        foreach box $keep_outs {
            if {[inside $x $y $box]} {
                set clear 0
            }
        }
        if {$clear} {
            lappend points [list $x $y $control]
        }
    }
}

# ---------------------------------------------------------------- groups
# The cells of a row stand two sites apart. Each row's inputs are tied low by
# its own tie cell, outputs are left open. The flops take the clock port of
# the nearest scan flop, so that the tree builder clocks them as a leaf of
# their neighbourhood and every register of the block stays clocked.
proc row_cells {group row_spec} {
    global db
    set cells {}
    foreach {kind cell count} $row_spec {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list spare_${group}_${kind}_$index [$db findMaster ${cell}_ASAP7_75t_R]]
        }
    }
    return $cells
}

proc row_width {cells} {
    global site_width tie_master
    set width [expr {[$tie_master getWidth] / $site_width}]
    foreach cell $cells {
        incr width [expr {[[lindex $cell 1] getWidth] / $site_width + 2}]
    }
    return $width
}

proc nearest_clock {x y} {
    global clock_flops
    set best ""
    set best_distance 1e18
    foreach flop $clock_flops {
        lassign $flop root flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $root
            set best_distance $distance
        }
    }
    return $best
}

set spare_list [open $build_dir/spares.txt w]
set group 0
set missed 0
set kinds [dict create]
set area 0.0
set control_groups 0
foreach point $points {
    lassign $point x y control
    set specs [list [row_cells $group [lindex $group_rows 0]] [row_cells $group [lindex $group_rows 1]]]
    set widths [lmap cells $specs { row_width $cells }]
    set index [expr {int(([dbu $y] - $core_y0) / $row_height)}]

    # The group takes the nearest pair of rows, within ten rows, that has
    # room for both of its rows near the lattice point.
    set found ""
    foreach step {0 -2 2 -4 4 -6 6 -8 8 -10 10} {
        set starts {}
        foreach offset {0 1} cells $specs width $widths {
            set desired [expr {[dbu $x] - ($width * $site_width) / 2}]
            lappend starts [free_start [expr {$index + $step + $offset}] $desired $width]
        }
        if {"" ni $starts && abs([lindex $starts 0] - [lindex $starts 1]) < [dbu 3.0]} {
            set found [list [expr {$index + $step}] $starts]
            break
        }
    }
    if {$found eq ""} {
        incr missed
        continue
    }

    lassign $found base_index starts
    set clock_net [[$block findBTerm [nearest_clock [dbu $x] [dbu $y]]] getNet]
    foreach offset {0 1} cells $specs start $starts width $widths {
        set row_index [expr {$base_index + $offset}]
        lassign [row_of $row_index $start] orient row_y
        set tie_net [odb::dbNet_create $block spare_${group}_low_$offset]
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$offset]
        [$tie findITerm L] connect $tie_net
        set place $start
        foreach cell [concat [list [list [$tie getName] $tie_master]] $cells] {
            lassign $cell name master
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [odb::dbInst_create $block $master $name]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                }
            }
            $inst setOrient $orient
            $inst setLocation $place $row_y
            $inst setPlacementStatus FIRM
            puts $spare_list [format "%s %s %d %d %s" $name [$master getName] $place $row_y $orient]
            dict incr kinds [$master getName]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            set place [expr {$place + [$master getWidth] + $spacing}]
        }
        block_span $row_y [expr {$row_y + $row_height}] [expr {$start - $spacing}] [expr {$start + $width * $site_width + $spacing}]
    }
    incr control_groups $control
    incr group
}
close $spare_list

# ---------------------------------------------------------------- summary
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cells [tcl::mathop::+ {*}[dict values $kinds]]
puts [format "spares: %d groups (%d over control units), %d lattice points without room" $group $control_groups $missed]
dict for {master count} $kinds {
    puts [format "spares: %5d x %s" $count $master]
}
puts [format "spares: %d cells, %.1f um2, %.3f%% of the core" $cells $area [expr {100 * $area / $core_area}]]

# ---------------------------------------------------------------- protection
# global_connect passes over dont_touch instances, so the supply pins are
# joined before the flag is set.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

write_db $build_dir/2_4_spares.odb
