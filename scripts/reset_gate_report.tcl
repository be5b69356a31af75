# ----------------------------------------------------------------------------
# reset_gate_report.tcl  Fanout tree of the core reset's last stage
# ----------------------------------------------------------------------------

# The last synchroniser stage of the core reset gates the network and local
# credit and valid outputs directly. This report gives the tree of cells
# between that stage and its endpoints, and the worst setup path through it.

source $::env(FLOW_DIR)/setup.tcl
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/6_final.odb"}]
read_stage $database
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
read_spef [file rootname $database].spef

set stage [get_cells -filter "ref_name =~ DFFASRHQN*" {u_core_reset.stage[1]*}]
if {[llength $stage] != 1} {
    error "reset_gate_report: expected one last stage of u_core_reset, found [llength $stage]"
}
set start [get_pins -of_objects $stage -filter "direction == output"]

# ---------------------------------------------------------------- endpoints
set ports 0
set registers 0
foreach pin [get_fanout -from $start -endpoints_only -flat] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        incr ports
    } else {
        incr registers
    }
}
puts "reset gate: [get_full_name $stage] reaches $ports output ports and $registers register pins forward"

# Counted backward as well, from every output port's startpoints.
set gated {}
foreach port [get_ports -filter "direction == output" *] {
    set starts [lmap pin [get_fanin -to $port -startpoints_only -flat] { get_full_name $pin }]
    if {[lsearch -glob $starts "[string map {[ \\[ ] \\]} [get_full_name $stage]]/*"] >= 0} {
        lappend gated [get_full_name $port]
    }
}
puts "reset gate: [llength $gated] output ports have the stage among their startpoints"

# ---------------------------------------------------------------- tree by level
# Buffers, inverters and two-input gates are followed, since the gating sits
# in the two-input gates ahead of the port buffers.
proc tree_level {pin level} {
    global tree
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set cell [get_cells -of_objects $pin]
    dict lappend tree $level "[get_property $cell ref_name] [llength $loads]"
    foreach load $loads {
        set next [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|NOR2|NAND2|AND2|OR2)} [get_property $next ref_name]]} {
            tree_level [get_pins -of_objects $next -filter "direction == output"] [expr {$level + 1}]
        }
    }
}
set tree [dict create]
tree_level $start 0
dict for {level drivers} $tree {
    set masters [dict create]
    set fanout 0
    foreach driver $drivers {
        dict incr masters [lindex $driver 0]
        incr fanout [lindex $driver 1]
    }
    puts "reset gate: level $level, [llength $drivers] drivers, $fanout loads: [dict get $masters]"
}

# ---------------------------------------------------------------- worst path
report_checks -through $start -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
