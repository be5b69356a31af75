# ----------------------------------------------------------------------------
# views.tcl  Hand-off views: abstract, timing models, netlist
# ----------------------------------------------------------------------------

# One corner per session (CORNERS), because with several loaded the fast
# timing model takes the slow corner's clock-to-output.

# The typical corner is set here and not in setup.tcl, whose every change
# reruns the whole flow.
set corner_files(typical) {TT nldm_211120.lib.gz nldm_220122.lib.gz nldm_220123.lib}
source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/6_final.odb
set ::clock_tree_built 1

set corner  [lindex $corner_list 0]
set handoff $build_dir/handoff
file mkdir $handoff

# ---------------------------------------------------------------- model constraints
# The block's clocks, modes, derates and exceptions, without its drive, loads
# and budgets. write_timing_model adds a port's driving cell into every arc
# that starts at it, the clock port's into every arc, so each input gets the
# slew that the chip's drive gives it in the netlist's in-context session
# instead (SLEWS).
set sdc_file [open constraints/${design}_func.sdc]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set model_sdc $build_dir/views_func.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $sdc_lines \
    {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\s}] "\n"]
close $sdc_file
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set slews [open $::env(SLEWS)]
foreach line [split [read $slews] "\n"] {
    lassign $line kind name rise_max fall_max rise_min fall_min
    if {$kind ne "slew"} continue
    set port [get_ports $name]
    set_input_transition -rise -max $rise_max $port
    set_input_transition -fall -max $fall_max $port
    set_input_transition -rise -min $rise_min $port
    set_input_transition -fall -min $fall_min $port
}
close $slews

# ---------------------------------------------------------------- arcs by port
# Each port is timed against the clock edge at the clock pin, with no
# uncertainty and no external delay, so that its slacks give the arcs
# (model_arcs.py). The outputs carry the chip's nominal loads, at which their
# arcs are exact. Resets keep their raw arcs, because their paths are bounded
# by set_max_delay.
set_clock_uncertainty 0 [all_clocks]
set port_load(local) 5
set port_load(other) 10
set_load $port_load(other) [get_ports -filter "direction == output" {link_* phy_* apb_* scan_*}]
set_load $port_load(local) [get_ports -filter "direction == output" local_*]

set port_clock {}
foreach port [get_ports {link_* local_* phy_* apb_* scan_in* scan_out*}] {
    set name [get_full_name $port]
    set clock [expr {[string match apb_* $name] || $name in {scan_in[15] scan_out[15]} ? "clk_apb" : "clk_core"}]
    dict lappend port_clock $clock $port
}
dict for {clock ports} $port_clock {
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
}

set port_file [open $build_dir/reports/views_ports_${corner}.txt w]
puts $port_file "# corner $corner"
foreach clock {clk_core clk_apb} {
    puts $port_file [format "mean %s %.3f" $clock [mean_clock_arrival $clock]]
    puts $port_file [format "period %s %.3f" $clock [get_property [get_clocks $clock] period]]
}
dict for {clock ports} $port_clock {
    foreach port $ports {
        set name [get_full_name $port]
        set load [expr {[string match local_* $name] ? $port_load(local) : $port_load(other)}]
        set slacks {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend slacks [get_property $port $property]
        }
        puts $port_file [format "port %s %s %s %s %s" $name [get_property $port direction] $clock $load $slacks]
    }
}
close $port_file

# ---------------------------------------------------------------- raw model
# write_timing_model sets the derates aside and gives each output the late
# delay only, so its arcs are rewritten from the block's own timing above. It
# runs last because the session's timing differs after it, by up to 44 ps at
# an output with a long wire (link_xn_tx_data[66] at SS).
set raw_model $build_dir/views_raw_${corner}.lib
write_timing_model -library_name ${design}_${corner} $raw_model

puts [exec python3 $::env(SCRIPTS_DIR)/views/model_arcs.py $raw_model $build_dir/reports/views_ports_${corner}.txt \
    $handoff/${design}_${corner}_late.lib $handoff/${design}_${corner}_early.lib]

# ---------------------------------------------------------------- physical views
# The abstract, netlist and copies are written once, in the slow session.
if {$corner eq "slow"} {
    # Every layer that the block uses is obstructed whole, then cut open around
    # the pins, so that no router takes them for buried.
    set abstract $build_dir/${design}_abstract.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    exec python3 $::env(SCRIPTS_DIR)/views/open_pins.py $platform/lef/asap7_tech_1x_201209.lef \
        $abstract $handoff/${design}.lef

    # The physical-only cells carry no function, so the netlist leaves them out.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $handoff/${design}.v

    # copies
    # The kit's extraction rules hold one RC model, so one SPEF serves every corner.
    file copy -force $build_dir/6_final.spef $handoff/${design}.spef
    file copy -force $build_dir/6_final.gds  $handoff/${design}.gds
    foreach mode {func shift} {
        file copy -force constraints/${design}_${mode}.sdc $handoff/${design}_${mode}.sdc
    }
    file copy -force $build_dir/dont_use.txt $handoff/${design}_dont_use.txt
}
