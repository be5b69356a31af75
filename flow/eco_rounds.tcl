# ----------------------------------------------------------------------------
# eco_rounds.tcl  Routing rounds of the ECO around held wires
# ----------------------------------------------------------------------------

# Each call names the layer, via, rule, pin or net by name, so that the list
# rebuilds the wire in another session of the same design. A patch's four
# offsets from its point are the wire's data words at the patch's index,
# because the decoder's getRect cannot be called from Tcl.
proc wire_calls {wire} {
    set decoder [odb::dbWireDecoder]
    set calls {}
    set open_path {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 11} {
            lappend open_path [[[$decoder getRule] getNonDefaultRule] getName]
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
                set open_path [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                                   [$decoder getWireType]]
            }
            3 {
                set open_path [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                                   [$decoder getWireType]]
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
                error "wire_calls: opcode $opcode is not copied"
            }
        }
    }
    if {[llength $open_path]} {
        lappend calls $open_path
    }
    return $calls
}

# ---------------------------------------------------------------- copy
proc layer_rule {rule_name layer} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        set rule [[[ord::get_db] getTech] findNonDefaultRule $rule_name]
    }
    return [$rule getLayerRule $layer]
}

# Rebuilds a net's wire from its calls, replacing any wire that it has, and
# returns the box of its points.
proc copy_wire {net calls} {
    set block   [ord::get_db_block]
    set tech    [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set ids [dict create]
    set xs {}
    set ys {}
    foreach call $calls {
        set values [lassign $call kind]
        switch $kind {
            path {
                lassign $values layer_name type rule_name
                set layer [$tech findLayer $layer_name]
                if {$rule_name eq ""} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type [layer_rule $rule_name $layer]
                }
            }
            junction - short - virtual {
                if {[llength $values] != [expr {$kind eq "junction" ? 2 : 3}]} {
                    error "copy_wire: a $kind path with a rule is not copied"
                }
                if {$kind eq "junction"} {
                    lassign $values junction type
                    $encoder newPath [dict get $ids $junction] $type
                } elseif {$kind eq "short"} {
                    lassign $values junction layer_name type
                    $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer_name] $type
                } else {
                    lassign $values junction layer_name type
                    $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer_name] $type
                }
            }
            point {
                set values [lassign $values source_id]
                dict set ids $source_id [$encoder addPoint {*}$values]
                lappend xs [lindex $values 0]
                lappend ys [lindex $values 1]
            }
            techvia {
                lassign $values source_id via_name
                dict set ids $source_id [$encoder addTechVia [$tech findVia $via_name]]
            }
            via {
                lassign $values source_id via_name
                dict set ids $source_id [$encoder addVia [$block findVia $via_name]]
            }
            rect {
                $encoder addRect {*}$values
            }
            iterm {
                lassign $values inst_name pin_name
                $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $values 0]]
            }
        }
    }
    $encoder end
    if {[wire_calls $wire] ne $calls} {
        error "copy_wire: the copy of net [$net getName] differs from its route"
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The ECO stage whose files these are: 5_3_eco for the first pass, 5_4_eco
# for the second.
proc eco_stage_name {} {
    expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}
}

# ---------------------------------------------------------------- one round
# The DEF of this database, the nets' guides and the blockages go to
# eco_route.tcl, which routes the nets with every other net held, and the
# new wires come back. Returns each net's box.
proc route_round {round nets blockages guides routed} {
    set block     [ord::get_db_block]
    set build_dir $::env(BUILD_DIR)
    set prefix    $build_dir/[eco_stage_name]_round$round
    write_def $prefix.def

    set names [lmap net $nets {$net getName}]
    set net_file [open $prefix.nets w]
    puts $net_file [join $names "\n"]
    close $net_file

    set block_file [open $prefix.blockages w]
    puts $block_file [join $blockages "\n"]
    close $block_file

    set guides_in  [open $guides]
    set guides_out [open $prefix.guide w]
    set keep 0
    while {[gets $guides_in line] >= 0} {
        if {$line eq "("} {
            if {$keep} {
                puts $guides_out $name
                puts $guides_out $line
            }
        } elseif {$line eq ")"} {
            if {$keep} {
                puts $guides_out $line
            }
            set keep 0
        } elseif {[llength $line] == 1} {
            set name $line
            set keep [expr {$name in $names}]
        } elseif {$keep} {
            puts $guides_out $line
        }
    }
    close $guides_in
    close $guides_out

    set ::env(ECO_DEF)       $prefix.def
    set ::env(ECO_NETS)      $prefix.nets
    set ::env(ECO_GUIDES)    $prefix.guide
    set ::env(ECO_BLOCKAGES) $prefix.blockages
    set ::env(ECO_WIRES)     $prefix.wires
    set ::env(ECO_DRC)       $build_dir/reports/[eco_stage_name]_drc$round.rpt
    set corners $::env(CORNERS)
    set ::env(CORNERS) slow
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        -log $build_dir/logs/[eco_stage_name]_route$round.log $::env(FLOW_DIR)/eco_route.tcl > /dev/null
    set ::env(CORNERS) $corners
    file delete $prefix.def

    set boxes [dict create]
    set wires_file [open $prefix.wires]
    while {[gets $wires_file line] >= 0} {
        lassign $line name calls
        set net [$block findNet $name]
        if {![llength $calls]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "route_round: net $name has no wire after the ECO route"
            }
            continue
        }
        dict set boxes $name [copy_wire $net $calls]
    }
    close $wires_file
    set markers [report_markers $::env(ECO_DRC) $routed 1]
    puts "eco: round $round, wires of [dict size $boxes] nets copied from the ECO route,\
          [llength $markers] markers left by the route"
    return [list $boxes $markers]
}

# ---------------------------------------------------------------- markers
# The markers of a router report that involve a routed net, each as its
# type, layer, box in database units and net names. A marker with fewer
# than two nets is left out of the check's reports, because the check also
# reports such markers at the edges of its own windows, and fails the stage
# in the route's own report (strict), since no round could clear it.
proc report_markers {report routed strict} {
    set markers {}
    set report_file [open $report]
    set type {}
    set sources {}
    while {[gets $report_file line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            continue
        }
        if {[regexp {^\s*srcs: (.*)$} $line -> text]} {
            set sources {}
            foreach source [split [string trim $text] " "] {
                if {[string match net:* $source]} {
                    lappend sources [string range $source 4 end]
                }
            }
            set sources [lsort -unique $sources]
            continue
        }
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line \
                 -> x1 y1 x2 y2 layer]} {
            if {[llength $sources] < 2} {
                if {$strict} {
                    error "report_markers: $type on $layer at $x1 $y1 in $report has fewer than two nets"
                }
                continue
            }
            foreach source $sources {
                if {[dict exists $routed $source]} {
                    lappend markers [list $type $layer \
                        [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
                        [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}] $sources]
                    break
                }
            }
        }
    }
    close $report_file
    return $markers
}

# The route in the second session left new wires too close to corners of
# held wires (four corner spacing markers on run 13's database, which it
# did not report, nor when both nets were routable). The router's own check
# therefore runs over each new wire's box with every net back to normal, in
# a session of its own (eco_check.tcl), since the router keeps the design
# that it read first.
# Markers with one net are left out, because the check also reports them at
# the edges of its own windows.
proc new_wire_markers {round boxes routed} {
    set build_dir $::env(BUILD_DIR)
    set prefix    $build_dir/[eco_stage_name]_check$round
    write_def $prefix.def
    set margin 1000
    set box_file [open $prefix.boxes w]
    dict for {name box} $boxes {
        lassign $box x_min y_min x_max y_max
        puts $box_file [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                             [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
    }
    close $box_file
    set ::env(ECO_DEF)   $prefix.def
    set ::env(ECO_BOXES) $prefix.boxes
    set ::env(ECO_CHECK) $build_dir/reports/[eco_stage_name]_check$round
    set corners $::env(CORNERS)
    set ::env(CORNERS) slow
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        -log $build_dir/logs/[eco_stage_name]_check$round.log $::env(FLOW_DIR)/eco_check.tcl > /dev/null
    set ::env(CORNERS) $corners
    file delete $prefix.def

    set markers {}
    for {set index 1} {$index <= [dict size $boxes]} {incr index} {
        lappend markers {*}[report_markers $build_dir/reports/[eco_stage_name]_check$round.$index.rpt $routed 0]
    }
    return [lsort -unique $markers]
}

# ---------------------------------------------------------------- moves
# A net's wire shapes on a layer that touch a box, each as a list of its
# box and whether it sits on one of the net's pins. Only metal on the pins'
# layer and the vias down to it are fixed by the pin. A via stacked above
# can move with the route.
proc shapes_at {net layer_name box} {
    lassign $box bx1 by1 bx2 by2
    set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
    set path_itr   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found {}
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set rects {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set level [[$via getBottomLayer] getRoutingLevel]
                lassign [$shape getViaXY] x y
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                        lappend rects [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
                set level [[$shape getTechLayer] getRoutingLevel]
                lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {$x1 > $bx2 + 2 || $x2 < $bx1 - 2 || $y1 > $by2 + 2 || $y2 < $by1 - 2} {
                    continue
                }
                set on_pin 0
                foreach pin [expr {$level == 1 ? $pins : {}}] {
                    if {$x1 <= [$pin xMax] && $x2 >= [$pin xMin] && $y1 <= [$pin yMax] && $y2 >= [$pin yMin]} {
                        set on_pin 1
                    }
                }
                lappend found [list $x1 $y1 $x2 $y2 $on_pin]
            }
        }
    }

    # Patches are not among the path shapes, so they come from the calls.
    set layer {}
    set point {}
    foreach call [wire_calls [$net getWire]] {
        switch [lindex $call 0] {
            path {
                set layer [lindex $call 1]
            }
            point {
                set point [lrange $call 2 3]
            }
            rect {
                if {$layer ne $layer_name} {
                    continue
                }
                lassign $point x y
                lassign [lrange $call 1 4] dx1 dy1 dx2 dy2
                set x1 [expr {$x + $dx1}]
                set y1 [expr {$y + $dy1}]
                set x2 [expr {$x + $dx2}]
                set y2 [expr {$y + $dy2}]
                if {$x1 > $bx2 + 2 || $x2 < $bx1 - 2 || $y1 > $by2 + 2 || $y2 < $by1 - 2} {
                    continue
                }
                lappend found [list $x1 $y1 $x2 $y2 0]
            }
        }
    }
    return $found
}

# The blockage of a marker: its box widened by the layer's spacing.
proc marker_blockage {marker} {
    lassign $marker type layer_name x1 y1 x2 y2
    set space [[[[ord::get_db] getTech] findLayer $layer_name] getSpacing]
    list $layer_name [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]
}

# The net that gives way at a marker: a net that already gives way in this
# round, else a new net, else another net (at a short, the other net
# first). It must have metal at the marker and no pin metal near any
# blockage, since it is routed again from nothing with every blockage in
# place and cannot come back to the same place.
proc marker_move {marker routed moving blockages} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    lassign $marker type layer_name x1 y1 x2 y2 sources
    # A short is left where held metal covers the new net's way to its pin,
    # so there the held net gives way first.
    set groups [expr {$type eq "Short" ? {moving other routed} : {moving routed other}}]
    set ordered {}
    foreach group $groups {
        foreach name $sources {
            if {$name in $ordered} {
                continue
            }
            if {($group eq "moving" && $name in $moving) ||
                ($group eq "routed" && [dict exists $routed $name]) || $group eq "other"} {
                lappend ordered $name
            }
        }
    }
    foreach name $ordered {
        set net [$block findNet $name]
        if {![llength [shapes_at $net $layer_name [list $x1 $y1 $x2 $y2]]]} {
            continue
        }
        set free 1
        foreach blockage $blockages {
            lassign $blockage blockage_layer bx1 by1 bx2 by2
            set space [[$tech findLayer $blockage_layer] getSpacing]
            set near [list [expr {$bx1 - $space}] [expr {$by1 - $space}] [expr {$bx2 + $space}] [expr {$by2 + $space}]]
            if {[llength [lsearch -all -index 4 [shapes_at $net $blockage_layer $near] 1]]} {
                set free 0
            }
        }
        if {$free} {
            return $name
        }
    }
    error "marker_move: every net at marker {$marker} has pin metal near a blockage"
}

# ---------------------------------------------------------------- rounds
# Returns the kept nets that had to give way.
proc route_changed_nets {nets guides} {
    set block [ord::get_db_block]
    set rounds 4
    set routed [dict create]
    set pulled {}
    set blockages {}
    for {set round 1} {$round <= $rounds} {incr round} {
        foreach net $nets {
            dict set routed [$net getName] 1
        }
        lassign [route_round $round $nets $blockages $guides $routed] boxes route_markers
        set markers [lsort -unique [concat $route_markers [new_wire_markers $round $boxes $routed]]]
        puts "eco: round $round, [llength $markers] markers between new wires and other nets"
        if {![llength $markers]} {
            return $pulled
        }
        if {$round == $rounds} {
            error "eco: markers at the new wires remain after $rounds rounds"
        }
        foreach marker $markers {
            lappend blockages [marker_blockage $marker]
        }
        set moving {}
        foreach marker $markers {
            # Where the pin metal of every net at a marker lies near a
            # blockage, the marker's own blockage is left out, so that the net
            # that gives way can still reach its pin. The next round's check
            # holds the new wire to the rules as before.
            if {[catch {marker_move $marker $routed $moving $blockages} name]} {
                set own [marker_blockage $marker]
                set blockages [lsearch -all -inline -not -exact $blockages $own]
                set name [marker_move $marker $routed $moving $blockages]
                puts "eco: round $round, marker $marker, its blockage left out beside pin metal"
            }
            puts "eco: round $round, marker $marker, $name is routed again"
            if {$name ni $moving} {
                lappend moving $name
            }
            if {![dict exists $routed $name] && $name ni $pulled} {
                lappend pulled $name
            }
        }
        set nets [lmap name $moving { $block findNet $name }]
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
