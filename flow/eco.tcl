# ----------------------------------------------------------------------------
# eco.tcl  Timing and slew repair on the routed block
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
read_stage $build_dir/5_2_route.odb

# The previous stage's netlist, for the don't-use check of every netlist
write_verilog $build_dir/5_2_route.v

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

set reports $build_dir/reports
set block   [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
# Extracted in a session of its own (extract.tcl), so that this database
# keeps its wires as the router wrote them, patches included.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_route.spef
}

puts "eco: before repair"
report_corner_slacks
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical_before.txt

# The flow's own extraction read setup 4.2 and 8.0 ps better than sign-off's
# and hold 2.9 and 1.7 ps better, in run 12 and in a second build of release
# 1.0 on another machine, whose sign-off setup differed by 8.4 ps. The block
# is therefore repaired whenever it is inside these margins, and repair
# aims at them.
set setup_margin 10
set hold_margin  5
set worst(max) 1e9
set worst(min) 1e9
foreach corner $corner_list {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            set worst($side) [expr {min($worst($side), [get_property [lindex $paths 0] slack])}]
        }
    }
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and capacitance violations" \
    $worst(max) $worst(min) $electrical]
if {$worst(max) >= $setup_margin && $worst(min) >= $hold_margin && $electrical == 0} {
    puts "eco: nothing to repair, the routed database is kept"
    write_db $build_dir/5_3_eco.odb
    exit
}

# ---------------------------------------------------------------- netlist before repair
# Each cell's master and place and each net's pins, to find what repair touched
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation]
}
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# ---------------------------------------------------------------- repair
# Slew and capacitance first, then setup at SS with SLVT allowed, as after
# global routing, then hold at FF. Pin swaps, clones and buffer removal are
# left out, since they change the pins of cells that are otherwise kept.
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -max_utilization 85

set repair_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells [lsearch -all -inline $dont_use_cells *_SL]]
repair_timing -setup -setup_margin $setup_margin -max_utilization 85 -repair_tns 100 {*}$repair_moves
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin -max_utilization 85 {*}$repair_moves

# New nets have no wires yet, so these figures take them as wire loads.
puts "eco: after repair"
report_corner_slacks
report_tns -digits 1

# ---------------------------------------------------------------- legalise
# Cells that repair left alone are locked, so that only new and resized cells
# move when the rows are legalised.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- changed nets
# A net is changed when its pins changed or one of its cells is new, resized
# or moved.
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        dict set changed_cells $name 1
    }
}

set changed_nets {}
set routed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        lappend routed_nets $net
    }
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [net_pins $net]
    set touched [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed_cells [lindex $pin 0]]} {
            set touched 1
        }
    }
    if {$touched} {
        lappend changed_nets $net
    }
}

if {![llength $changed_nets]} {
    puts "eco: repair changed nothing, the routed database is kept"
    write_db $build_dir/5_3_eco.odb
    exit
}

# ---------------------------------------------------------------- pins cut by a worker edge
# The first route can leave a wire that ends on a pin's metal exactly on a
# gcell line, away from the pin's access points. The router's worker boxes
# have their edges on gcell lines, and a later route that puts a worker with
# that edge over the wire end takes the pin into the worker but finds no
# access point inside it, which stops the router with DRT-1231. Such nets
# are unrouted and routed again with the changed ones.
proc on_line {lines value} {
    expr {[lsearch -sorted -integer $lines $value] >= 0}
}
proc line_within {lines low high} {
    set index [lsearch -sorted -integer -bisect $lines $high]
    expr {$index >= 0 && [lindex $lines $index] >= $low}
}
set decoder [odb::dbWireDecoder]
proc wire_ends {net} {
    global decoder
    set ends {}
    $decoder begin [$net getWire]
    set point {}
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 4 || $opcode == 5} {
            set point [lrange [$decoder getPoint] 0 1]
            lappend ends [list [[$decoder getLayer] getName] {*}$point]
        } elseif {$opcode == 7} {
            set via [$decoder getTechVia]
            lappend ends [list [[$via getBottomLayer] getName] {*}$point] [list [[$via getTopLayer] getName] {*}$point]
        }
    }
    return $ends
}

set grid    [$block getGCellGrid]
set lines_x [lsort -integer -unique [$grid getGridX]]
set lines_y [lsort -integer -unique [$grid getGridY]]

set crossing_pins [dict create]
foreach net $routed_nets {
    if {$net in $changed_nets} {
        continue
    }
    foreach pin [$net getITerms] {
        set box [$pin getBBox]
        if {[line_within $lines_x [$box xMin] [$box xMax]] || [line_within $lines_y [$box yMin] [$box yMax]]} {
            dict lappend crossing_pins [$net getName] $pin
        }
    }
}

set cut_pins {}
set cut_nets {}
dict for {name pins} $crossing_pins {
    set net  [$block findNet $name]
    set ends [wire_ends $net]
    foreach pin $pins {
        set inst [$pin getInst]
        lassign [$inst getLocation] origin_x origin_y
        set access [lindex [$pin getPrefAccessPoints] 0]
        set access_x {}
        set access_y {}
        if {$access ne ""} {
            lassign [$access getPoint] access_x access_y
            set access_x [expr {$origin_x + $access_x}]
            set access_y [expr {$origin_y + $access_y}]
        }
        foreach shape [$pin getGeometries] {
            lassign $shape layer rect
            foreach end $ends {
                lassign $end end_layer x y
                if {$end_layer ne [$layer getName] || $x < [$rect xMin] || $x > [$rect xMax] ||
                    $y < [$rect yMin] || $y > [$rect yMax]} {
                    continue
                }
                if {([on_line $lines_x $x] && $x != $access_x) || ([on_line $lines_y $y] && $y != $access_y)} {
                    lappend cut_pins [list $name "[$inst getName]/[[$pin getMTerm] getName]" $end_layer $x $y]
                    if {$net ni $cut_nets} {
                        lappend cut_nets $net
                    }
                }
            }
        }
    }
}

# ---------------------------------------------------------------- kept wires
# Every other net keeps its wire. Its shapes are taken down here and compared
# after the route.
proc wire_shapes {net} {
    global decoder
    set shapes {}
    $decoder begin [$net getWire]
    set layer {}
    set point {}
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 3} {
            set point {}
        } elseif {$opcode == 4 || $opcode == 5} {
            set next [$decoder getPoint]
            set next_layer [[$decoder getLayer] getName]
            if {[llength $point] && $next_layer eq $layer} {
                lappend shapes [list $layer {*}[lsort [list $point $next]]]
            }
            set point $next
            set layer $next_layer
        } elseif {$opcode == 7} {
            lappend shapes [list [[$decoder getTechVia] getName] {*}[lrange $point 0 1]]
        }
    }
    return [lsort -unique $shapes]
}

set reroute_nets [concat $changed_nets $cut_nets]
set kept_wires [dict create]
foreach net $routed_nets {
    if {$net ni $reroute_nets} {
        dict set kept_wires [$net getName] [wire_shapes $net]
    }
}

puts "eco: [dict size $changed_cells] cells and [llength $changed_nets] nets changed;\
      [llength $cut_nets] nets rerouted for [llength $cut_pins] wire ends on a gcell line;\
      [dict size $kept_wires] routed nets kept"
set eco_list [open $reports/5_3_eco_changes.txt w]
foreach name [lsort [dict keys $changed_cells]] {
    puts $eco_list "cell [expr {[dict exists $cells_before $name] ? "changed" : "new"}] $name [cell_state [$block findInst $name]]"
}
foreach net $changed_nets {
    puts $eco_list "net changed [$net getName]"
}
foreach end $cut_pins {
    puts $eco_list "net cut [lindex $end 0] at [join [lrange $end 1 end]]"
}
close $eco_list

# ---------------------------------------------------------------- reroute
# Only these nets lose their wires. Global routing gives the changed ones new
# guides, and the others keep theirs.
foreach net $reroute_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

set route_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}

detailed_route \
    -output_drc $reports/5_3_eco_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1 \
    {*}$route_args

if {[check_antennas -report_file $reports/5_3_eco_antenna.rpt]} {
    repair_antennas -iterations 3 -ratio_margin 10
    detailed_placement
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1 {*}$route_args
    check_antennas -report_file $reports/5_3_eco_antenna.rpt
}
global_connect

# ---------------------------------------------------------------- wire check
set moved {}
dict for {name shapes} $kept_wires {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [wire_shapes $net] ne $shapes} {
        lappend moved $name
    }
}
puts "eco: [expr {[dict size $kept_wires] - [llength $moved]}] of [dict size $kept_wires] kept nets have their wires unchanged"
set moved_list [open $reports/5_3_eco_moved_wires.txt w]
foreach name $moved {
    puts $moved_list $name
}
close $moved_list

write_db $build_dir/5_3_eco.odb
