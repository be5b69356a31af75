# ----------------------------------------------------------------------------
# setup.tcl  Libraries, corners, don't-use set and RC
# ----------------------------------------------------------------------------

set design      chilkat_rtr
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set build_dir   $::env(BUILD_DIR)
set vt_list     [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "L R"}]
if {"SL" ni $vt_list} {
    lappend vt_list SL
}
set corner_list [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]

set_thread_count $::env(THREADS)
suppress_message STA 1212

# ---------------------------------------------------------------- technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# ---------------------------------------------------------------- liberty by corner
set corner_files(slow) {SS nldm_211120.lib.gz nldm_220122.lib.gz nldm_220123.lib}
set corner_files(fast) {FF nldm_211120.lib.gz nldm_220122.lib.gz nldm_220123.lib}

define_corners {*}$corner_list
foreach corner $corner_list {
    lassign $corner_files($corner) tag logic_date buffer_date flop_date
    foreach vt $vt_list {
        set flavour [dict get {R RVT L LVT SL SLVT} $vt]
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_${logic_date}
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_${buffer_date}
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_${flop_date}
    }

    # The macros ship a typical view only, used at every corner.
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

source $::env(FLOW_DIR)/queries.tcl

# ---------------------------------------------------------------- stage input
# Every stage reads the previous one's database (or the netlist), then sets
# the don't-use cells, wire RC and routing layers, which the resizer needs a
# linked design for.
proc read_stage {file} {
    global build_dir design platform vt_list dont_use_cells
    if {[file extension $file] eq ".v"} {
        read_verilog $file
        link_design $design
    } else {
        read_db $file
    }

    # The approved-list set comes from dont_use.py. DFFHQx4 and DFFLQx4 are
    # added because they have no scan twin.
    set dont_use_file [open $build_dir/dont_use.txt]
    set dont_use_cells [split [string trim [read $dont_use_file]] "\n"]
    close $dont_use_file
    foreach vt $vt_list {
        lappend dont_use_cells DFFHQx4_ASAP7_75t_$vt DFFLQx4_ASAP7_75t_$vt
    }
    set_dont_use [get_lib_cells $dont_use_cells]

    # SLVT logic is loaded so that later stages can time it, but only setup
    # repair may pick it: buffering with it would break the 25% cap.
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]

    source $platform/setRC.tcl

    # The platform estimates clock wires at 51 ohm/um. The tree is built on M5.
    set_wire_rc -clock -layer M5

    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal M2-M7 -clock M4-M7
    }

    # One free site on each side of every cell, in every legalisation. Run 9
    # lost it after the tree, and half of its routing markers were M2
    # end-of-line keep-outs between the pins of abutting cells.
    set_placement_padding -global -left 1 -right 1
}

# ---------------------------------------------------------------- parasitics file
# write_spef stamps the time of writing into the header. The stamp is
# replaced by a fixed one, so that two builds of one database give the same
# file.
proc write_spef_undated {file} {
    write_spef $file
    exec sed -i {1,10s/^\*DATE .*/*DATE "not recorded"/} $file
}
