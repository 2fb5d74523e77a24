# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

set failures {}
set passes 0

proc expect { condition item detail } {
  global failures passes
  if { [uplevel 1 [list expr $condition]] } {
    incr passes
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    lappend failures $item
    puts [format "FAIL  %-28s %s" $item $detail]
  }
}

foreach name {CHECK_DB FLOORPLAN_DB CORE_UTILIZATION MACRO_HALO MACRO_COLUMN_GAP SCAN_CORE_CHAINS
              SCAN_APB_CHAIN SCAN_SYNC_FIRST MIN_ROUTING_LAYER MAX_ROUTING_LAYER REGION_DENSITY_MAX} {
  if { ![info exists ::env($name)] } {
    error "setting $name is missing"
  }
}
foreach file [list $::env(CHECK_DB) $::env(FLOORPLAN_DB)] {
  if { ![file readable $file] } {
    error "database $file is missing"
  }
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as the outline was sized.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
}
set core [$floorplan_block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100 * $used / $core_area }]
expect { abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0 } "floorplan utilization" \
  [format "%.2f %% (target %s %%)" $utilization $::env(CORE_UTILIZATION)]
expect { abs(double([$core dx]) / [$core dy] - 1.5) < 0.01 } "core aspect" \
  [format "%.4f" [expr { double([$core dx]) / [$core dy] }]]
set die [$floorplan_block getDieArea]
expect { abs(double([$die dx]) / [$die dy] - 1.5) < 0.01 } "die aspect" \
  [format "%.4f" [expr { double([$die dx]) / [$die dy] }]]
odb::dbDatabase_destroy $floorplan_db

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]

set placed_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_used [expr { $placed_used + double([$master getWidth]) * [$master getHeight] }]
}
puts [format "INFO  %-28s %.2f %%" "placed utilization" [expr { 100 * $placed_used / $core_area }]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

array set macro {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro([$inst getName]) $inst
  }
}
expect { [array size macro] == 7 } "macro count" "[array size macro]"

set expected {
  u_line_buffer.u_slot0.u_bank_even.u_macro MX
  u_line_buffer.u_slot0.u_bank_odd.u_macro  MX
  u_line_buffer.u_slot1.u_bank_even.u_macro R0
  u_line_buffer.u_slot1.u_bank_odd.u_macro  R0
  u_line_buffer.u_slot2.u_bank_even.u_macro MX
  u_line_buffer.u_slot2.u_bank_odd.u_macro  MX
  u_correction.u_table.u_macro              R0
}
foreach {name orient} $expected {
  if { ![info exists macro($name)] } {
    expect 0 "macro $name" "missing"
    continue
  }
  expect { [$macro($name) getOrient] eq $orient } "orientation" "$name [$macro($name) getOrient] (expected $orient)"
}
foreach name [array names macro] {
  expect { [$macro($name) getOrient] in {R0 MX} } "R0 or MX only" "$name"
}

proc box_of { name } {
  set box [$::macro($name) getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if { [array size macro] == 7 } {
  lassign [box_of u_line_buffer.u_slot0.u_bank_even.u_macro] west_x south_y - south_top
  lassign [box_of u_line_buffer.u_slot0.u_bank_odd.u_macro] east_x - east_right -
  lassign [box_of u_line_buffer.u_slot1.u_bank_even.u_macro] - slot1_y - slot1_top
  lassign [box_of u_line_buffer.u_slot2.u_bank_even.u_macro] - slot2_y - slot2_top
  lassign [box_of u_correction.u_table.u_macro] table_x table_y - table_top
  expect { $east_right == [$core xMax] } "column E flush east" ""
  expect { $south_y == [$core yMin] } "south row flush" ""
  expect { $table_top == [$core yMax] } "facet table flush north" ""
  set row_gap [expr { double($slot2_y - $slot1_top) / $dbu }]
  expect { abs($row_gap - $::env(MACRO_ROW_GAP)) < 0.01 } "middle pair row gap" [format "%.2f um" $row_gap]
  expect { $table_x == $west_x } "facet table in column W" ""
  set bank_width [[$macro(u_line_buffer.u_slot0.u_bank_even.u_macro) getMaster] getWidth]
  set gap [expr { double($east_x - $west_x - $bank_width) / $dbu }]
  expect { abs($gap - $::env(MACRO_COLUMN_GAP)) < 0.01 } "column gap" [format "%.2f um" $gap]
  set west_edge [expr { $west_x - $halo }]
  set gap_left [expr { $west_x + $bank_width }]
  set gap_right $east_x
  set band_s_low [expr { $south_top + $halo }]
  set band_s_high [expr { $slot1_y - $halo }]
} else {
  error "macro set incomplete, floorplan checks stop here"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set intruders 0
set example ""
set keepouts {}
foreach name [array names macro] {
  lassign [box_of $name] x0 y0 x1 y1
  lappend keepouts [list [expr { $x0 - $halo }] [expr { $y0 - $halo }] [expr { $x1 + $halo }] [expr { $y1 + $halo }]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      incr intruders
      set example [$inst getName]
      break
    }
  }
}
expect { $intruders == 0 } "macro keep-outs" "$intruders cells inside a halo $example"

set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      incr rows_inside
    }
  }
}
expect { $rows_inside == 0 } "no rows in keep-outs" "$rows_inside"

set soft 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    incr soft
  }
}
expect { $soft >= 9 } "soft blockages" "$soft (gap and hold strips)"

# ----------------------------------------------------------------------------
# Region density
# ----------------------------------------------------------------------------

# Cell area over row area in each region, with cells counted by their centre.
proc overlap { a0 a1 b0 b1 } {
  return [expr { max(0, min($a1, $b1) - max($a0, $b0)) }]
}

set regions [list \
  west   [list [$core xMin] [$core yMin] $west_edge [$core yMax]] \
  band_s [list $west_edge $band_s_low [$core xMax] $band_s_high] \
  band_n [list $west_edge [expr { $slot2_top + $halo }] [$core xMax] [$core yMax]]]
foreach {region box} $regions {
  lassign $box x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_area [expr { $row_area + double([overlap [$row_box xMin] [$row_box xMax] $x0 $x1])
                                      * [overlap [$row_box yMin] [$row_box yMax] $y0 $y1] }]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set cell_box [$inst getBBox]
    set x [expr { ([$cell_box xMin] + [$cell_box xMax]) / 2 }]
    set y [expr { ([$cell_box yMin] + [$cell_box yMax]) / 2 }]
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  set density [expr { $row_area > 0 ? 100 * $cell_area / $row_area : 100 }]
  expect { $density <= $::env(REGION_DENSITY_MAX) } "density $region" \
    [format "%.1f %% of %.0f um2 rows (limit %s %%)" $density [expr { $row_area / $dbu / $dbu }] $::env(REGION_DENSITY_MAX)]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$box xMin] <= [$die xMin] } { return [list west $x $y] }
  if { [$box xMax] >= [$die xMax] } { return [list east $x $y] }
  if { [$box yMin] <= [$die yMin] } { return [list south $x $y] }
  if { [$box yMax] >= [$die yMax] } { return [list north $x $y] }
  return [list inside $x $y]
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  if { [llength [$bterm getBPins]] == 0 } {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_side $bterm] side x y
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if { $layer ni {Metal2 Metal3} } {
    lappend misplaced "$name on $layer"
  }
  if { [string match adc_* $name] } {
    set ok [expr { $side eq "west" }]
  } elseif { [string match feat_* $name] } {
    set ok [expr { $side eq "east" && $y > $band_s_low && $y < $band_s_high }]
  } elseif { [string match apb_* $name] } {
    set ok [expr { $side eq "north" && $x < $west_edge }]
  } elseif { $name eq "clk_core" } {
    # Under the column gap, below the root of the tree
    set ok [expr { $side eq "south" && $x > $gap_left && $x < $gap_right }]
  } elseif { [regexp {^(clk_apb|rst_core_n|rst_apb_n|scan_en|test_mode|scan_in\[\d\]|scan_out\[\d\])$} $name] } {
    set ok [expr { $side eq "south" && $x < $west_edge }]
  } else {
    set ok 0
  }
  if { !$ok } {
    lappend misplaced "$name ($side)"
  }
}
expect { [llength $misplaced] == 0 && $signal_pins == 227 } "pin sides" \
  "$signal_pins pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan
  } elseif { [string match sg13g2_df* $master] } {
    incr plain
  }
}
expect { $plain == 0 && $scan > 0 } "scan flops replaced" "$scan scan, $plain plain"

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc clock_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|clkbuf)_} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Walks each chain from its scan output back to its scan input.
set chains_found 0
set core_lengths {}
set chained 0
set total_chains [expr { $::env(SCAN_CORE_CHAINS) + 1 }]
for { set index 0 } { $index < $total_chains } { incr index } {
  set out [$block findBTerm "scan_out\[$index\]"]
  set in [$block findBTerm "scan_in\[$index\]"]
  if { $out eq "NULL" || $in eq "NULL" } {
    expect 0 "chain $index" "scan ports missing"
    continue
  }
  set in_net [$in getNet]
  set net [$out getNet]
  set length 0
  set clocks {}
  set last ""
  set problem ""
  while { $net ne $in_net } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      set problem "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] } {
      if { $last eq "" } {
        set last [$inst getName]
      }
      incr length
      set clock [clock_port [[$inst findITerm CLK] getNet]]
      if { $clock ni $clocks } {
        lappend clocks $clock
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      set problem "chain passes $master [$inst getName]"
      break
    }
    if { $net eq "NULL" } {
      set problem "open scan input"
      break
    }
  }
  set expected_clock [expr { $index == $::env(SCAN_APB_CHAIN) ? "clk_apb" : "clk_core" }]
  set ends_on_sync [regexp $::env(SCAN_SYNC_FIRST) [string map {\\ {}} $last]]
  set ok [expr { $problem eq "" && $length > 0 && $clocks eq [list $expected_clock] && !$ends_on_sync }]
  expect { $ok } "chain $index" "$length flops on $clocks $problem"
  if { $ok } {
    incr chains_found
    incr chained $length
    if { $index != $::env(SCAN_APB_CHAIN) } {
      lappend core_lengths $length
    }
  }
}
expect { $chains_found == $total_chains } "scan chains present" "$chains_found of $total_chains"
expect { $chained == $scan } "every scan flop chained" "$chained of $scan"
if { [llength $core_lengths] > 0 } {
  set spread [expr { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] }]
  expect { $spread <= 1 } "core chains balanced" "lengths $core_lengths"
}

# ----------------------------------------------------------------------------
# Layers and grid
# ----------------------------------------------------------------------------

expect { $::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5" } \
  "routing layers" "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

set high_signal 0
set top [$tech findLayer Metal5]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach {layer_name} [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
      if { $layer_name in {TopMetal1 TopMetal2} } {
        incr high_signal
      }
    }
  }
}
expect { $high_signal == 0 } "no signal above Metal5" "$high_signal nets"

set top_metal2 0
set supply_pin_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    expect 0 "supply $name" "missing"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if { [$layer getName] eq "TopMetal2" } {
        incr top_metal2
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
expect { $top_metal2 == 0 } "no TopMetal2 in the grid" "$top_metal2 shapes"
set supply_pin_layers [lsort -unique $supply_pin_layers]
expect { $supply_pin_layers eq "TopMetal1" } "supply pins on TopMetal1" "$supply_pin_layers"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if { [llength $failures] > 0 } {
  puts "check_floorplan: [llength $failures] failed, $passes passed"
  exit 1
}
puts "check_floorplan: all $passes passed"
