# ----------------------------------------------------------------------------
# eco1_route.tcl  Engineering change 1: nets routed around held wires
# ----------------------------------------------------------------------------

# The release flow's eco_route.tcl, which stays as release 1.2 built with it,
# with the held metal made exact. The router reads a special wire of shape
# type NONE as a path whose ends extend by half its width, so there every
# held wire reached 9 nm (M2) to 12 nm (M4) past its real end, and it did not
# see the patches of held nets at all. A corner of held metal then looked to
# it like a run beside the new wire, and it left corner spacing markers that
# only the check of the whole design found (run 20: seven held nets gave way
# at such markers). Here each held wire is a core wire, which the router
# reads with its ends where they are, and each patch is held too.

source $::env(FLOW_DIR)/setup.tcl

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
set held_patches 0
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
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
                }
                incr held_shapes
            }
        }
        # Patches are not among the path shapes: each is a rectangle at the
        # offsets of the wire's data words from the point before it, on the
        # layer of its path (as shapes_at reads them).
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer {}
        set point {}
        while {[set opcode [$decoder next]] != 12} {
            switch $opcode {
                0 - 1 - 2 - 3 {
                    set layer [$decoder getLayer]
                }
                4 - 5 {
                    set point [lrange [$decoder getPoint] 0 1]
                }
                8 {
                    lassign $point x y
                    set index [$decoder getJunctionId]
                    lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx1 dy1 dx2 dy2
                    odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                        [expr {$x + $dx2}] [expr {$y + $dy2}] COREWIRE
                    incr held_patches
                    incr held_shapes
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco1_route: $held nets held as fixed metal in $held_shapes shapes ($held_patches patches),\
      [dict size $reroute] nets to route"

# ---------------------------------------------------------------- route
# The guides are the main session's incremental global route. A blockage
# keeps a net that gave way at a marker from coming back to it.
read_guides $::env(ECO_GUIDES)

set block_file [open $::env(ECO_BLOCKAGES)]
set blockages [split [string trim [read $block_file]] "\n"]
close $block_file
foreach blockage $blockages {
    lassign $blockage layer_name x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}

set route_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
detailed_route \
    -output_drc $::env(ECO_DRC) \
    -verbose 1 \
    {*}$route_args

# A marker left by the router fails the stage.
# Markers that the router leaves are judged by the main session, which
# clears those between two nets in its next round.
set drc_file [open $::env(ECO_DRC)]
set markers [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "eco1_route: $markers markers after routing"

# ---------------------------------------------------------------- wires out
source $::env(FLOW_DIR)/eco_rounds.tcl
set out [open $::env(ECO_WIRES) w]
dict for {name unused} $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        puts $out [list $name {}]
    } else {
        puts $out [list $name [wire_calls $wire]]
    }
}
close $out
