# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement and design repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
read_stage $build_dir/2_4_spares.odb
read_sdc constraints/${design}_func.sdc

# ---------------------------------------------------------------- port buffers
source $::env(FLOW_DIR)/port_buffers.tcl

# ---------------------------------------------------------------- placement
# Scan enable and scan data are left out of the net weights: the chains are
# stitched by location after this step. Cells are padded as in legalisation,
# so that the placer spreads them as they will stand.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# ---------------------------------------------------------------- repair
# scan_en reaches every scan flop and clock gate. Its case analysis is lifted
# for this repair only, because the resizer leaves a constant net unbuffered,
# and the net must switch in shift mode.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_utilization 80
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# The chains reach scan_in and scan_out only now, so their ports are buffered
# here.
source $::env(FLOW_DIR)/port_buffers.tcl

global_connect
report_design_area

write_db $build_dir/3_1_global.odb
