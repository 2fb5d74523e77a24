# ============================================================================
# global_place.tcl  Global placement of the scan-replaced netlist
# ============================================================================

source $::env(FLOW_SCRIPTS)/settings.tcl
load_stage $::env(BUILD_DIR)/4_pdn.odb

check_macros

# Timing-driven mode stays off (GPL_TIMING_DRIVEN), because the scan data and
# enable pins are still open here and the chains follow this placement.
set modes {}
if { $::env(GPL_TIMING_DRIVEN) } {
  lappend modes -timing_driven
}
if { $::env(GPL_ROUTABILITY_DRIVEN) } {
  lappend modes -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$modes

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
write_db $::env(BUILD_DIR)/5_global_place.odb
