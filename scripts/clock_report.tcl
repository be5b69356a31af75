# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew at port and all registers
# ----------------------------------------------------------------------------

# Reads CLOCK_DB (and CLOCK_SPEF when set) with both corners, and writes one
# row per clock, corner and register group to CLOCK_REPORT. It fails when a
# clock reaches no register or a group is empty, so a broken tree cannot
# report an empty table.

set ::env(CORNERS) "slow fast"
source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- register groups
# Port registers capture a functional input or drive a functional output.
set functional_inputs  [get_ports -filter "direction == input"  {link_* local_* phy_* apb_*}]
set functional_outputs [get_ports -filter "direction == output" {link_* local_* phy_* apb_*}]
set port_cells {}
foreach pin [get_fanout -from $functional_inputs -endpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $functional_outputs -startpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# Arrivals are read from the timer's paths, so timing is updated first.
sta::worst_slack_cmd max
set macros [::clock_arrival::macros]
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [$pin instance]
    if {[[$cell cell] name] in $macros} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set group [expr {[dict exists $port_cells [get_full_name $cell]] ? "port" : "other"}]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
        dict for {corner seconds} $corners {
            dict lappend arrivals "$clock $corner all" [sta::time_sta_ui $seconds]
            if {$group eq "port"} {
                dict lappend arrivals "$clock $corner port" [sta::time_sta_ui $seconds]
            }
        }
    }
}

# ---------------------------------------------------------------- report
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-9s %-7s %-6s %7s %9s %9s %9s %9s" clock corner group count min_ps mean_ps max_ps skew_ps]
set failures 0
foreach clock {clk_core clk_apb} {
    foreach corner {slow fast} {
        foreach group {all port} {
            if {![dict exists $arrivals "$clock $corner $group"]} {
                puts $report [format "%-9s %-7s %-6s %7s  no registers" $clock $corner $group 0]
                incr failures
                continue
            }
            set values [dict get $arrivals "$clock $corner $group"]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "%-9s %-7s %-6s %7d %9.1f %9.1f %9.1f %9.1f" \
                $clock $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
        }
    }
}
close $report
if {$failures} {
    error "clock_report: $failures clock, corner and group combinations reach no register"
}
