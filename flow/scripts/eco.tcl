# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source $::env(FLOW_SCRIPTS)/settings.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/10_route.odb
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/wire_rc.tcl

set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports
set report $::env(BUILD_DIR)/reports/11_eco.txt
file delete $report

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

foreach command {
  {report_tns -digits 3}
  {report_wns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 5 -format end}
  {report_checks -path_delay min -group_path_count 5 -format end}
} {
  tee -append -file $report $command
}

# The timer gives slack in seconds.
set found [list \
  setup       [expr { [sta::worst_slack_cmd max] < 0 }] \
  hold        [expr { [sta::worst_slack_cmd min] < $::env(ECO_HOLD_MARGIN) * 1e-9 }] \
  slew        [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts "violations before the ECO: $found"
set open 0
foreach {kind count} $found {
  incr open $count
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pins and places of every net, so that the wires of nets that the repair
# touches can be removed before the router runs again.
proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

if { $open > 0 } {
  set before [net_pins]

  remove_fillers
  global_route -start_incremental

  # The repair works on the fitted routed estimates, which cover new and
  # rerouted nets alike. Repaired on the SPEF, route-2 met +0.066 ns in the
  # ECO and -0.645 ns once its result was extracted again.
  estimate_parasitics -global_routing

  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -skip_buffering -skip_buffer_removal -verbose

  # As in the clock tree stage, hold is repaired with scan_en free.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]

  # Setup repair can leave a driver over the fanout limit of 8 (route-3,
  # before its ECO: ten flop outputs with 9 to 16 loads), so a last design
  # repair follows the timing repairs.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  detailed_placement
  check_placement -verbose

  set after [net_pins]
  set touched 0
  dict for {name entries} $after {
    if { [dict exists $before $name] && [dict get $before $name] eq $entries } {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "nets rerouted by the ECO: $touched"

  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/reports/11_eco_drc.rpt -verbose 1

  set round 0
  while { [check_antennas] && $round < $::env(DRT_ANTENNA_ROUNDS) } {
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    check_placement -verbose
    detailed_route -output_drc $::env(BUILD_DIR)/reports/11_eco_drc.rpt -verbose 1
    incr round
  }

  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_antennas -report_file $::env(BUILD_DIR)/reports/11_antennas.txt
if { ![design_is_routed] } {
  error "the design has unrouted nets"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/11_final.odb
write_def $::env(BUILD_DIR)/11_final.def
write_verilog $::env(BUILD_DIR)/11_final.v
