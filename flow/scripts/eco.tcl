# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source $::env(FLOW_SCRIPTS)/settings.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl

set block [ord::get_db_block]

# Detailed routing in an ECO round left upper clock nets of the clock_upper
# rule open while it reported no violation (release 1.2 build, round 1: 14
# nets connected in 10_route, open in the round's extraction). The rule
# comes off before the round, so the router treats their wide wires like
# those of any other net.
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# Spare gates and ties are dont_touch, which global_connect skips
# (ODB-0383), so their supply pins are joined with dont_touch lifted.
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

file mkdir $::env(BUILD_DIR)/reports
set eco_round [file tail $::env(ECO_OUTPUT)]
set report $::env(BUILD_DIR)/reports/11_eco_$eco_round.txt
file delete $report

read_spef -corner slow $::env(ECO_OUTPUT)_slow.spef
read_spef -corner fast $::env(ECO_OUTPUT)_fast.spef
set round_start [clock seconds]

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

# Register skew of clk_core, latest minus earliest late arrival at the flop
# clock pins, SRAMs left out, in ns with the late derate.
proc register_skew { clock } {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
}
set skew [register_skew clk_core]
puts [format "clk_core register skew on the extraction: %.3f ns" $skew]

# The tree is sized for skew in the first round only. Sized again in round
# 2 of the release 1.2 build, it gained 3 ps (0.339 to 0.336 ns), and the
# detailed route then left an untouched upper clock net open (DRT-0206 on
# clknet_h2_1437).
set size_tree [expr { $eco_round eq "round1" && $skew > $::env(ECO_SKEW_LIMIT) }]

# The timer gives slack in seconds.
set found [list \
  skew        $size_tree \
  setup       [expr { [sta::worst_slack_cmd max] < 0 }] \
  hold        [expr { [sta::worst_slack_cmd min] < $::env(ECO_HOLD_MARGIN) * 1e-9 }] \
  slew        [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts "violations before the ECO: $found"
set open 0
foreach {kind count} $found {
  incr open $count
}

# One line per round in the rounds table
proc timing_figures { } {
  return [format "%8.3f %9.3f %8.3f" [expr { [sta::worst_slack_cmd max] * 1e9 }] \
    [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    [expr { [sta::worst_slack_cmd min] * 1e9 }]]
}
set rounds_table $::env(BUILD_DIR)/reports/11_eco_rounds.txt
if { ![file exists $rounds_table] } {
  set table [open $rounds_table w]
  puts $table [format "%-8s %8s %9s %8s %6s %8s %9s %8s %6s %6s %7s" round in_wns in_tns in_hold \
    in_skew est_wns est_tns est_hold cells nets seconds]
  close $table
}
set input_figures "[timing_figures] [format %6.3f $skew]"
if { [info exists ::env(ECO_REPORT_ONLY)] } {
  set table [open $rounds_table a]
  puts $table [format "%-8s %s" $eco_round $input_figures]
  close $table
  exit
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

# Hold delay cells go straight in front of each failing endpoint, so no other
# load of the net is slowed. On route-5, repair_timing put a dlygate4sd3_1 at
# the driver of u_line_buffer.line_s11[6], where it drove a 0.21 pF wire for
# 1.50 ns and took the worst setup path to -0.541 ns. A cell goes in only
# where the endpoint's setup slack covers the added delay with margin.
proc hold_endpoints { margin } {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max [expr { $margin - 1e-4 }]] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    lappend ends [get_full_name $pin] [get_property $path slack]
  }
  return $ends
}

proc setup_slack { pin_name } {
  set worst 1e3
  foreach path [find_timing_paths -path_delay max -to [get_pins $pin_name]] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc repair_hold { margin setup_reserve } {
  set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set inserted 0
  set skipped {}
  for { set round 0 } { $round < 6 } { incr round } {
    set ends [hold_endpoints $margin]
    if { [llength $ends] == 0 } {
      break
    }
    set changed 0
    foreach {pin_name slack} $ends {
      set pin [get_pins $pin_name]
      set need [expr { $margin - $slack }]
      set reserve [expr { [setup_slack $pin_name] - $setup_reserve }]
      set cell [lindex $cells [expr { $need > 0.25 ? 2 : ($need > 0.12 ? 1 : 0) }]]
      if { $reserve < 2 * $need } {
        lappend skipped $pin_name
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set serial [incr ::hold_serial]
      insert_buffer -buffer_cell $cell -load_pins $pin -location \
        [lmap value [$inst getLocation] { expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] } }] \
        -buffer_name hold_eco_$serial -net_name hold_eco_net_$serial
      incr inserted
      incr changed
    }
    puts [format "hold round %d: %d endpoints under %.3f ns, %d cells added" \
      $round [expr { [llength $ends] / 2 }] $margin $changed]
    if { $changed == 0 } {
      break
    }
  }
  puts "hold cells added: $inserted; endpoints left for lack of setup slack: [lsort -unique $skipped]"
}

# A gate that the library offers in one size only (xor2_1, xnor2_1 and the
# like) can't be sized up, and timing repair here only sizes. On attempt 4
# of the designed tree, the six failing endpoints (u_facet_timing.acc to
# u_resampler.coef_s2, -0.115 ns at sign-off) shared an xor2_1 that drove
# 300 um of wire to a design-repair buffer placed at the far end: 69 fF, a
# slew of 0.91 ns and 0.80 ns of delay, within the 40% slew margin of
# repair_design. On each path within the setup margin, a driver whose slew
# at the slow corner is over ECO_DRIVER_SLEW gets a buffer beside it, which
# takes the whole net. The new wire is timed on the next round's extraction.
proc buffer_slow_drivers { margin slew_limit cell } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin direction] ne "output" || [get_property $pin is_port] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $slew_limit } {
        dict set drivers [get_full_name $pin] $slew
      }
    }
  }
  set added 0
  dict for {name slew} $drivers {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set serial [incr ::drive_serial]
    puts [format "driver %s (%s) at %.3f ns of slew on %s: %s added" $name \
      [[$inst getMaster] getName] $slew [get_full_name $net] $cell]
    insert_buffer -buffer_cell $cell -net $net -location \
      [lmap value [$inst getLocation] { expr { double($value) / $units }}] \
      -buffer_name drive_${::eco_round}_$serial -net_name drive_net_${::eco_round}_$serial
    incr added
  }
  puts "drivers buffered: $added"
}

if { $open > 0 } {
  set before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental

  # The tree is sized on placement parasitics at its stage. Routed round
  # the macros, its upper nets differ in length, and the extraction of the
  # routed database is the first that shows the balance that sign-off
  # reads. Where the register skew is over the limit, the levels are sized
  # again on it, from the leaves up, without adding any buffer. Each
  # resized buffer keeps its nets, so their parasitics stay valid until the
  # router runs again.
  # Sizing that leaves the skew no better is undone.
  if { $size_tree } {
    set tree_masters [dict create]
    foreach inst [$block getInsts] {
      if { [string match clkbuf_* [$inst getName]] } {
        dict set tree_masters [$inst getName] [[$inst getMaster] getName]
      }
    }
    size_for_skew clk_core $::env(CTS_SIZING_PASSES) $::env(CTS_SIZING_TOLERANCE) \
      $::env(CTS_SLEW_LIMIT) ""
    set sized [register_skew clk_core]
    puts [format "clk_core register skew after sizing: %.3f ns" $sized]
    if { $sized >= $skew } {
      dict for {name master} $tree_masters {
        if { [[[$block findInst $name] getMaster] getName] ne $master } {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
      }
      puts [format "clk_core sizing undone, skew %.3f ns" [register_skew clk_core]]
    }
  }

  # Nets that a repair adds or changes are estimated from their placement,
  # every other net keeps its extraction. Without the estimate, a round
  # timed its own new nets as ideal wires (release 1.1, round 1 left a
  # buf_1 on 351 fF, and round 2 started at -1.528 ns against round 1's
  # -0.795 ns). The source is set without estimating, and only after the
  # tree sizing, since estimate_parasitics ahead of read_spef, or sizing
  # after the source is set, stops the next repair (EST-0104, inconsistent
  # parasitics state).
  est::set_parasitics_src placement

  # Earlier repairs can leave a driver over the fanout limit of 8 (route-3,
  # before its ECO: ten flop outputs with 9 to 16 loads), and a moved clock
  # gate can leave the scan_en net over the slew limit. The design repair
  # comes first, while every net still matches its global route: after the
  # hold cells it stopped on a net whose route no longer reached its pins
  # (RSZ-0074, route-6). As at global route, each repaired net is routed
  # again at once, so the repair aims 40% below the slew limit.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 40 -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  set ::drive_serial 0
  buffer_slow_drivers $::env(SETUP_SLACK_MARGIN) $::env(ECO_DRIVER_SLEW) $::env(ECO_DRIVER_BUFFER)

  # Every repair works on the extraction of the routed database. Sizing keeps
  # each net's pins, so its parasitics stay valid, and new nets are only the
  # short ones beside a hold cell or design-repair buffer. Route-2 repaired
  # on the extraction with rebuffering, whose new long nets read as ideal
  # wires, and lost 0.7 ns once extracted again.
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -verbose

  # Any useful skew belongs to the tree stage: the clock network is left
  # as built.

  # Hold is repaired with scan_en free, so the shift paths into the scan
  # inputs are covered.
  set ::hold_serial 0
  unset_case_analysis [get_ports scan_en]
  repair_hold $::env(ECO_HOLD_MARGIN) 0.1
  set_case_analysis 0 [get_ports scan_en]

  # Only new and resized cells move in legalization.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set estimate_figures [timing_figures]
  set added_cells 0
  foreach inst [$block getInsts] {
    if { ![dict exists $masters [$inst getName]] } {
      incr added_cells
    }
  }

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

  # Decaps go back before the route, never onto routed wires
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/reports/11_eco_${eco_round}_drc.rpt -verbose 1

  set round 0
  while { [check_antennas] && $round < $::env(DRT_ANTENNA_ROUNDS) } {
    remove_fillers
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    detailed_route -output_drc $::env(BUILD_DIR)/reports/11_eco_${eco_round}_drc.rpt -verbose 1
    incr round
  }

  filler_placement $::env(PLAIN_FILL_CELLS)
  check_placement -verbose
  global_connect
} else {
  set estimate_figures [timing_figures]
  set added_cells 0
  set touched 0
  close [open $::env(ECO_OUTPUT).clean w]
}

set table [open $rounds_table a]
puts $table [format "%-8s %s %s %6d %8d %7d" $eco_round $input_figures $estimate_figures \
  $added_cells $touched [expr { [clock seconds] - $round_start }]]
close $table

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_antennas -report_file $::env(BUILD_DIR)/reports/11_antennas_$eco_round.txt
if { ![design_is_routed] } {
  error "the design has unrouted nets"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(ECO_OUTPUT).odb
write_def $::env(ECO_OUTPUT).def
write_verilog $::env(ECO_OUTPUT).v
