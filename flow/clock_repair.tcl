# ----------------------------------------------------------------------------
# clock_repair.tcl  Macro clock taps and repair after the tree
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
read_stage $build_dir/4_1_tree.odb
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block   [ord::get_db_block]
set reports $build_dir/reports

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {wclk rclk clk}} {
            lappend macro_clock_pins $iterm
        }
    }
}

# ---------------------------------------------------------------- macro clock taps
# Each macro gets a BUFx12f beside its clock pins (its two pins load 50 fF),
# fed from the register tree so that the macro is clocked 85 ps ahead of the register mean at SS, which
# is about 45 ps at FF. The macros' 50 ps input hold then needs few hold
# buffers. The first source is a guess, and each round moves the tap's input
# to the tree buffer that cancels the error measured at the macro pin.
set offset_ps        85.0
set tolerance_ps     6.0
set tap_master       [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set register_mean_ps [mean_clock_arrival clk_core slow]
set macro_target_ps  [expr {$register_mean_ps - $offset_ps}]
puts [format "clock_tree: register mean %.1f ps at SS, macro target %.1f ps" $register_mean_ps $macro_target_ps]

# The caller updates timing first (sta::worst_slack_cmd), since the path
# iterator reads arrivals without searching.
proc slow_arrival_ps {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk_core slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times clk_core slow]]
}

# Sources are buffers of the free-running tree only: a buffer behind a clock
# gate would stop the macro with its registers.
proc ungated {db_inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$db_inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set db_inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set db_inst [$iterm getInst]
            }
        }
        if {$db_inst eq "" || ![string match BUF* [[$db_inst getMaster] getName]]} {
            return 0
        }
    }
    return 0
}

set tree_sources {}
foreach buffer [get_cells {clkbuf_* delaybuf_*}] {
    set db_inst [sta::sta_to_db_inst $buffer]
    if {![ungated $db_inst]} continue
    set arrival [slow_arrival_ps [get_pins [get_full_name $buffer]/Y]]
    if {$arrival eq ""} continue
    lappend tree_sources [list $db_inst $arrival {*}[$db_inst getLocation]]
}
puts "clock_tree: [llength $tree_sources] tree buffers on clk_core"

# A tap's arrival is modelled as the source's arrival, plus the tap cell's own
# delay, plus 0.5 ps for every um of wire from the source. The cell delay
# starts at 30 ps and is refitted to each macro's measured arrival in every
# round. Only sources within 80 um of the tap are taken, so that the long
# wires of the upper tree are never loaded.
set micron         [$block getDbUnitsPerMicron]
set wire_ps_per_um 0.5
set reach_um       80.0

proc source_distance_um {source x y} {
    global micron
    lassign $source db_inst arrival source_x source_y
    return [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($micron)}]
}

proc best_source {cell_delay_ps x y} {
    global tree_sources wire_ps_per_um reach_um macro_target_ps
    set best ""
    set best_error 1e9
    foreach source $tree_sources {
        set distance [source_distance_um $source $x $y]
        if {$distance > $reach_um} continue
        set predicted [expr {[lindex $source 1] + $cell_delay_ps + $wire_ps_per_um * $distance}]
        set error [expr {abs($predicted - $macro_target_ps)}]
        if {$error < $best_error} {
            set best $source
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "clock_tree: no tree buffer within $reach_um um of the tap at $x $y"
    }
    return $best
}

# The macros are taken in name order. Sorting the instances themselves
# would order them by address, which differs from session to session.
set macro_taps {}
foreach name [lsort -unique [lmap iterm $macro_clock_pins { [$iterm getInst] getName }]] {
    set inst [$block findInst $name]
    set pins [lmap iterm $macro_clock_pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set source [best_source 30.0 $pin_x $pin_y]

    set tap_name "clkmacro_[$inst getId]"
    set tap_net  [odb::dbNet_create $block ${tap_name}_net]
    $tap_net setSigType CLOCK
    set tap [odb::dbInst_create $block $tap_master $tap_name]
    [$tap findITerm A] connect [[[lindex $source 0] findITerm Y] getNet]
    [$tap findITerm Y] connect $tap_net
    foreach iterm $pins {
        $iterm connect $tap_net
    }
    $tap setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $tap setPlacementStatus PLACED
    lappend macro_taps [list $inst [lindex $pins 0] $tap $source]
}
global_connect
detailed_placement

set best_taps [dict create]
for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    set updated {}
    foreach entry $macro_taps {
        lassign $entry inst pin tap source
        set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
        set measured [slow_arrival_ps [get_pins $pin_name]]
        lassign [$tap getLocation] tap_x tap_y
        set distance [source_distance_um $source $tap_x $tap_y]
        set cell_delay [expr {$measured - [lindex $source 1] - $wire_ps_per_um * $distance}]
        set miss [expr {abs($measured - $macro_target_ps)}]
        if {![dict exists $best_taps $inst] || $miss < [lindex [dict get $best_taps $inst] 0]} {
            dict set best_taps $inst [list $miss $source]
        }
        if {abs($measured - $macro_target_ps) > $tolerance_ps} {
            set new_source [best_source $cell_delay $tap_x $tap_y]
            if {[lindex $new_source 0] ne [lindex $source 0]} {
                [$tap findITerm A] disconnect
                [$tap findITerm A] connect [[[lindex $new_source 0] findITerm Y] getNet]
                set source $new_source
                incr moved
            }
        }
        puts [format "clock_tree: round %d %-44s %6.1f ps, source %s" $round [$inst getName] $measured [[lindex $source 0] getName]]
        lappend updated [list $inst $pin $tap $source]
    }
    set macro_taps $updated
    puts "clock_tree: round $round moved $moved macro taps"
    if {!$moved} break
}

# A tap that moved away from its best measured source goes back to it.
set updated {}
foreach entry $macro_taps {
    lassign $entry inst pin tap source
    set best_source [lindex [dict get $best_taps $inst] 1]
    if {[lindex $best_source 0] ne [lindex $source 0]} {
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect [[[lindex $best_source 0] findITerm Y] getNet]
    }
    lappend updated [list $inst $pin $tap $best_source]
}
set macro_taps $updated
estimate_parasitics -placement

# ---------------------------------------------------------------- port budgets after the tree
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- macro clock report
# The offset at each corner, and hold at the macro inputs before any repair.
set macro_report [open $reports/4_macro_clock.txt w]
set corner_means {}
foreach corner {slow fast} {
    dict set corner_means $corner [mean_clock_arrival clk_core $corner]
}
puts $macro_report [format "register mean arrival: %.1f ps slow, %.1f ps fast" \
    [dict get $corner_means slow] [dict get $corner_means fast]]
puts $macro_report [format "%-48s %-32s %10s %10s" macro tap_source "offset_ss" "offset_ff"]
foreach entry $macro_taps {
    lassign $entry inst pin tap source
    set macro [$inst getName]
    set vertex [lindex [[get_pins $macro/[[$pin getMTerm] getName]] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    set offsets {}
    foreach corner {slow fast} {
        lappend offsets [expr {[dict get $corner_means $corner] - [sta::time_sta_ui [dict get $times clk_core $corner]]}]
    }
    puts $macro_report [format "%-48s %-32s %10.1f %10.1f" $macro [[lindex $source 0] getName] {*}$offsets]
}
close $macro_report

set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"]
report_checks -path_delay min -corner fast -to $macro_inputs -group_path_count 5 -digits 1 \
    > $reports/4_macro_hold_pre_repair.txt
set failing [find_timing_paths -path_delay min -corner fast -to $macro_inputs -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
set worst [find_timing_paths -path_delay min -corner fast -to $macro_inputs -group_path_count 1]
set summary [open $reports/4_macro_hold_pre_repair.txt a]
puts $summary [format "macro inputs at FF before repair: worst hold slack %.1f ps, %d of %d inputs failing" \
    [get_property [lindex $worst 0] slack] [llength $failing] [llength $macro_inputs]]
close $summary

# ---------------------------------------------------------------- repair
# Setup first, with SLVT freed as at placement, then hold with 10 ps of
# margin at the fast corner. The hold buffers are BUFx2 or larger, because
# every smaller delay cell is on the don't-use list.
repair_design -max_utilization 80
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells [lsearch -all -inline $dont_use_cells *_SL]]
repair_timing -setup -setup_margin 0 -max_utilization 80 -repair_tns 100
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10 -max_utilization 80
source $::env(FLOW_DIR)/shift_hold.tcl
# No optimize_mirroring, because its result depends on memory addresses
# (detail_place.tcl).
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.txt
report_corner_slacks

write_db $build_dir/4_cts.odb
