# ----------------------------------------------------------------------------
# in_context.tcl  Port slacks of the block inside a parent
# ----------------------------------------------------------------------------

# One corner per session. PARENT_VIEW netlist reads the final netlist and
# SPEF, PARENT_VIEW model the parent netlist and the timing models
# (PARENT_LATE for setup, PARENT_EARLY for hold).

set corner      $::env(CORNER)
set parent_view $::env(PARENT_VIEW)
set model_derate [expr {[info exists ::env(MODEL_DERATE)] ? $::env(MODEL_DERATE) : "own"}]
set lib_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build_dir   $::env(BUILD_DIR)

# ---------------------------------------------------------------- views
if {$parent_view eq "netlist"} {
    # the libraries of setup.tcl and views.tcl
    set corner_files(slow)    {SS nldm_211120.lib.gz nldm_220122.lib.gz nldm_220123.lib}
    set corner_files(typical) {TT nldm_211120.lib.gz nldm_220122.lib.gz nldm_220123.lib}
    set corner_files(fast)    {FF nldm_211120.lib.gz nldm_220122.lib.gz nldm_220123.lib}
    lassign $corner_files($corner) tag logic_date buffer_date flop_date
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_${logic_date}
        }
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_${buffer_date}
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_${flop_date}
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty $lib_dir/fakeram7_256x32.lib

    # The parent only wires its ports to the block's, so the block is linked
    # as the top. Read with -path below the parent, the SPEF left every port
    # net without its wire (0 fF on clk_core against 20 fF).
    read_verilog $::env(BLOCK_NETLIST)
    link_design chilkat_rtr
    read_spef $::env(BLOCK_SPEF)
} else {
    # The driving cells of the parent's SDC come from the kit.
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_[dict get {slow SS typical TT fast FF} $corner]_nldm_220122.lib.gz
    read_liberty -max $::env(PARENT_LATE)
    read_liberty -min $::env(PARENT_EARLY)
    read_verilog $::env(PARENT_NETLIST)
    link_design chilkat_parent
}

# The far ends are clocked at the mean clock arrival that the netlist's
# session measures, and the model's session takes the same figures.
if {$parent_view eq "model"} {
    set far [open $::env(PARENT_FAR)]
    foreach line [split [read $far] "\n"] {
        if {[lindex $line 0] eq "far"} {
            set ::far_latency([lindex $line 1]) [lindex $line 2]
        }
    }
    close $far
}
read_sdc $::env(SCRIPTS_DIR)/views/parent.sdc

# ---------------------------------------------------------------- port slacks
set out [open $::env(PARENT_SLACKS) w]
puts $out "# corner $corner view $parent_view"
foreach clock {clk_core clk_apb} {
    puts $out [format "far %s %.3f" $clock $::far_latency($clock)]
}
# An unread input (apb_paddr[1:0]) gets a slack from its own arrival, so it
# is written as untimed, as the models leave it.
foreach port [get_ports -filter "direction != inout" {link_* local_* phy_* apb_*}] {
    set name [get_full_name $port]
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    if {$parent_view eq "netlist" && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
        set slacks {INF INF}
    }
    puts $out "port $name [get_property $port direction] $slacks"
}
close $out

# The slews that the chip's drive gives the block's inputs, for views.tcl
if {$parent_view eq "netlist"} {
    set out [open $::env(PARENT_SLEWS) w]
    foreach port [get_ports -filter "direction == input" *] {
        set slews {}
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            lappend slews [format %.3f [get_property $port $property]]
        }
        puts $out "slew [get_full_name $port] $slews"
    }
    close $out
}
