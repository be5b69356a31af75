# ----------------------------------------------------------------------------
# lef_check.tcl  Abstract placed in a test top, pin sides and access
# ----------------------------------------------------------------------------

set design   chilkat_rtr
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff  $::env(BUILD_DIR)/handoff

set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $handoff/$design.lef
read_liberty $handoff/${design}_slow_late.lib

# ---------------------------------------------------------------- test top
# Every port of the block gets a net of its own, taken from the port list of
# the hand-off netlist, so that each pin is a routing target.
set netlist [open $handoff/$design.v]
set ports {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend ports [list $name [string trim $range]]
    } elseif {[regexp {^\s*(wire|\w+\s+\w+\s*\()} $line] && [llength $ports]} {
        break
    }
}
close $netlist

set top_file $::env(BUILD_DIR)/lef_top.v
set top [open $top_file w]
puts $top "module lef_top;"
foreach port $ports {
    lassign $port name range
    puts $top "  wire $range w_$name;"
}
set connections [lmap port $ports { format ".%s(w_%s)" [lindex $port 0] [lindex $port 0] }]
puts $top "  $design u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

read_verilog $top_file
link_design lef_top

# ---------------------------------------------------------------- placement
# The block's tracks line up with the chip's only at origins that are a
# multiple of 8.64 um, the least common multiple of the track and site pitches.
set margin 8.64
set master [[ord::get_db] findMaster $design]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die    [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set inst  [$block findInst u_block]
$inst setOrient R0
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------- pin sides
# X ports and APB on the west edge, Z on the east, Y on the north and the
# rest on the south, each pin touching its own edge of the outline.
proc expected_side {name} {
    switch -glob -- $name {
        link_x* - apb_* { return west }
        link_z*         { return east }
        link_y*         { return north }
        default         { return south }
    }
}

set failures 0
set width_dbu  [$master getWidth]
set height_dbu [$master getHeight]
array set side_count {}
array set layer_count {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes $box
        }
    }
    if {![llength $shapes]} {
        puts "lef_check: pin $name has no shape"
        incr failures
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $shapes {
            lappend supply_shapes [format "%s %s %.3f %.3f %.3f %.3f" $name [[$box getTechLayer] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
        continue
    }
    set side [expected_side $name]
    foreach box $shapes {
        set layer [[$box getTechLayer] getName]
        set touches [dict create \
            west  [expr {[$box xMin] == 0}] \
            east  [expr {[$box xMax] == $width_dbu}] \
            south [expr {[$box yMin] == 0}] \
            north [expr {[$box yMax] == $height_dbu}]]
        if {![dict get $touches $side]} {
            puts "lef_check: pin $name on $layer lies off the $side edge"
            incr failures
        }
        incr side_count($side)
        incr layer_count($side,$layer)
    }
}

# ---------------------------------------------------------------- pin access
# The router stops at the first connected pin without an access point.
set_routing_layers -signal M2-M7
set reachable 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr reachable
    }
}
if {[catch {pin_access} message]} {
    puts "lef_check: $message"
    set reachable 0
    incr failures
}

# ---------------------------------------------------------------- report
set report [open $::env(BUILD_DIR)/reports/lef_check.txt w]
puts $report [format "outline %.3f x %.3f um" $width $height]
foreach side {west east north south} {
    set layers {}
    foreach key [lsort [array names layer_count $side,*]] {
        lappend layers "[lindex [split $key ,] 1] $layer_count($key)"
    }
    puts $report [format "side %-5s %5d pins  %s" $side [expr {[info exists side_count($side)] ? $side_count($side) : 0}] [join $layers {, }]]
}
puts $report "access $reachable signal pins reachable"
foreach shape $supply_shapes {
    puts $report "supply $shape"
}
close $report

if {$failures} {
    puts "lef_check: $failures failures"
    exit 1
}
puts "lef_check: every pin on its side and reachable ($reachable pins)"
