# ----------------------------------------------------------------------------
# eco1.tcl  Engineering change 1 on spare cells, metal only
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
read_stage $::env(ECO1_START)

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

set reports $build_dir/reports
set block   [ord::get_db_block]
set started [clock seconds]

# ---------------------------------------------------------------- plan
set spare_cells {}
set connections {}
set moves {}
set plan_file [open $::env(ECO1_PLAN)]
foreach line [split [read $plan_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    switch [lindex $line 0] {
        spare   { lappend spare_cells [lindex $line 2] }
        connect { lappend connections [lrange $line 1 3] }
        move    { lappend moves [lrange $line 1 4] }
        default { error "eco1: unread plan line: $line" }
    }
}
close $plan_file

set listed [dict create]
set spare_list [open $::env(ECO1_SPARES)]
foreach line [split [string trim [read $spare_list]] "\n"] {
    dict set listed [lindex $line 0] [lindex $line 1]
}
close $spare_list

# ---------------------------------------------------------------- premises
# The plan was made on the release 1.2 database. Every spare that it names
# must still be unused, and every pin that it moves must sit on the net that
# it names, or the plan does not fit this database.
proc iterm_of {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: no pin $name/$pin"
    }
    return $iterm
}

foreach name $spare_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $listed $name] || [[$inst getMaster] getName] ne [dict get $listed $name]} {
        error "eco1: $name is not a listed spare cell"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
            continue
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "eco1: spare output $name/$pin is already connected to [$net getName]"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
            error "eco1: spare input $name/$pin is not tied low"
        }
    }
}
foreach move $moves {
    lassign $move name pin from to
    set net [[iterm_of $name $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $from} {
        error "eco1: $name/$pin is not on $from"
    }
}

# ---------------------------------------------------------------- netlist before
proc net_pins {net} {
    lsort [concat \
        [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }] \
        [lmap pin [$net getBTerms] { list [$pin getName] }]]
}
set nets_before [dict create]
set routed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set nets_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        lappend routed_nets $net
    }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# ---------------------------------------------------------------- rewire
# The chosen spares and the tie nets that held them lose dont_touch. Their
# places stay fixed, and so does every other spare.
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

foreach name $spare_cells {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
}

foreach connection $connections {
    lassign $connection name pin net_name
    set iterm [iterm_of $name $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [eco_net $net_name]
}
foreach move $moves {
    lassign $move name pin from to
    set iterm [iterm_of $name $pin]
    $iterm disconnect
    $iterm connect [eco_net $to]
}

# ---------------------------------------------------------------- changed nets
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        lappend changed_nets $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "eco1: cell $name was added, moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    error "eco1: the cell count changed"
}

set changes [open $reports/eco1_changes.txt w]
foreach name $spare_cells {
    set inst [$block findInst $name]
    puts $changes "cell used $name [[$inst getMaster] getName] [$inst getLocation]"
}
foreach net $changed_nets {
    puts $changes "net changed [$net getName] [llength [$net getITerms]] pins"
}
close $changes
puts "eco1: [llength $spare_cells] spare cells used, [llength $moves] pins moved, [llength $changed_nets] nets changed"

# ECO1_REWIRED names a database for the rewired netlist alone, unrouted, for
# trials of the plan.
if {[info exists ::env(ECO1_REWIRED)]} {
    write_db $::env(ECO1_REWIRED)
    write_verilog [file rootname $::env(ECO1_REWIRED)].v
    exit
}

# ---------------------------------------------------------------- estimated timing
# Before routing, the changed nets are estimated from the incremental global
# route, and every path through a used spare is reported at SS.
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
set all_guides $build_dir/eco1_all.guide
write_guides $all_guides

estimate_parasitics -global_routing
set through [lmap name $spare_cells { get_pins $name/* -filter "direction == output" }]
report_checks -path_delay max -corner slow -through [concat {*}$through] -group_path_count 30 \
    -endpoint_path_count 1 -format end > $reports/eco1_estimate_setup.txt
report_checks -path_delay max -corner slow -through [concat {*}$through] -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco1_estimate_paths.txt
report_checks -path_delay min -corner fast -through [concat {*}$through] -group_path_count 30 \
    -endpoint_path_count 1 -format end > $reports/eco1_estimate_hold.txt
puts "eco1: estimated timing through the spares"
report_corner_slacks

# ---------------------------------------------------------------- route
# Every other routed net keeps its wire, held as fixed metal while the
# changed nets are routed (eco_rounds.tcl, as in the release flow's ECO).
source $::env(FLOW_DIR)/eco_rounds.tcl

# Each round routes in a session of eco1_route.tcl, whose held metal is
# exact, in place of the release flow's eco_route.tcl, which release 1.2's
# build keeps.
set round_body [string map {/eco_route.tcl /eco1_route.tcl} [info body route_round]]
if {$round_body eq [info body route_round]} {
    error "eco1: route_round no longer runs eco_route.tcl"
}
proc route_round [info args route_round] $round_body

# ---------------------------------------------------------------- routing rounds
# The rounds of the release flow's ECO, with two differences. A marker can
# sit where both of its nets reach their pins, and a blockage there closes
# the pin of whichever net gives way (the zn sample's true net beside
# _060661_ on M2 in the first trial, and a short at net17493's own pin in the
# second). Such a marker gets no blockage, and both of its nets are routed
# again together, so that the router spaces them as two nets of its own.
# And the clock nets keep a doubled spacing that the router does not see on
# held metal, so every new wire inside it is routed again with that clock
# wire as a blockage on its layer, widened by the rule's spacing less the
# layer's, which the router keeps from a blockage itself.
source $::env(FLOW_DIR)/eco1_ndr.tcl

proc route_eco1_nets {nets guides ndr_file} {
    set block [ord::get_db_block]
    set rounds 6
    set routed [dict create]
    set pulled {}
    set blockages {}
    for {set round 1} {$round <= $rounds} {incr round} {
        foreach net $nets {
            dict set routed [$net getName] 1
        }
        lassign [route_round $round $nets $blockages $guides $routed] boxes route_markers
        set markers [lsort -unique [concat $route_markers [new_wire_markers $round $boxes $routed]]]
        set new_nets [lmap name [concat [dict keys $routed] $pulled] { $block findNet $name }]
        set pairs [ndr_spacing_pairs $new_nets]
        puts $ndr_file "round $round: [llength $pairs] new wires inside a clock rule's spacing"
        foreach pair $pairs {
            puts $ndr_file "  $pair"
        }
        puts "eco1: round $round, [llength $markers] markers between new wires and other nets,\
              [llength $pairs] new wires inside a clock rule's spacing"
        if {![llength $markers] && ![llength $pairs]} {
            return $pulled
        }
        if {$round == $rounds} {
            error "eco1: markers or clock spacing at the new wires remain after $rounds rounds"
        }
        set moving {}
        foreach marker $markers {
            set blockage [marker_blockage $marker]
            if {[catch {marker_move $marker $routed $moving [concat $blockages [list $blockage]]} name]} {
                set names [lindex $marker 6]
                puts "eco1: round $round, marker $marker, both nets are routed again"
            } else {
                lappend blockages $blockage
                set names [list $name]
                puts "eco1: round $round, marker $marker, $name is routed again"
            }
            foreach name $names {
                if {$name ni $moving} {
                    lappend moving $name
                }
                if {![dict exists $routed $name] && $name ni $pulled} {
                    lappend pulled $name
                }
            }
        }
        foreach pair $pairs {
            lassign $pair name clock_net layer_name gap required box
            lassign $box x0 y0 x1 y1
            set extra [expr {$required - [[[[ord::get_db] getTech] findLayer $layer_name] getSpacing]}]
            lappend blockages [list $layer_name [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
                                   [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
            if {$name ni $moving} {
                lappend moving $name
            }
        }
        set nets [lmap name $moving { $block findNet $name }]
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set kept_wires [dict create]
foreach net $routed_nets {
    if {$net ni $changed_nets} {
        dict set kept_wires [$net getName] [wire_calls [$net getWire]]
    }
}

set route_start [clock seconds]
set ndr_file [open $reports/eco1_ndr_spacing.txt w]
set pulled [route_eco1_nets $changed_nets $all_guides $ndr_file]
close $ndr_file
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
file delete $all_guides

if {[check_antennas -report_file $reports/eco1_antenna.rpt]} {
    error "eco1: rerouted nets break the antenna rule"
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
foreach name $moved {
    if {$name ni $pulled} {
        error "eco1: kept net $name changed without being routed again"
    }
}
set moved_list [open $reports/eco1_moved_wires.txt w]
foreach name $moved {
    puts $moved_list $name
}
close $moved_list

set minutes [expr {([clock seconds] - $started) / 60.0}]
puts [format "eco1: %d of %d kept nets unchanged, %d gave way; %d nets routed; route %.1f min, stage %.1f min" \
    [expr {[dict size $kept_wires] - [llength $moved]}] [dict size $kept_wires] [llength $moved] \
    [llength $changed_nets] $route_minutes $minutes]

# ---------------------------------------------------------------- spare list
# Used spares are listed as used, with each pin and its net, for the spare
# check and the hand-off.
set spare_in  [open $::env(ECO1_SPARES)]
set spare_out [open $build_dir/spares.txt w]
foreach line [split [string trim [read $spare_in]] "\n"] {
    set name [lindex $line 0]
    if {$name in $spare_cells} {
        set pins {}
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            }
        }
        set line "$line used [join [lsort $pins]]"
    }
    puts $spare_out $line
}
close $spare_in
close $spare_out

write_db $build_dir/5_eco1.odb
