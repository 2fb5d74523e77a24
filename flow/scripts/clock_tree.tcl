# ============================================================================
# clock_tree.tcl  Clock trees built level by level from the registers
# ============================================================================

# Every register of a clock sits the same number of cells below its port:
# trunk repeaters, the upper tree, the clock gate (or a buffer standing in for
# one), the gate driver, a mid buffer and a leaf buffer. Groups are cut by
# median bisection along their wider side, so each level is balanced by
# construction and no delay buffer or dummy load is needed.

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Macros stacked closer than twice the margin share one box.
proc tree_macro_boxes { margin } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
                          [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
  }
  set merged 1
  while { $merged } {
    set merged 0
    for { set first 0 } { $first < [llength $boxes] && !$merged } { incr first } {
      for { set second [expr { $first + 1 }] } { $second < [llength $boxes] } { incr second } {
        lassign [lindex $boxes $first] ax1 ay1 ax2 ay2
        lassign [lindex $boxes $second] bx1 by1 bx2 by2
        if { $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2 } {
          set union [list [expr { min($ax1, $bx1) }] [expr { min($ay1, $by1) }] \
                          [expr { max($ax2, $bx2) }] [expr { max($ay2, $by2) }]]
          set boxes [lreplace $boxes $second $second]
          set boxes [lreplace $boxes $first $first $union]
          set merged 1
          break
        }
      }
    }
  }
  return $boxes
}

# A point on a macro or its halo is moved to the nearest side that is free.
proc tree_legal_point { x y } {
  set core [[ord::get_db_block] getCoreArea]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set inside ""
    foreach box $::tree_boxes {
      lassign $box lx ly ux uy
      if { $x > $lx && $x < $ux && $y > $ly && $y < $uy } {
        set inside $box
        break
      }
    }
    if { $inside eq "" } {
      break
    }
    lassign $inside lx ly ux uy
    set best ""
    foreach {cx cy} [list $lx $y $ux $y $x $ly $x $uy] {
      if { $cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax] } {
        continue
      }
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $cx $cy]
      }
    }
    lassign $best distance x y
  }
  return [list $x $y]
}

proc tree_centre { sinks } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
               [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

# Of the bounding-box centre and its moves off a macro, the point nearest to
# its farthest sink.
proc tree_best_point { sinks } {
  lassign [tree_centre $sinks] x y
  set candidates [list [tree_legal_point $x $y]]
  foreach box $::tree_boxes {
    lassign $box lx ly ux uy
    if { $x > $lx && $x < $ux && $y > $ly && $y < $uy } {
      foreach point [list [list $lx $y] [list $ux $y] [list $x $ly] [list $x $uy]] {
        lappend candidates [tree_legal_point {*}$point]
      }
    }
  }
  set best ""
  foreach point $candidates {
    lassign $point px py
    set reach 0
    foreach sink $sinks {
      set reach [expr { max($reach, abs([lindex $sink 0] - $px) + abs([lindex $sink 1] - $py)) }]
    }
    if { $best eq "" || $reach < [lindex $best 0] } {
      set best [list $reach $point]
    }
  }
  return [lindex $best 1]
}

# Median bisection into count groups of near-equal size.
proc tree_split { sinks count } {
  if { $count <= 1 || [llength $sinks] <= 1 } {
    return [list $sinks]
  }
  set first [expr { $count / 2 }]
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr { round(double([llength $sinks]) * $first / $count) }]
  set cut [expr { max(1, min([llength $sinks] - 1, $cut)) }]
  return [concat [tree_split [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
                 [tree_split [lrange $sorted $cut end] [expr { $count - $first }]]]
}

# Sinks on both sides of a macro are cut at the gap first, so no leaf or mid
# net runs round a macro.
proc tree_gap_cut { sinks } {
  set best ""
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $sinks]
    for { set index 1 } { $index < [llength $sorted] } { incr index } {
      set gap [expr { [lindex $sorted $index $axis] - [lindex $sorted [expr { $index - 1 }] $axis] }]
      if { $best eq "" || $gap > [lindex $best 0] } {
        set best [list $gap [lrange $sorted 0 [expr { $index - 1 }]] [lrange $sorted $index end]]
      }
    }
  }
  return $best
}

proc tree_groups { sinks fanout { gap_limit 0 } } {
  if { $gap_limit > 0 && [llength $sinks] > 1 } {
    lassign [tree_gap_cut $sinks] gap near far
    if { $gap > $gap_limit } {
      return [concat [tree_groups $near $fanout $gap_limit] [tree_groups $far $fanout $gap_limit]]
    }
  }
  set count [expr { ([llength $sinks] + $fanout - 1) / $fanout }]
  while { 1 } {
    set groups [tree_split $sinks $count]
    set largest [tcl::mathfunc::max {*}[lmap group $groups { llength $group }]]
    if { $largest <= $fanout } {
      return $groups
    }
    incr count
  }
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc tree_sink { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
}

proc tree_buffer { master_name name sinks { location "" } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "clock buffer $master_name is not in the library"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  if { $location eq "" } {
    set location [tree_best_point $sinks]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  dict incr ::tree_cells $master_name
  return [tree_sink [$buffer findITerm A]]
}

# One level of buffers over the sinks, groups of at most fanout.
proc tree_level { sinks fanout master prefix { gap_limit 0 } } {
  set level {}
  foreach group [tree_groups $sinks $fanout $gap_limit] {
    lappend level [tree_buffer $master "${prefix}_[incr ::tree_serial]" $group]
  }
  return $level
}

# Every edge of a level gets the same number of repeaters, enough for its
# longest edge, spread evenly along an L-shaped path to the sink. Levels then
# stay balanced by construction.
proc tree_path_point { from to fraction } {
  lassign $from x1 y1
  lassign $to x2 y2
  set rise [expr { abs($y2 - $y1) }]
  set run [expr { abs($x2 - $x1) }]
  set along [expr { round($fraction * ($rise + $run)) }]
  if { $along <= $rise } {
    return [list $x1 [expr { $y1 + ($y2 > $y1 ? $along : -$along) }]]
  }
  return [list [expr { $x1 + ($x2 > $x1 ? $along - $rise : $rise - $along) }] $y2]
}

proc tree_repeaters { buffers master prefix step } {
  set longest 0
  set edges {}
  foreach buffer $buffers {
    set inst [[lindex $buffer 2] getInst]
    set net [[$inst findITerm X] getNet]
    set origin [$inst getLocation]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [tree_sink $iterm]
      set length [expr { abs([lindex $sink 0] - [lindex $origin 0]) + abs([lindex $sink 1] - [lindex $origin 1]) }]
      set longest [expr { max($longest, $length) }]
      lappend edges [list $net $origin $sink]
    }
  }
  set count [expr { max(0, int(ceil(double($longest) / $step)) - 1) }]
  if { $count == 0 } {
    return 0
  }
  foreach edge $edges {
    lassign $edge net origin sink
    set target [lrange $sink 0 1]
    for { set index $count } { $index >= 1 } { incr index -1 } {
      set point [tree_path_point $origin $target [expr { double($index) / ($count + 1) }]]
      set sink [tree_buffer $master "${prefix}_[incr ::tree_serial]" [list $sink] [tree_legal_point {*}$point]]
    }
    [lindex $sink 2] connect $net
  }
  return $count
}

# Sinks halved along their wider side until each part spans at most limit.
proc tree_compact { sinks limit } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span <= $limit || [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set parts {}
  foreach half [tree_split $sinks 2] {
    set parts [concat $parts [tree_compact $half $limit]]
  }
  return $parts
}

# A clock gate whose registers lie far apart gets a copy for each part, on
# the same enables, so that no gated net runs across a macro.
proc tree_clone_gate { gate serial } {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$serial"]
  foreach iterm [$gate getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    if { $name eq "GCLK" } {
      set net [odb::dbNet_create $block "[[$iterm getNet] getName]_clone$serial"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
    } elseif { $name ne "CLK" } {
      [$clone findITerm $name] connect [$iterm getNet]
    }
  }
  [$clone findITerm CLK] connect [[$gate findITerm CLK] getNet]
  return $clone
}

# An L-shaped wire from one point to another, either way round, that
# crosses no macro box, or an empty list.
proc tree_segment_clear { x1 y1 x2 y2 } {
  foreach box $::tree_boxes {
    lassign $box lx ly ux uy
    if { max($x1, $x2) > $lx && min($x1, $x2) < $ux && max($y1, $y2) > $ly && min($y1, $y2) < $uy } {
      return 0
    }
  }
  return 1
}

proc tree_clear_path { from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr { ([tree_segment_clear $x1 $y1 $x1 $y2] && [tree_segment_clear $x1 $y2 $x2 $y2])
                 || ([tree_segment_clear $x1 $y1 $x2 $y1] && [tree_segment_clear $x2 $y1 $x2 $y2]) }]
}

# A node of the H-tree goes where its wires to its children are equally
# long. Box centres moved out of the macros left one pair of H-tree wires
# at 98 and 461 um (tree-1.1 build, extraction after detailed route), which
# no sizing below could make up. Points on a grid round the children's
# midpoint are tried: outside the macros, with a clear L-shaped path to
# each child, the least difference of lengths first, then the least total.
proc tree_balanced_point { children fallback } {
  if { [llength $children] < 2 } {
    return $fallback
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr { 10 * $dbu }]
  set reach 60
  set core [[ord::get_db_block] getCoreArea]
  lassign [tree_centre $children] mx my
  set best ""
  set open ""
  for { set i -$reach } { $i <= $reach } { incr i } {
    set x [expr { $mx + $i * $step }]
    if { $x < [$core xMin] || $x > [$core xMax] } {
      continue
    }
    for { set j -$reach } { $j <= $reach } { incr j } {
      set y [expr { $my + $j * $step }]
      if { $y < [$core yMin] || $y > [$core yMax] } {
        continue
      }
      if { [tree_legal_point $x $y] ne [list $x $y] } {
        continue
      }
      set lengths [lmap child $children {
        expr { abs([lindex $child 0] - $x) + abs([lindex $child 1] - $y) } }]
      set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
      set total [tcl::mathop::+ {*}$lengths]
      # Spread is counted in steps, so that within one step the shorter
      # total wins.
      set cost [list [expr { $spread / $step }] $total]
      if { $open eq "" || [lindex $cost 0] < [lindex $open 0]
           || ([lindex $cost 0] == [lindex $open 0] && $total < [lindex $open 1]) } {
        set open [list {*}$cost $x $y]
      }
      if { $best ne "" && ([lindex $cost 0] > [lindex $best 0]
                           || ([lindex $cost 0] == [lindex $best 0] && $total >= [lindex $best 1])) } {
        continue
      }
      set clear 1
      foreach child $children {
        if { ![tree_clear_path [list $x $y] [lrange $child 0 1]] } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set best [list {*}$cost $x $y]
      }
    }
  }
  # Where no point has a clear path to every child, the best balanced point
  # outside the macros is taken.
  set note ""
  if { $best eq "" } {
    set best $open
    set note ", no clear path"
  }
  if { $best eq "" } {
    return $fallback
  }
  puts [format "H-tree node over %d children: spread %.0f um, wire %.0f um%s" [llength $children] \
          [expr { double([lindex $best 0]) * $step / $dbu }] [expr { double([lindex $best 1]) / $dbu }] $note]
  return [lrange $best 2 3]
}

# The box is halved along its longer side down to the taps. Each tap drives
# local buffers over the sinks in its box, so every sink sits the same number
# of cells below the root. Halves without sinks are left out.
proc tree_htree { sinks box level levels fanout } {
  lassign $box lx ly ux uy
  set centre [tree_legal_point [expr { ($lx + $ux) / 2 }] [expr { ($ly + $uy) / 2 }]]
  set master $::env(CTS_UPPER_BUFFER)
  if { $level == $levels } {
    set locals [tree_level $sinks $fanout $master clkbuf_local]
    set node [tree_buffer $master "clkbuf_tap_[incr ::tree_serial]" $locals $centre]
  } else {
    if { $ux - $lx >= $uy - $ly } {
      set middle [expr { ($lx + $ux) / 2 }]
      set halves [list [list $lx $ly $middle $uy] [list $middle $ly $ux $uy]]
      set axis 0
    } else {
      set middle [expr { ($ly + $uy) / 2 }]
      set halves [list [list $lx $ly $ux $middle] [list $lx $middle $ux $uy]]
      set axis 1
    }
    set children {}
    foreach half $halves side {0 1} {
      set part {}
      foreach sink $sinks {
        if { ([lindex $sink $axis] < $middle) == ($side == 0) } {
          lappend part $sink
        }
      }
      if { [llength $part] > 0 } {
        lappend children [tree_htree $part $half [expr { $level + 1 }] $levels $fanout]
      }
    }
    set node [tree_buffer $master "clkbuf_h${level}_[incr ::tree_serial]" $children \
                [tree_balanced_point $children $centre]]
  }
  dict lappend ::tree_levels $level $node
  return $node
}

# ----------------------------------------------------------------------------
# Tree of one clock
# ----------------------------------------------------------------------------

# The sinks of the port net are split into clock gates, SRAM clock pins and
# free flops. Below each gate come a driver beside it, mid buffers and leaf
# buffers. Free flops are grouped like a gate's and led by a buffer that
# stands in for the gate. Each SRAM gets a buffer at its pin, at the level of
# the gates, so it is clocked three cells ahead of the flops.
proc build_clock_tree { clock } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fanout $::env(CTS_CLUSTER_SIZE)
  set ::tree_boxes [tree_macro_boxes [expr { round(($::env(MACRO_HALO) + 2) * $dbu) }]]
  set ::tree_cells [dict create]
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set gap_limit [expr { round($::env(CTS_GAP_LIMIT) * $dbu) }]

  set gates {}
  set srams {}
  set flops {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      lappend srams $iterm
    } elseif { [string match *lgcp* [$master getName]] } {
      lappend gates [$iterm getInst]
    } else {
      lappend flops [tree_sink $iterm]
    }
  }

  # Below the gates
  set span_limit [expr { round($::env(CTS_GATE_SPAN) * $dbu) }]
  set upper_sinks {}
  set clones 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated {}
    foreach iterm [$gated_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend gated [tree_sink $iterm]
      }
    }
    set leaves [tree_level $gated $fanout $::env(CTS_LEAF_BUFFER) clkbuf_leaf $gap_limit]
    set mids [tree_level $leaves $fanout $::env(CTS_MID_BUFFER) clkbuf_mid $gap_limit]
    set first 1
    foreach part [tree_compact $mids $span_limit] {
      set location [tree_best_point $part]
      if { $first } {
        set head $gate
        set head_net $gated_net
        set first 0
      } else {
        set head [tree_clone_gate $gate [incr clones]]
        set head_net [[$head findITerm GCLK] getNet]
      }
      set driver [tree_buffer $::env(CTS_DRIVER_BUFFER) "clkbuf_gate_[incr ::tree_serial]" $part $location]
      [lindex $driver 2] disconnect
      [lindex $driver 2] connect $head_net
      $head setLocation {*}$location
      $head setPlacementStatus PLACED
      lappend upper_sinks [tree_sink [$head findITerm CLK]]
    }
  }

  # Free flops
  if { [llength $flops] > 0 } {
    set span [expr { $fanout * $fanout }]
    foreach group [tree_split $flops [expr { ([llength $flops] + $span - 1) / $span }]] {
      set leaves [tree_level $group $fanout $::env(CTS_LEAF_BUFFER) clkbuf_leaf $gap_limit]
      set mids [tree_level $leaves $fanout $::env(CTS_MID_BUFFER) clkbuf_mid $gap_limit]
      foreach part [tree_compact $mids $span_limit] {
        set driver [tree_buffer $::env(CTS_DRIVER_BUFFER) "clkbuf_gate_[incr ::tree_serial]" $part]
        if { [llength $gates] > 0 } {
          set driver [tree_buffer $::env(CTS_STANDIN_BUFFER) "clkbuf_free_[incr ::tree_serial]" \
                        [list $driver] [lrange $driver 0 1]]
        }
        lappend upper_sinks $driver
      }
    }
  }

  # SRAM clock pins
  foreach iterm $srams {
    set sink [tree_sink $iterm]
    lappend upper_sinks [tree_buffer $::env(CTS_MID_BUFFER) "clkbuf_sram_[incr ::tree_serial]" \
                           [list $sink] [tree_legal_point {*}[lrange $sink 0 1]]]
  }

  # Upper tree, an H-tree over the core down to taps with local buffers
  set xs [lmap sink $upper_sinks { lindex $sink 0 }]
  set ys [lmap sink $upper_sinks { lindex $sink 1 }]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [expr { [tcl::mathfunc::max {*}$xs] + 1 }] [expr { [tcl::mathfunc::max {*}$ys] + 1 }]]
  set levels [expr { max(0, round(log(double([llength $upper_sinks]) / $fanout) / log(2))) }]
  set ::tree_levels {}
  set root [tree_htree $upper_sinks $box 0 $levels $fanout]
  set repeated {}
  foreach level [lsort -integer [dict keys $::tree_levels]] {
    lappend repeated [tree_repeaters [dict get $::tree_levels $level] $::env(CTS_UPPER_BUFFER) clkbuf_repeat \
                        [expr { round($::env(CTS_TRUNK_DISTANCE) * $dbu) }]]
  }
  set upper_fanout 2
  set current [list $root]

  # Trunk from the port, one repeater per CTS_TRUNK_DISTANCE
  set root [lindex $current 0]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set port_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  lassign $root root_x root_y
  set length [expr { abs($root_x - $port_x) + abs($root_y - $port_y) }]
  set step [expr { round($::env(CTS_TRUNK_DISTANCE) * $dbu) }]
  set repeaters [expr { $length / $step }]
  set sink $root
  for { set index $repeaters } { $index >= 1 } { incr index -1 } {
    # Along the port's side first, then across
    set along [expr { $index * $step }]
    set rise [expr { abs($root_y - $port_y) }]
    if { $along <= $rise } {
      set x $port_x
      set y [expr { $port_y + ($root_y > $port_y ? $along : -$along) }]
    } else {
      set x [expr { $port_x + ($root_x > $port_x ? $along - $rise : $rise - $along) }]
      set y $root_y
    }
    set sink [tree_buffer $::env(CTS_UPPER_BUFFER) "clkbuf_trunk_[incr ::tree_serial]" \
                [list $sink] [tree_legal_point $x $y]]
  }
  [lindex $sink 2] disconnect
  [lindex $sink 2] connect $port_net

  puts [format "%s: %d gates, %d free flops, %d SRAMs, %d upper levels of fanout %d (repeaters %s), %d trunk repeaters over %.0f um" \
          $clock [llength $gates] [llength $flops] [llength $srams] $levels $upper_fanout $repeated $repeaters \
          [expr { double($length) / $dbu }]]
  puts "$clock: clock gates cloned: $clones"
  puts "$clock: tree cells [lsort -stride 2 -index 0 $::tree_cells]"
}

# ----------------------------------------------------------------------------
# Skew by sizing
# ----------------------------------------------------------------------------

# Each tree buffer with its parent and the register pins below it. Antenna
# diodes that the route adds on clock nets are left out.
proc tree_nodes { clock } {
  set block [ord::get_db_block]
  set nodes [dict create]
  set queue [list [list [[$block findBTerm $clock] getNet] ""]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net parent
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if { [string match clkbuf_* $name] } {
        dict set nodes $name parent $parent
        dict set nodes $name flops {}
        lappend queue [list [[$inst findITerm X] getNet] $name]
      } elseif { [string match *lgcp* [[$inst getMaster] getName]] } {
        lappend queue [list [[$inst findITerm GCLK] getNet] $parent]
      } elseif { ![[$inst getMaster] isBlock]
                 && ![string match *antenna* [[$inst getMaster] getName]] } {
        set pin "$name/[[$iterm getMTerm] getName]"
        for { set node $parent } { $node ne "" } { set node [dict get $nodes $node parent] } {
          dict set nodes $node flops [concat [dict get $nodes $node flops] [list $pin]]
        }
      }
    }
  }
  return $nodes
}

# Level by level from the leaves up, each buffer is stepped along the buffer
# sizes until the delay from its input to the mean arrival of its registers
# is within tolerance of the median of its level. Every level is then
# balanced on its own, and the levels above see the same delay below each of
# their sinks.
proc size_for_skew { clock passes tolerance slew_limit { estimate placement } } {
  set ladder $::env(CTS_SIZE_LADDER)
  set nodes [tree_nodes $clock]
  set classes [dict create]
  dict for {name node} $nodes {
    if { [llength [dict get $node flops]] == 0 } {
      continue
    }
    set class [lindex [split $name _] 1]
    if { $class ni {leaf mid gate free local tap} && ![regexp {^h[0-9]+$} $class] } {
      continue
    }
    dict lappend classes $class $name
  }
  set order [concat {leaf mid gate free local tap} \
               [lsort -decreasing [lsearch -all -inline -regexp [dict keys $classes] {^h[0-9]+$}]]]
  foreach class $order {
    if { ![dict exists $classes $class] || [llength [dict get $classes $class]] < 2 } {
      continue
    }
    for { set pass 1 } { $pass <= $passes } { incr pass } {
      if { $estimate ne "" } {
        estimate_parasitics -$estimate
      }
      set delays [dict create]
      foreach name [dict get $classes $class] {
        set sum 0.0
        set flops [dict get $nodes $name flops]
        foreach pin $flops {
          set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
        }
        dict set delays $name [expr { $sum / [llength $flops] - [get_property [get_pins $name/A] arrival_max_rise] }]
      }
      set sorted [lsort -real [dict values $delays]]
      set target [lindex $sorted [expr { ([llength $sorted] - 1) / 2 }]]
      set changed 0
      dict for {name delay} $delays {
        set error [expr { $delay - $target }]
        if { abs($error) < $tolerance } {
          continue
        }
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set step [lsearch $ladder $master]
        set next [expr { $error > 0 ? $step + 1 : $step - 1 }]
        if { $step < 0 || $next < 0 || $next >= [llength $ladder] } {
          continue
        }
        replace_cell $inst [lindex [get_lib_cells */[lindex $ladder $next]] 0]
        set sum 0.0
        set flops [dict get $nodes $name flops]
        foreach pin $flops {
          set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
        }
        set after [expr { $sum / [llength $flops] - [get_property [get_pins $name/A] arrival_max_rise] - $target }]
        set slew 0.0
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
          set slew [expr { max($slew, [get_property $load slew_max]) }]
        }
        if { abs($after) >= abs($error) || $slew > $slew_limit } {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          continue
        }
        incr changed
      }
      puts [format "%s %s sizing pass %d: %d buffers, delay %.3f to %.3f (median %.3f), %d resized" $clock $class $pass \
              [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $changed]
      if { $changed == 0 } {
        break
      }
    }
  }
}
