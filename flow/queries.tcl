# ----------------------------------------------------------------------------
# queries.tcl  Netlist queries shared by the flow and its checks
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- macro ownership
# A flit-buffer macro belongs to the network port whose input pins feed the
# arriving register that writes it.
proc port_of_macro {macro} {
    set writers [get_fanin -to [get_pins $macro/wdata_in*] -startpoints_only -only_cells -flat]
    set sources {}
    foreach writer $writers {
        set data_pins [get_pins -quiet [get_full_name $writer]/D]
        if {[llength $data_pins]} {
            lappend sources {*}[get_fanin -to $data_pins -startpoints_only -flat]
        }
    }
    set votes [dict create]
    foreach source $sources {
        if {[regexp {^link_(\w\w)_rx_data} [get_full_name $source] -> direction]} {
            dict incr votes $direction
        }
    }
    if {![dict size $votes]} {
        error "no network port writes macro $macro"
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Flit-buffer macros by port, as a dict of direction to database instances.
proc flit_buffers_by_port {} {
    set buffers [dict create]
    foreach macro [get_cells -filter "ref_name == fakeregfile_128x64" *] {
        dict lappend buffers [port_of_macro [get_full_name $macro]] [sta::sta_to_db_inst $macro]
    }
    return $buffers
}

# ---------------------------------------------------------------- clock domains
# The clock port behind a flop, walking back through clock gates, buffers and
# inverters.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set input_pin [$cell findITerm $input]
        if {$input_pin eq "NULL"} break
        set net [$input_pin getNet]
    }
    return ""
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# The flop that drives a net, looking back through buffers and inverters.
proc source_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] isSequential]} {
            return $cell
        }
        if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
            return NULL
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# Scan flops by clock port, and the synchroniser first stages among them: a
# first stage takes its D from a flop of the other domain.
proc scan_domains {block} {
    set domain [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set domain $inst [clock_root $inst]
        }
    }
    set first_stages [dict create]
    dict for {inst root} $domain {
        set source [source_flop [[$inst findITerm D] getNet]]
        if {$source ne "NULL" && [dict exists $domain $source] && [dict get $domain $source] ne $root} {
            dict set first_stages $inst 1
        }
    }
    return [list $domain $first_stages]
}
