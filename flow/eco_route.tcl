# ----------------------------------------------------------------------------
# eco_route.tcl  ECO nets routed around held wires
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set reports $build_dir/reports
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set_routing_layers -signal M2-M7 -clock M4-M7

set list_file [open $::env(ECO_NETS)]
set reroute [dict create]
foreach name [split [string trim [read $list_file]] "\n"] {
    dict set reroute $name 1
}
close $list_file

# ---------------------------------------------------------------- held wires
# The detailed router rips up any routed net near a marker, including nets
# that the ECO never touched (348 in run 13). Every other net is therefore
# made special here, its wire turned into special shapes of the same
# geometry, so that the router sees it as fixed metal. This session is built
# from the DEF, because the main database is never altered this way.
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held       0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr held_shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as fixed metal in $held_shapes shapes, [dict size $reroute] nets to route"

# ---------------------------------------------------------------- route
# The guides are the main session's incremental global route.
read_guides $::env(ECO_GUIDES)

set route_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
detailed_route \
    -output_drc $reports/5_3_eco_drc.rpt \
    -verbose 1 \
    {*}$route_args

# A marker left by the router fails the stage.
set drc_file [open $reports/5_3_eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "eco_route: $markers markers after routing"
if {$markers} {
    puts "eco_route: the rerouted nets are not clean, see $reports/5_3_eco_drc.rpt"
    exit 1
}

# ---------------------------------------------------------------- wires out
# Each routed net's wire is written as the sequence of encoder calls that
# rebuilds it in the main database, with its entry count, shape count and
# length, which the copy must match.
set decoder [odb::dbWireDecoder]
set out [open $::env(ECO_WIRES) w]
dict for {name unused} $reroute {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $out [list $name {}]
        continue
    }
    set calls {}
    set open_path {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 11} {
            set rule [$decoder getRule]
            lappend open_path [[$rule getNonDefaultRule] getName]
            continue
        }
        if {[llength $open_path]} {
            lappend calls $open_path
            set open_path {}
        }
        switch $opcode {
            0 {
                set open_path [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            1 {
                set open_path [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            }
            2 {
                set open_path [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            3 {
                set open_path [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            4 {
                lappend calls [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]
            }
            5 {
                lappend calls [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            }
            6 {
                lappend calls [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            }
            7 {
                lappend calls [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            }
            8 {
                set index [$decoder getJunctionId]
                lappend calls [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend calls [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 {
                lappend calls [list bterm [[$decoder getBTerm] getName]]
            }
            default {
                puts "eco_route: net $name has wire opcode $opcode, which is not copied"
                exit 1
            }
        }
    }
    if {[llength $open_path]} {
        lappend calls $open_path
    }
    puts $out [list $name $calls [list [$wire length] [$wire count] [$wire getLength]]]
}
close $out
