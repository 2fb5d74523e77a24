# ============================================================================
# cts.tcl  Clock tree, timing repair and legalization
# ============================================================================

source $::env(FLOW_SCRIPTS)/settings.tcl
load_stage $::env(BUILD_DIR)/7_place.odb

source $::env(FLOW_SCRIPTS)/clock_tree.tcl
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# The platform's clock wire has 2.49 ohm/um, over five times the extracted
# 0.44 ohm/um, and a tree sized on it came out 0.11 ns wider at global
# route (tree-1.1 trial). The tree is built and sized on the layer values
# fitted to extraction (wire_rc.tcl), at 0.93 of the mean Metal2 to Metal4
# capacitance per micron.
set_wire_rc -clock -corner slow -resistance 0.44e-3 -capacitance [expr { 1.379e-4 * 1.12 }]
set_wire_rc -clock -corner fast -resistance 0.44e-3 -capacitance [expr { 1.379e-4 * 0.88 }]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

build_clock_tree clk_core
build_clock_tree clk_apb
global_connect

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# Shift neighbours on one leaf have no clock skew between them, so their
# hold needs no delay cell.
reorder_scan_chains
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

# Sizing keeps every clock pin at the typical corner's 150 ps, which is
# about 230 ps at the slow corner where the tree is timed.
size_for_skew clk_core $::env(CTS_SIZING_PASSES) $::env(CTS_SIZING_TOLERANCE) $::env(CTS_SLEW_LIMIT)
size_for_skew clk_apb $::env(CTS_SIZING_PASSES) $::env(CTS_SIZING_TOLERANCE) $::env(CTS_SLEW_LIMIT)
detailed_placement
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)

file mkdir $::env(BUILD_DIR)/reports
set report $::env(BUILD_DIR)/reports/8_cts.txt
file delete $report
foreach command {
  {report_clock_skew -digits 3}
  {report_tns -digits 3}
  {report_wns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
} {
  tee -append -file $report $command
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The clock gates have moved since placement, and with scan_en held at 0 the
# design repair would leave its net alone: on route-5 a buf_1 drove nine SCE
# pins over 480 um at 2.61 ns of slew.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose

# Setup repair can string dozens of rebuffer cells in series on one path and
# then stop there. Such chains are taken out and the path repaired again
# without buffering. Repaired with buffering, the same 182 cells came back,
# 50 of them in series from u_facet_timing.elapsed to interval_reg (-1.01 ns).
set chained [rebuffer_chains]
if { [llength $chained] > 0 } {
  puts "removing [llength $chained] chained rebuffer cells"
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -skip_buffering -verbose
}
puts "chained rebuffer cells left: [llength [rebuffer_chains]]"

# Hold is repaired with scan_en free, so the shift-mode clock-to-output arcs
# of the scan flops (conditioned on SCE) are covered as well.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_macros
check_power_grid -net VDD
check_power_grid -net VSS
check_unconstrained

estimate_parasitics -placement
foreach command {
  {report_design_area}
  {report_clock_skew -digits 3}
  {report_tns -digits 3}
  {report_wns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}}
  {report_checks -path_delay min -group_path_count 3 -scenes fast}
} {
  tee -append -file $report $command
}

write_db $::env(BUILD_DIR)/8_cts.odb
