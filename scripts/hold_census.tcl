# ----------------------------------------------------------------------------
# hold_census.tcl  Hold buffers by path class and cause
# ----------------------------------------------------------------------------

# Reads HOLD_DB (and HOLD_SPEF when set) with both corners. Every hold buffer
# is followed to the pins that it delays, then the buffers are taken out and
# each of those pins is timed for hold at FF without them. Rows go to
# HOLD_REPORT, one per pin, and a table by class to stdout. HOLD_STRIPPED,
# when set, names a database to write without the hold buffers.

set ::env(CORNERS) "slow fast"
source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

proc load_parasitics {} {
    if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(HOLD_SPEF)
        }
    } else {
        estimate_parasitics -placement
    }
}
load_parasitics

set block [ord::get_db_block]

# ---------------------------------------------------------------- buffer chains
proc is_hold {inst} {
    return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# Pins behind a hold buffer, through any further hold buffers.
proc delayed_sinks {inst} {
    set sinks {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load]} {
            lappend sinks {*}[delayed_sinks $load]
        } else {
            lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks [$bterm getName]
    }
    return $sinks
}

set hold_insts [lmap inst [$block getInsts] { expr {[is_hold $inst] ? $inst : [continue]} }]
set buffer_sinks [dict create]
set sink_buffers [dict create]
foreach inst $hold_insts {
    set sinks [lsort -unique [delayed_sinks $inst]]
    dict set buffer_sinks [$inst getName] $sinks
    foreach sink $sinks {
        dict incr sink_buffers $sink
    }
}
puts "hold_census: [llength $hold_insts] hold buffers ahead of [dict size $sink_buffers] pins"

set masters [dict create]
foreach inst $hold_insts {
    dict incr masters [[$inst getMaster] getName]
}
puts "hold_census: masters $masters"

# ---------------------------------------------------------------- buffers out
# Each buffer's loads move to its input net, so a chain folds from its end.
foreach inst $hold_insts {
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    foreach bterm [$output_net getBTerms] {
        $bterm disconnect
        $bterm connect $input_net
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
if {[info exists ::env(HOLD_STRIPPED)] && $::env(HOLD_STRIPPED) ne ""} {
    write_db $::env(HOLD_STRIPPED)
}
load_parasitics

# ---------------------------------------------------------------- classes
set functional_inputs [get_ports -filter "direction == input" {link_* local_* phy_* apb_*}]
set port_registers [dict create]
foreach pin [get_fanout -from $functional_inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

proc unit_of {name} {
    regsub -all {\\} $name {} name
    return [lindex [split $name .] 0]
}

proc sink_class {sink start} {
    global port_registers
    if {[llength [get_ports -quiet $sink]]} {
        return "register to output port"
    }
    set pin  [get_pins $sink]
    set cell [get_cells -of_objects $pin]
    set ref  [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match fake* $ref]} {
        return "into a macro"
    }
    if {[string match ICG* $ref]} {
        return "clock-gate enable"
    }
    if {$port eq "SI"} {
        return "scan SI"
    }
    if {$start eq "" } {
        return "other"
    }
    if {[llength [get_ports -quiet $start]]} {
        return "input port to register"
    }
    set start_cell [get_full_name [get_cells -of_objects [get_pins $start]]]
    set start_ref  [get_property [get_cells $start_cell] ref_name]
    if {[string match fake* $start_ref]} {
        return "macro to register"
    }
    if {[unit_of $start_cell] eq [unit_of [get_full_name $cell]]} {
        return "register to register, one unit"
    }
    return "register to register, across units"
}

# ---------------------------------------------------------------- timing without the buffers
# Offsets are against the register mean arrival at FF, the edge of the port
# budgets.
sta::worst_slack_cmd max
set mean_fast [mean_clock_arrival clk_core fast]
set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-72s %-36s %4s %8s %8s %8s %8s %8s %s" \
    sink class bufs slack_ps capture_ps launch_ps hold_ps data_ps endpoint]
set summary [dict create]
dict for {sink count} $sink_buffers {
    # A pin inside the logic (a port buffer's input) is timed through, and
    # classed by the endpoint of its worst path.
    if {[llength [get_ports -quiet $sink]]} {
        set paths [find_timing_paths -path_delay min -corner fast -to [get_ports $sink]]
    } elseif {[regexp {^(SDF|DFF|ASYNC|ICG|fake)} [get_property [get_cells -of_objects [get_pins $sink]] ref_name]]} {
        set paths [find_timing_paths -path_delay min -corner fast -to [get_pins $sink]]
    } else {
        set paths [find_timing_paths -path_delay min -corner fast -through [get_pins $sink]]
    }
    set endpoint $sink
    set start ""
    set slack 0.0
    set capture 0.0
    set launch 0.0
    set hold 0.0
    set data 0.0
    if {[llength $paths]} {
        set path_end [lindex $paths 0]
        set start   [get_full_name [get_property $path_end startpoint]]
        set slack   [sta::time_sta_ui [$path_end slack]]
        set capture [expr {[sta::time_sta_ui [$path_end target_clk_delay]] - $mean_fast}]
        set launch  [expr {[sta::time_sta_ui [$path_end source_clk_latency]] - $mean_fast}]
        set hold    [sta::time_sta_ui [$path_end margin]]
        set data    [sta::time_sta_ui [$path_end data_arrival_time]]
        set endpoint [get_full_name [get_property $path_end endpoint]]
    }
    set class [sink_class $endpoint $start]
    puts $report [format "%-72s %-36s %4d %8.1f %8.1f %8.1f %8.1f %8.1f %s" \
        $sink $class $count $slack $capture $launch $hold $data $endpoint]
    dict set sink_class $sink $class
}
close $report

# A buffer ahead of pins of several classes counts once, for the class of
# most of its pins.
set buffer_class [dict create]
dict for {name sinks} $buffer_sinks {
    set votes [dict create]
    foreach sink $sinks {
        dict incr votes [dict get $sink_class $sink]
    }
    set class [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict incr buffer_class $class
}
set pin_class [dict create]
dict for {sink class} $sink_class {
    dict incr pin_class $class
}
puts [format "%-36s %8s %8s" class buffers pins]
foreach class [lsort [dict keys $buffer_class]] {
    puts [format "%-36s %8d %8d" $class [dict get $buffer_class $class] \
        [expr {[dict exists $pin_class $class] ? [dict get $pin_class $class] : 0}]]
}
