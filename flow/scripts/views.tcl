# ============================================================================
# views.tcl  Abstract, netlist and pin order of the final block
# ============================================================================

read_db $::env(FINAL_DB)
set views $::env(VIEWS_DIR)

write_verilog $views/scanrx.v
write_verilog -include_pwr_gnd $views/scanrx_pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is obstructed over the whole outline, so
# the chip routes over it on TopMetal2 only.
set lef $views/scanrx.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Antenna areas of the cell pins
# ----------------------------------------------------------------------------

# Gate areas of other oxide models are skipped, since the kit has OXIDE1
# only. The SRAM BIST pins list a gate area on each of two layers, and the
# larger one is taken, as the antenna checker of OpenROAD does.
set cell_areas [dict create]
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set channel [open $file]
  set master ""
  set pin ""
  set model OXIDE1
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*MACRO\s+(\S+)} $line -> master] } {
      set pin ""
    } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      set model OXIDE1
      dict set cell_areas $master $pin [dict create gate 0.0 diff 0.0 listed 0]
    } elseif { [regexp {^\s*ANTENNAMODEL\s+(\S+)\s*;} $line -> model] } {
      continue
    } elseif { [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([-+.0-9eE]+)\s+LAYER\s+\S+\s*;\s*$} \
                  $line -> kind value] } {
      if { $pin eq "" } {
        error "$file: antenna area outside a pin: $line"
      }
      if { $kind eq "GATE" && $model ne "OXIDE1" } {
        continue
      }
      set key [string tolower $kind]
      set areas [dict get $cell_areas $master $pin]
      dict set areas $key [expr { max([dict get $areas $key], $value) }]
      dict set areas listed 1
      dict set cell_areas $master $pin $areas
    } elseif { [regexp {^\s*ANTENNA(GATE|DIFF)AREA\M} $line] } {
      error "$file: antenna line not read: $line"
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Antenna areas of the block pins
# ----------------------------------------------------------------------------

# Sums over the net of each pin
set pin_areas [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { ![dict exists $cell_areas $master $pin]
           || ![dict get $cell_areas $master $pin listed] } {
        error "$master/$pin on the net of $name has no antenna area in the cell LEFs"
      }
      set gate [expr { $gate + [dict get $cell_areas $master $pin gate] }]
      set diff [expr { $diff + [dict get $cell_areas $master $pin diff] }]
    }
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  dict set pin_areas $name [list $gate $diff [lsort -unique $layers]]
}

# ----------------------------------------------------------------------------
# Abstract with antenna areas
# ----------------------------------------------------------------------------

set channel [open $lef]
set lines [split [read -nonewline $channel] \n]
close $channel

set channel [open $lef w]
puts $channel "# scanrx.lef  Abstract of the routed scanrx block"
puts $channel "# Written by flow/scripts/views.tcl from the final database."
set pin ""
set annotated 0
foreach line $lines {
  puts $channel $line
  if { [regexp {^  PIN (\S+)$} $line -> pin] } {
    continue
  }
  if { [regexp {^    USE } $line] && [dict exists $pin_areas $pin] } {
    lassign [dict get $pin_areas $pin] gate diff layers
    foreach layer $layers {
      puts $channel [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    }
    puts $channel "    ANTENNAMODEL OXIDE1 ;"
    foreach layer $layers {
      puts $channel [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    }
    incr annotated
  }
}
close $channel

if { $annotated != [dict size $pin_areas] } {
  error "antenna areas written for $annotated of [dict size $pin_areas] signal pins"
}
puts "views: antenna areas on $annotated signal pins of $lef"

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Supply pins are the TopMetal1 straps and are left out.
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set distances [list \
        north [expr { [$die yMax] - $y }] \
        east  [expr { [$die xMax] - $x }] \
        south [expr { $y - [$die yMin] }] \
        west  [expr { $x - [$die xMin] }]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      # Pins are listed along each edge clockwise, starting at the north-west
      # corner.
      switch $edge {
        north { set order [list 0 $x] }
        east  { set order [list 1 [expr { -$y }]] }
        south { set order [list 2 [expr { -$x }]] }
        west  { set order [list 3 $y] }
      }
      lappend pins [list {*}$order [$bterm getName] $edge \
        [[$box getTechLayer] getName] \
        [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
  }
}

set channel [open $views/scanrx_pins.txt w]
puts $channel "# scanrx_pins.txt  Signal pins of scanrx by edge, clockwise from the north-west"
puts $channel "# Written by flow/scripts/views.tcl from the final database."
puts $channel [format "%-20s %-6s %-10s %10s %10s" pin edge layer x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin side position name edge layer x y
  puts $channel [format "%-20s %-6s %-10s %10.3f %10.3f" $name $edge $layer $x $y]
}
close $channel
