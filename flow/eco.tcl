# ----------------------------------------------------------------------------
# eco.tcl  Timing and slew repair on the routed block
# ----------------------------------------------------------------------------
# The stage runs twice. The first pass (ECO_SOURCE 5_2_route, ECO_STAGE
# 5_3_eco) repairs the detailed router's database on its extracted
# parasitics. Its new and resized cells' nets are timed on estimates until
# they are routed, so the second pass (5_3_eco into 5_4_eco) times the first
# one's result on a new extraction and repairs what the rerouted nets lost.
# A pass that finds every margin held keeps its database as it is.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_2_route"}]
set eco_stage  [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
read_stage $build_dir/$eco_source.odb
puts "eco: $eco_stage from $eco_source"

# The previous stage's netlist, for the don't-use check of every netlist
write_verilog $build_dir/$eco_source.v

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

set reports $build_dir/reports
set block   [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
# Extracted in a session of its own (extract.tcl), so that this database
# keeps its wires as the router wrote them, patches included.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$eco_source.spef
}

puts "eco: before repair"
report_corner_slacks
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/${eco_stage}_electrical_before.txt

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
    write_db $build_dir/$eco_stage.odb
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

# Every net that has a wire now must have one when the stage ends. Repair
# takes the wire of a net that it tries a buffer on, also when it then leaves
# the net's pins and cells as they were (run 26's second pass left one such
# net open). Such a net gets its wire back from these calls.
source $::env(FLOW_DIR)/eco_rounds.tcl
set wired_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wired_before [$net getName] [wire_calls [$net getWire]]
    }
}

# ---------------------------------------------------------------- repair
# Slew and capacitance first, then setup at SS with SLVT allowed, as after
# global routing, then hold at FF. Pin swaps, clones and buffer removal are
# left out, since they change the pins of cells that are otherwise kept.
global_route -start_incremental

# ---------------------------------------------------------------- long wires
# Resizing cannot shorten a wire. On a path under the setup margin at SS, a
# wire whose delay from its driver to the path's load is over 30 ps gets a
# buffer halfway to that load, which drives it and the net's other loads
# within 45 um of it. In run 26 a 120 um wire of the core reset's fanout to
# the link outputs took 66 ps, and its load's input slew was 199 ps.
proc split_long_wires {margin min_delay radius} {
    set block    [ord::get_db_block]
    set dbu      [$block getDefUnits]
    set nets     [dict create]
    set critical [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        set driver ""
        foreach point [get_property $path_end points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            set iterm   [$block findITerm [get_full_name $pin]]
            if {$iterm eq "NULL" || [get_property $pin direction] ne "input"} {
                set driver [expr {$iterm eq "NULL" ? "" : $iterm}]
                set driver_arrival $arrival
                continue
            }
            if {$driver ne "" && $arrival - $driver_arrival > $min_delay &&
                [[$iterm getNet] getSigType] eq "SIGNAL"} {
                set name [[$iterm getNet] getName]
                if {![dict exists $nets $name]} {
                    dict set nets $name [list $driver [get_nets -of_objects $pin] [expr {$arrival - $driver_arrival}]]
                }
                dict set critical $name [get_full_name $pin] 1
            }
            set driver ""
        }
    }
    set count 0
    dict for {name entry} $nets {
        lassign $entry driver net delay
        set names [dict keys [dict get $critical $name]]
        set cx 0.0
        set cy 0.0
        foreach pin_name $names {
            set box [[$block findITerm $pin_name] getBBox]
            set cx [expr {$cx + [$box xCenter] / double([llength $names])}]
            set cy [expr {$cy + [$box yCenter] / double([llength $names])}]
        }
        set moved {}
        set mx 0.0
        set my 0.0
        foreach pin [get_pins -of_objects $net] {
            set iterm [$block findITerm [get_full_name $pin]]
            if {$iterm eq "NULL" || [get_property $pin direction] ne "input"} {
                continue
            }
            set box [$iterm getBBox]
            if {[get_full_name $pin] in $names ||
                abs([$box xCenter] - $cx) + abs([$box yCenter] - $cy) <= $radius * $dbu} {
                lappend moved $pin
                set mx [expr {$mx + [$box xCenter]}]
                set my [expr {$my + [$box yCenter]}]
            }
        }
        set box [$driver getBBox]
        set x [expr {([$box xCenter] + $mx / [llength $moved]) / 2.0 / $dbu}]
        set y [expr {([$box yCenter] + $my / [llength $moved]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $net -load_pins $moved \
            -location [list $x $y] -buffer_name eco_split -net_name eco_split_net
        puts [format "eco: wire of %s split at (%.1f, %.1f) um ahead of %d of its loads, %.1f ps to the path's load" \
            $name $x $y [llength $moved] $delay]
        incr count
    }
    return $count
}
puts "eco: [split_long_wires $setup_margin 30 45] long wires split"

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
    if {[$net getSigType] eq "SIGNAL"} {
        set pins [net_pins $net]
        set touched [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins}]
        foreach pin $pins {
            if {[dict exists $changed_cells [lindex $pin 0]]} {
                set touched 1
            }
        }
        if {[$net getWire] eq "NULL" && [dict exists $wired_before [$net getName]] && !$touched} {
            copy_wire $net [dict get $wired_before [$net getName]]
            puts "eco: net [$net getName] lost its wire in repair with its pins and cells unchanged, and gets it back"
        }
        if {$touched} {
            lappend changed_nets $net
        }
    }
    if {[$net getWire] ne "NULL"} {
        lappend routed_nets $net
    }
}

if {![llength $changed_nets]} {
    puts "eco: repair changed nothing, the routed database is kept"
    write_db $build_dir/$eco_stage.odb
    exit
}

# ---------------------------------------------------------------- kept wires
# Every other net keeps its wire. Its encoding is taken down here and
# compared after the route.

set reroute_nets $changed_nets
set kept_wires [dict create]
foreach net $routed_nets {
    if {$net ni $reroute_nets} {
        dict set kept_wires [$net getName] [wire_calls [$net getWire]]
    }
}

puts "eco: [dict size $changed_cells] cells and [llength $changed_nets] nets changed,\
      [dict size $kept_wires] routed nets kept"
set eco_list [open $reports/${eco_stage}_changes.txt w]
foreach name [lsort [dict keys $changed_cells]] {
    puts $eco_list "cell [expr {[dict exists $cells_before $name] ? "changed" : "new"}] $name [cell_state [$block findInst $name]]"
}
foreach net $changed_nets {
    puts $eco_list "net changed [$net getName]"
}
close $eco_list

# ---------------------------------------------------------------- reroute
# Only these nets lose their wires. Global routing gives them new guides, and
# eco_route.tcl routes them in a session of its own, in which every other
# net is fixed metal. Their wires are then copied into this database.
foreach net $reroute_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/${eco_stage}_congestion.rpt

set all_guides $build_dir/${eco_stage}_all.guide
write_guides $all_guides

set pulled [route_changed_nets $reroute_nets $all_guides]
file delete $all_guides

# The kit has no antenna rules, so this is a report. A violation would need
# the held wires rerouted, and fails the stage.
if {[check_antennas -report_file $reports/${eco_stage}_antenna.rpt]} {
    error "eco: rerouted nets break the antenna rule"
}
global_connect

# ---------------------------------------------------------------- wire check
set moved {}
dict for {name calls} $kept_wires {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [wire_calls [$net getWire]] ne $calls} {
        lappend moved $name
    }
}
puts "eco: [expr {[dict size $kept_wires] - [llength $moved]}] of [dict size $kept_wires] kept nets have their wires unchanged;\
      [llength $pulled] gave way at markers and were routed again"
foreach name $moved {
    if {$name ni $pulled} {
        error "eco: kept net $name changed without being routed again"
    }
}
set moved_list [open $reports/${eco_stage}_moved_wires.txt w]
foreach name $moved {
    puts $moved_list $name
}
close $moved_list

set unwired {}
dict for {name calls} $wired_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
        lappend unwired $name
    }
}
if {[llength $unwired]} {
    error "eco: [llength $unwired] nets that had wires before repair have none: [lrange $unwired 0 9]"
}

write_db $build_dir/$eco_stage.odb
