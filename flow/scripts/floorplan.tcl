# ============================================================================
# floorplan.tcl  Outline, macro rows, blockages and pins
# ============================================================================

source $::env(FLOW_SCRIPTS)/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
set_dont_use $::env(DONT_USE_CELLS)
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# Ties are split before the buffers go, because one tie can feed buffers
# that drive several ports.
set tielo [lindex [get_lib_cells [lindex $::env(TIELO_CELL_AND_PORT) 0]] 0]
set tiehi [lindex [get_lib_cells [lindex $::env(TIEHI_CELL_AND_PORT) 0]] 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) \
  [get_name [get_property $tielo library]]/[get_name $tielo]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation $::env(TIE_SEPARATION) \
  [get_name [get_property $tiehi library]]/[get_name $tiehi]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

# The buffers that ABC inserts go here, and repair_design adds back what the
# placed nets need.
remove_buffers

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set bank_master  [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set table_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
array set bank {}
set table_inst ""
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
  set name [$inst getName]
  if { $master == $bank_master } {
    if { ![regexp {^u_line_buffer\.u_slot([0-2])\.u_bank_(even|odd)\.u_macro$} $name -> slot parity] } {
      error "line bank $name is not at a known instance path"
    }
    set bank($slot,$parity) $inst
  } elseif { $master == $table_master } {
    if { $name ne "u_correction.u_table.u_macro" } {
      error "facet table $name is not at its instance path"
    }
    set table_inst $inst
  } elseif { [$master isBlock] } {
    error "unexpected block [$master getName] at $name"
  }
}
if { [array size bank] != 6 || $table_inst eq "" } {
  error "found [array size bank] line banks and [llength $table_inst] facet tables, expected 6 and 1"
}

# ----------------------------------------------------------------------------
# Outline from area
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set aspect $::env(CORE_ASPECT_RATIO)

set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set core_width [expr { round(sqrt($core_area * $aspect) / $site_width) * $site_width }]
set core_height [expr { round($core_width / $aspect / $row_height) * $row_height }]

# The outline is frozen with the RTL. The derivation is still printed, and a
# netlist that no longer fits the frozen core at the starting utilization
# stops here instead of growing the block.
if { [info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne "" } {
  set derived_width $core_width
  set derived_height $core_height
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
  puts [format "  %-28s %12.2f x %.2f um" "derived core" $derived_width $derived_height]
  puts [format "  %-28s %12.2f x %.2f um" "frozen core" $core_width $core_height]
  set frozen_utilization [expr { 100 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
  if { $frozen_utilization > $::env(CORE_UTILIZATION) + 1.0 } {
    error [format "frozen core would start at %.2f%% utilization" $frozen_utilization]
  }
}
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

puts "Outline derivation"
puts [format "  %-28s %12.0f um2" "standard cells" $cell_area]
puts [format "  %-28s %12.0f um2" "macros" $macro_area]
puts [format "  %-28s %12.0f %%" "starting utilization" [expr { $utilization * 100 }]]
puts [format "  %-28s %12.0f um2" "core area needed" $core_area]
puts [format "  %-28s %12.2f x %.2f um" "core (1.5:1, on site grid)" $core_width $core_height]
puts [format "  %-28s %12.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-28s %12.2f %%" "utilization at this core" \
  [expr { 100 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]] \
  -site $::env(PLACE_SITE)

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set macro_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set table_height [$table_master getHeight]
set gap [expr { round($::env(MACRO_COLUMN_GAP) * $dbu) }]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set row_gap [expr { round($::env(MACRO_ROW_GAP) * $dbu) }]

# Column E and the outer rows sit flush with the core edge, so no sliver of
# rows is left between a macro and the boundary.
set column_e [expr { $core_ux - $macro_width }]
set column_w [expr { $column_e - $gap - $macro_width }]
set west_edge [expr { $column_w - $halo }]
set free_height [expr { $core_uy - $core_ly - 3 * $bank_height - $table_height - $row_gap }]
set band_s [expr { round($free_height * $::env(BAND_S_SHARE) / 5) * 5 }]
set band_n [expr { $free_height - $band_s }]

set west_width [expr { double($west_edge - $core_lx) / $dbu }]
puts [format "  %-28s %12.2f um" "west region width" $west_width]
puts [format "  %-28s %12.2f um" "band S height" [expr { double($band_s) / $dbu }]]
puts [format "  %-28s %12.2f um" "band N height" [expr { double($band_n) / $dbu }]]
if { $west_width < $::env(WEST_REGION_MIN) } {
  error "west region is $west_width um wide, below $::env(WEST_REGION_MIN) um"
}
if { $band_s < $::env(BAND_MIN) * $dbu || $band_n < $::env(BAND_MIN) * $dbu } {
  error "a logic band is below $::env(BAND_MIN) um"
}

set south_y [expr { $core_ly }]
set slot1_y [expr { $south_y + $bank_height + $band_s }]
set slot2_y [expr { $slot1_y + $bank_height + $row_gap }]
set table_y [expr { $core_uy - $table_height }]

# Pins are on the lower edge in R0, so MX turns them up. Their Metal2 pins
# sit at every offset from the 0.48 um track grid, so no shift aligns them,
# and origins are held to the manufacturing grid only (-exact).
set placements [list \
  $bank(0,even) $column_w $south_y MX \
  $bank(0,odd)  $column_e $south_y MX \
  $bank(1,even) $column_w $slot1_y R0 \
  $bank(1,odd)  $column_e $slot1_y R0 \
  $bank(2,even) $column_w $slot2_y MX \
  $bank(2,odd)  $column_e $slot2_y MX \
  $table_inst   $column_w $table_y R0]

set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach {inst x y orient} $placements {
  set x [expr { ($x / $grid) * $grid }]
  set y [expr { ($y / $grid) * $grid }]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y } {
    error "[$inst getName] landed at [$box xMin] [$box yMin], not $x $y"
  }
}

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Soft blockages
# ----------------------------------------------------------------------------

# The column gap is a routing channel, kept free of cells where it runs
# between macros.
set gap_lx [expr { $column_w + $macro_width }]
foreach {y_low y_high} [list $south_y [expr { $south_y + $bank_height }] \
                             $slot1_y [expr { $slot2_y + $bank_height }]] {
  set blockage [odb::dbBlockage_create $block $gap_lx $y_low $column_e $y_high]
  $blockage setSoft
}

# A strip beyond the halo at each pin edge stays empty in global placement
# and takes the hold delay cells of the SRAM inputs later.
set strip [expr { round($::env(HOLD_STRIP) * $dbu) }]
foreach {inst x y orient} $placements {
  set box [$inst getBBox]
  if { $orient eq "MX" } {
    set y_low [expr { [$box yMax] + $halo }]
  } else {
    set y_low [expr { [$box yMin] - $halo - $strip }]
  }
  set blockage [odb::dbBlockage_create $block [$box xMin] $y_low [$box xMax] [expr { $y_low + $strip }]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if { [llength $names] == 0 } {
    error "no port matches $patterns"
  }
  return $names
}

set west_lx [expr { double($core_lx) / $dbu }]
set west_ux [expr { double($west_edge) / $dbu }]
set feat_ly [expr { double($south_y + $bank_height + $halo + $strip) / $dbu }]
set feat_uy [expr { double($slot1_y - $halo - $strip) / $dbu }]

set_io_pin_constraint -region left:* -pin_names [ports_matching {adc_*}]
set_io_pin_constraint -region right:$feat_ly-$feat_uy -pin_names [ports_matching {feat_*}]
set_io_pin_constraint -region top:$west_lx-$west_ux -pin_names [ports_matching {apb_*}]
set_io_pin_constraint -region bottom:$west_lx-$west_ux \
  -pin_names [ports_matching {clk_apb rst_* scan_* test_mode}]

# The clk_core port sits under the column gap, so its trunk runs straight up
# the channel to the root of the tree in the middle of the registers.
set gap_x [expr { double($gap_lx + $column_e) / 2 / $dbu }]
set_io_pin_constraint -region bottom:[expr { $gap_x - 4 }]-[expr { $gap_x + 4 }] \
  -pin_names [ports_matching {clk_core}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
