# ============================================================================
# scan_replace.tcl  Swap every flop for its scan equivalent
# ============================================================================

source $::env(FLOW_SCRIPTS)/settings.tcl
load_stage $::env(BUILD_DIR)/2_floorplan.odb

# On IHP scan_replace crashes once the power grid exists, so it runs here.
scan_replace

set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan
  } elseif { [string match sg13g2_df* $master] } {
    lappend plain [$inst getName]
  }
}
puts "scan flops: $scan"
if { [llength $plain] > 0 } {
  error "[llength $plain] flops were not replaced, for example [lindex $plain 0]"
}

report_design_area
write_db $::env(BUILD_DIR)/3_scan_replace.odb
