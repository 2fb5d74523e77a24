# ============================================================================
# scan_stitch.tcl  Scan chains by clock domain and location
# ============================================================================

source $::env(FLOW_SCRIPTS)/settings.tcl
load_stage $::env(BUILD_DIR)/5_global_place.odb

set block [ord::get_db_block]
set core_chains $::env(SCAN_CORE_CHAINS)
set apb_chain $::env(SCAN_APB_CHAIN)

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Walks from a clock pin back through clock gates and buffers to the port.
proc clock_port { net } {
  global clock_of_net
  set start [$net getName]
  if { [info exists clock_of_net($start)] } {
    return $clock_of_net($start)
  }
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_slgcp* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_buf_} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master [$driver getName]"
    }
  }
  set port [[lindex [$net getBTerms] 0] getName]
  set clock_of_net($start) $port
  return $port
}

set strip [expr { round($::env(SCAN_STRIP_HEIGHT) * [$block getDbUnitsPerMicron]) }]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr { $y / $strip }]
  set key [expr { $row % 2 ? -$x : $x }]
  set entry [list $row $key $inst]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk_core { lappend core_flops $entry }
    clk_apb  { lappend apb_flops $entry }
    default  { error "[$inst getName] is clocked from an unexpected port" }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops are taken in a serpentine over horizontal strips, so each hop is short,
# and the core order is cut into equal chains.
proc serpentine { entries } {
  set order [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
  return [lmap entry $order { lindex $entry 2 }]
}

# A chain never ends on a synchronizer's first stage, because its scan output
# would then carry a metastable value out of the block.
proc fix_chain_end { chain } {
  set last [expr { [llength $chain] - 1 }]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    set name [string map {\\ {}} [[lindex $chain $index] getName]]
    if { ![regexp $::env(SCAN_SYNC_FIRST) $name] } {
      break
    }
  }
  if { $index < 0 } {
    error "chain holds only synchronizer first stages"
  }
  if { $index != $last } {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

set core_order [serpentine $core_flops]
set core_count [llength $core_order]
array set chain {}
for { set index 0 } { $index < $core_chains } { incr index } {
  set first [expr { $index * $core_count / $core_chains }]
  set last [expr { ($index + 1) * $core_count / $core_chains - 1 }]
  set chain($index) [fix_chain_end [lrange $core_order $first $last]]
}
set chain($apb_chain) [fix_chain_end [serpentine $apb_flops]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

foreach index [lsort -integer [array names chain]] {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain($index) {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if { [$q getNet] eq "NULL" } {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # The port was tied low in the RTL. The tie goes, and a buffer keeps the
  # port load off the functional net of the last flop.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [[lindex $chain($index) end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The scan enable now reaches every flop. A buffer at its port takes that
# load, and repair_design builds the tree behind it in the next stage.
set enable_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set enable_box [lindex [$enable_pin getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set enable_x [expr { double([$enable_box xMin]) / $dbu }]
set enable_y [expr { double([[$block getCoreArea] yMin]) / $dbu }]
insert_buffer -net scan_en -buffer_cell sg13g2_buf_8 -buffer_name scan_en_buffer \
  -location [list $enable_x $enable_y]

global_connect

# ----------------------------------------------------------------------------
# Report and checks
# ----------------------------------------------------------------------------

file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-s" chain clock flops "last flop"]
foreach index [lsort -integer [array names chain]] {
  set clock [expr { $index == $apb_chain ? "clk_apb" : "clk_core" }]
  puts $report [format "%-6d %-9s %7d  %s" $index $clock [llength $chain($index)] \
    [[lindex $chain($index) end] getName]]
}
close $report
puts [exec cat $::env(BUILD_DIR)/reports/scan_chains.txt]

check_unconstrained

write_db $::env(BUILD_DIR)/6_scan_stitch.odb
