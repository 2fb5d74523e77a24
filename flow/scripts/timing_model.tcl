# ============================================================================
# timing_model.tcl  Liberty view of the final block at one corner
# ============================================================================

source $::env(FLOW_SCRIPTS)/settings.tcl

set corner $::env(VIEW_CORNER)
switch -- $corner {
  slow { set libraries $::env(STAGE_SLOW_LIBS) }
  fast { set libraries $::env(STAGE_FAST_LIBS) }
  default { error "VIEW_CORNER must be slow or fast, not $corner" }
}

# Only this corner is loaded. With both, the fast view takes the slow
# corner's clock-to-output times.
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
set spef $::env(VIEWS_DIR)/scanrx_$corner.spef
read_spef $spef

# The model is written from the functional constraints without their
# set_driving_cell, which would be counted into every arc of the view.
set model_sdc $::env(VIEWS_DIR)/model_$corner.sdc
set source [open $::env(SDC_FILE)]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_constraints $model_sdc
read_spef $spef
file delete $model_sdc

set report $::env(BUILD_DIR)/reports/13_views_$corner.txt
file delete $report
foreach command {
  {report_tns -digits 3}
  {report_wns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_clock_skew -digits 3}
} {
  tee -append -file $report $command
}

# The source latency is left out, because the chip's tree will supply it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name scanrx_$corner -cell_name scanrx \
  $::env(VIEWS_DIR)/scanrx_$corner.lib
