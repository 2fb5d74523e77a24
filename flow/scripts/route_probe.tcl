# ============================================================================
# route_probe.tcl  Trial global route of the placed design
# ============================================================================

source $::env(FLOW_SCRIPTS)/settings.tcl
load_stage $::env(BUILD_DIR)/7_place.odb
source $::env(FLOW_SCRIPTS)/fastroute.tcl

file mkdir $::env(BUILD_DIR)/reports
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/route_probe_congestion.rpt

estimate_parasitics -global_routing
set report $::env(BUILD_DIR)/reports/route_probe.txt
file delete $report
foreach command {
  {report_tns -digits 3}
  {report_wns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
} {
  tee -append -file $report $command
}
