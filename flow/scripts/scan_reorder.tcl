# ============================================================================
# scan_reorder.tcl  Scan chains reordered along the clock leaves
# ============================================================================

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Input pins that a net reaches through buffers, split into SCD pins of scan
# flops and the rest, with the buffers passed, deepest first.
proc scan_loads { net } {
  set scan {}
  set other {}
  set buffers {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD" } {
        lappend scan $iterm
      } elseif { [regexp {^sg13g2_buf_} $master] && ![string match scan_out_buffer_* [$inst getName]] } {
        set buffers [linsert $buffers 0 $inst]
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend other $iterm
      }
    }
  }
  return [list $scan $other $buffers]
}

proc scan_reaches_port { net name } {
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $name } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

# One chain from scan_in[index] to scan_out[index]. Placement leaves input,
# wire and fanout buffers between the ports and the chain and on about one
# hop in ten, so buffers are passed. Returns the net at the first SCD pin,
# the flops in shift order, the scan_out buffer and the buffers on the hops.
proc scan_trace_chain { index } {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" } {
    error "chain $index: no port scan_in\[$index\]"
  }
  lassign [scan_loads [$port getNet]] scan other
  if { [llength $scan] != 1 } {
    error "chain $index: scan_in\[$index\] reaches [llength $scan] SCD pins"
  }
  set head [[lindex $scan 0] getNet]

  set flops {}
  set buffers {}
  set seen [dict create]
  while { [llength $scan] == 1 } {
    set flop [[lindex $scan 0] getInst]
    if { [dict exists $seen [$flop getName]] } {
      error "chain $index: loops back to [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    if { $net eq "NULL" } {
      error "chain $index: [$flop getName] has no Q net"
    }
    lassign [scan_loads $net] scan other passed
    set buffers [concat $buffers $passed]
  }
  if { [llength $scan] > 1 } {
    error "chain $index: the Q net [$net getName] branches to [llength $scan] SCD pins\
           ([join [lmap iterm $scan { [$iterm getInst] getName }] {, }])"
  }

  # Last flop to the scan_out port
  set buffer ""
  foreach iterm $other {
    if { [[$iterm getInst] getName] eq "scan_out_buffer_$index" && [[$iterm getMTerm] getName] eq "A" } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer eq "" } {
    error "chain $index: breaks after [[lindex $flops end] getName], whose Q net [$net getName]\
           reaches no SCD pin and no scan_out_buffer_$index"
  }
  if { ![scan_reaches_port [[$buffer findITerm X] getNet] "scan_out\[$index\]"] } {
    error "chain $index: scan_out_buffer_$index does not reach scan_out\[$index\]"
  }
  return [dict create head $head flops $flops buffer $buffer buffers $buffers]
}

# Every chain by its scan_in port, and every scan flop in exactly one chain
proc scan_trace_chains { } {
  set block [ord::get_db_block]
  set indices {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
      lappend indices $index
    }
  }
  if { [llength $indices] == 0 } {
    error "no scan_in ports"
  }

  set chains [dict create]
  set owner [dict create]
  foreach index [lsort -integer $indices] {
    set chain [scan_trace_chain $index]
    foreach flop [dict get $chain flops] {
      set name [$flop getName]
      if { [dict exists $owner $name] } {
        error "$name is in chains [dict get $owner $name] and $index"
      }
      dict set owner $name $index
    }
    dict set chains $index $chain
  }

  set strays {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]] } {
      lappend strays [$inst getName]
    }
  }
  if { [llength $strays] > 0 } {
    error "[llength $strays] scan flops are in no chain: [join [lrange $strays 0 9] {, }]"
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc scan_centre { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

# Leaf changes, hops on one leaf and Q to SCD length (dbu) along a flop order
proc scan_figures { flops } {
  set changes 0
  set shared 0
  set length 0
  set previous ""
  foreach flop $flops {
    if { $previous ne "" } {
      if { [[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet] } {
        incr shared
      } else {
        incr changes
      }
      set length [expr { $length + [scan_distance [scan_centre [$previous findITerm Q]] \
                                                  [scan_centre [$flop findITerm SCD]]] }]
    }
    set previous $flop
  }
  return [list $changes $shared $length]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are grouped by their clock leaf net. The groups are toured from the
# scan_in end, nearest first and then improved by segment reversal, and each
# group is walked nearest first from where the chain entered it.
proc scan_chain_order { flops start } {
  set groups [dict create]
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    if { $clock eq "NULL" } {
      error "[$flop getName] has no clock net"
    }
    dict lappend groups [$clock getName] $flop
  }

  set centres [dict create]
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [scan_centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $leaf [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
  }

  # Nearest group first
  set tour {}
  set point $start
  set open [dict keys $groups]
  while { [llength $open] > 0 } {
    set best ""
    foreach leaf $open {
      set distance [scan_distance $point [dict get $centres $leaf]]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $leaf]
      }
    }
    set leaf [lindex $best 1]
    lappend tour $leaf
    set point [dict get $centres $leaf]
    set open [lsearch -all -inline -exact -not $open $leaf]
  }

  # Segment reversal on the open tour, start fixed
  set points [concat [list $start] [lmap leaf $tour { dict get $centres $leaf }]]
  set count [llength $points]
  set improved 1
  while { $improved } {
    set improved 0
    for { set first 1 } { $first < $count - 1 } { incr first } {
      set before [lindex $points [expr { $first - 1 }]]
      for { set last [expr { $first + 1 }] } { $last < $count } { incr last } {
        set gain [expr { [scan_distance $before [lindex $points $first]]
                         - [scan_distance $before [lindex $points $last]] }]
        if { $last < $count - 1 } {
          set after [lindex $points [expr { $last + 1 }]]
          set gain [expr { $gain + [scan_distance [lindex $points $last] $after]
                           - [scan_distance [lindex $points $first] $after] }]
        }
        if { $gain > 0 } {
          set points [concat [lrange $points 0 [expr { $first - 1 }]] \
                             [lreverse [lrange $points $first $last]] \
                             [lrange $points [expr { $last + 1 }] end]]
          set tour [concat [lrange $tour 0 [expr { $first - 2 }]] \
                           [lreverse [lrange $tour [expr { $first - 1 }] [expr { $last - 1 }]]] \
                           [lrange $tour $last end]]
          set improved 1
        }
      }
    }
  }

  # Nearest flop first within each group
  set order {}
  set point $start
  foreach leaf $tour {
    set open [dict get $groups $leaf]
    while { [llength $open] > 0 } {
      set best ""
      foreach flop $open {
        set distance [scan_distance $point [scan_centre $flop]]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $flop]
        }
      }
      set flop [lindex $best 1]
      lappend order $flop
      set point [scan_centre $flop]
      set open [lsearch -all -inline -exact -not $open $flop]
    }
  }

  # Segment reversal over the flops, taken only where it keeps the number of
  # leaf changes. Segments are limited to a window to bound the run time.
  set xs {}
  set ys {}
  set leaves {}
  foreach flop $order {
    lassign [scan_centre $flop] x y
    lappend xs $x
    lappend ys $y
    lappend leaves [[[$flop findITerm CLK] getNet] getName]
  }
  set count [llength $order]
  set window 64
  set improved 1
  while { $improved } {
    set improved 0
    for { set first 1 } { $first < $count - 1 } { incr first } {
      set before [expr { $first - 1 }]
      set last_limit [expr { min($count - 1, $first + $window) }]
      for { set last [expr { $first + 1 }] } { $last <= $last_limit } { incr last } {
        set after [expr { $last + 1 }]
        set gain [expr { abs([lindex $xs $before] - [lindex $xs $first]) + abs([lindex $ys $before] - [lindex $ys $first])
                         - abs([lindex $xs $before] - [lindex $xs $last]) - abs([lindex $ys $before] - [lindex $ys $last]) }]
        set changes [expr { ([lindex $leaves $before] ne [lindex $leaves $last])
                            - ([lindex $leaves $before] ne [lindex $leaves $first]) }]
        if { $after < $count } {
          set gain [expr { $gain + abs([lindex $xs $last] - [lindex $xs $after]) + abs([lindex $ys $last] - [lindex $ys $after])
                           - abs([lindex $xs $first] - [lindex $xs $after]) - abs([lindex $ys $first] - [lindex $ys $after]) }]
          set changes [expr { $changes + ([lindex $leaves $first] ne [lindex $leaves $after])
                              - ([lindex $leaves $last] ne [lindex $leaves $after]) }]
        }
        if { $gain > 0 && $changes <= 0 } {
          foreach name {order xs ys leaves} {
            set $name [concat [lrange [set $name] 0 $before] [lreverse [lrange [set $name] $first $last]] \
                              [lrange [set $name] $after end]]
          }
          set improved 1
        }
      }
    }
  }

  # A chain must not end on a synchronizer's first stage, because its scan
  # output would then carry a metastable value out of the block.
  set last [expr { [llength $order] - 1 }]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    set name [string map {\\ {}} [[lindex $order $index] getName]]
    if { ![regexp $::env(SCAN_SYNC_FIRST) $name] } {
      break
    }
  }
  if { $index < 0 } {
    error "chain holds only synchronizer first stages"
  }
  if { $index != $last } {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Traces the chains again against the intended order of each (flop names).
proc check_scan_chains { orders } {
  set chains [scan_trace_chains]
  if { [lsort -integer [dict keys $chains]] ne [lsort -integer [dict keys $orders]] } {
    error "scan check: chains [dict keys $chains] traced, [dict keys $orders] expected"
  }
  dict for {index chain} $chains {
    set traced [lmap flop [dict get $chain flops] { $flop getName }]
    set expected [dict get $orders $index]
    if { [lsort $traced] ne [lsort $expected] } {
      error "scan check: chain $index holds [llength $traced] flops, not the [llength $expected] it held"
    }
    if { [regexp $::env(SCAN_SYNC_FIRST) [string map {\\ {}} [lindex $traced end]]] } {
      error "scan check: chain $index ends on the synchronizer stage [lindex $traced end]"
    }
    if { $traced ne $expected } {
      for { set position 0 } { [lindex $traced $position] eq [lindex $expected $position] } { incr position } {}
      error "scan check: chain $index has [lindex $traced $position] at position $position,\
             not [lindex $expected $position]"
    }
  }
  puts "scan check: [dict size $chains] chains, [llength [concat {*}[dict values $orders]]] flops, order as intended"
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------

# Each chain keeps its flops and ports, and only the shift order changes.
# Returns the new order of every chain by flop name.
proc reorder_scan_chains { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains [scan_trace_chains]

  puts [format "%-6s %6s  %-15s  %s" chain flops "leaf changes" "hop length (um)"]
  puts [format "%-6s %6s  %7s %7s  %9s %9s" "" "" before after before after]
  set shared_before 0
  set shared_after 0
  set buffered 0
  set removed 0
  set orders [dict create]
  dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set head [dict get $chain head]
    set start ""
    foreach iterm [$head getITerms] {
      if { [$iterm isOutputSignal] } {
        set start [scan_centre $iterm]
      }
    }
    if { $start eq "" } {
      set start [scan_centre [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]]
    }
    set order [scan_chain_order $flops $start]

    set previous ""
    foreach flop $flops {
      if { $previous ne "" && [[$flop findITerm SCD] getNet] ne [[$previous findITerm Q] getNet] } {
        incr buffered
      }
      set previous $flop
    }

    set previous $head
    foreach flop $order {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$flop findITerm Q] getNet]
    }

    # The scan_out buffer follows the last flop and is legalized with the
    # next detailed placement.
    set buffer [dict get $chain buffer]
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    # Buffers left without a load once their SCD pin moved to the Q net
    foreach inst [dict get $chain buffers] {
      set net [[$inst findITerm X] getNet]
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if { $loads == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }

    lassign [scan_figures $flops] changes_before shared length_before
    incr shared_before $shared
    lassign [scan_figures $order] changes_after shared length_after
    incr shared_after $shared
    puts [format "%-6d %6d  %7d %7d  %9.0f %9.0f" $index [llength $order] $changes_before $changes_after \
            [expr { double($length_before) / $dbu }] [expr { double($length_after) / $dbu }]]
    dict set orders $index [lmap flop $order { $flop getName }]
  }
  puts "shift hops within one leaf: $shared_before before, $shared_after after"
  puts "shift hops through buffers before: $buffered, unloaded buffers removed: $removed"

  check_scan_chains $orders
  return $orders
}
