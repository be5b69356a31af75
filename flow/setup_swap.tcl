# ----------------------------------------------------------------------------
# setup_swap.tcl  Faster hold buffers on near-critical setup paths
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
read_stage $build_dir/6_final.odb

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
set reports $build_dir/reports
set block   [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
source $::env(FLOW_DIR)/vt_rules.tcl

# Sign-off read run 23's input path link_yp_rx_data[90] at -4.8 ps at SS,
# behind five hold buffers, where this flow's worst endpoint had +10.9 ps.
# Hold buffers on every path within that spread of the setup limit therefore
# move to the faster threshold, one at a time from the port side, while the
# path's endpoint keeps the ECO's hold margin at FF. The outline and pins
# stay, so the wires and the parasitics stay valid.
set setup_margin 25.0
set hold_margin  5.0

# The candidates are gathered first, endpoints as pins and hold buffers by
# name, because a swap rebuilds the timing graph under the path objects.
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
puts "setup_swap: [llength $paths] endpoints within $setup_margin ps of the setup limit at SS"
set candidates {}
foreach path $paths {
    set holds {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[regexp {^(hold\d+)/Y$} $name -> cell]} {
            lappend holds $cell
        }
    }
    if {[llength $holds]} {
        lappend candidates [list [get_property $path endpoint] [get_property $path slack] $holds]
    }
}
puts "setup_swap: [llength $candidates] of them behind hold buffers"

proc endpoint_slack {pin side corner} {
    set paths [find_timing_paths -path_delay $side -corner $corner -to $pin]
    if {![llength $paths]} {
        return 1e9
    }
    get_property [lindex $paths 0] slack
}

set swap_file [open $reports/6_final_setup_swaps.txt w]
set swapped 0
foreach candidate $candidates {
    lassign $candidate endpoint before holds
    foreach cell $holds {
        set inst   [$block findInst $cell]
        set master [[$inst getMaster] getName]
        set faster [faster_master $master]
        if {$faster eq "" || [string match *_SL $faster]} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $faster]
        if {[endpoint_slack $endpoint min fast] < $hold_margin} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts $swap_file "kept $cell $master for the hold of [get_full_name $endpoint]"
            break
        }
        puts $swap_file "swapped $cell $master $faster for [get_full_name $endpoint]"
        incr swapped
    }
    puts $swap_file [format "endpoint %s setup %.1f -> %.1f ps, hold at FF %.1f ps" [get_full_name $endpoint] $before \
        [endpoint_slack $endpoint max slow] [endpoint_slack $endpoint min fast]]
}
close $swap_file
puts "setup_swap: $swapped hold buffers swapped to a faster threshold"

report_corner_slacks
report_tns -digits 1
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
