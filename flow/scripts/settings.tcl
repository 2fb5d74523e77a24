# ============================================================================
# settings.tcl  Libraries, corners and checks shared by the stages
# ============================================================================

proc read_libraries { } {
  define_corners slow fast
  foreach lib $::env(STAGE_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(STAGE_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Every STA "not found" warning is an error, so a constraint that matches
# nothing stops the stage instead of leaving paths unconstrained.
proc read_constraints { sdc_file } {
  if { ![file readable $sdc_file] } {
    error "constraints file $sdc_file is missing"
  }
  tee -variable sdc_log [list read_sdc $sdc_file]
  set misses [regexp -all -inline -line {^.*STA-\d+.* not found.*$} $sdc_log]
  if { [llength $misses] > 0 } {
    error "$sdc_file names objects that do not exist:\n[join $misses \n]"
  }
}

# The reset pins reach the other domain's reset synchronizer bounded only by
# set_max_delay, so check_setup lists those D pins. An endpoint counts as
# constrained when a path-delay exception times it. Any other listed pin, or
# a line that is not a pin, stops the stage.
proc check_unconstrained { } {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
  set open {}
  foreach line [split $setup_log "\n"] {
    set pin [string trim $line]
    if { $pin eq "" || [string match "Warning: There are *" $pin] } {
      continue
    }
    set bounded 0
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay max] {
      if { [$path is_path_delay] } {
        set bounded 1
      }
    }
    if { !$bounded } {
      lappend open $pin
    }
  }
  if { [llength $open] > 0 } {
    error "unconstrained endpoints: $open"
  }
}

proc load_stage { db_file } {
  if { ![file readable $db_file] } {
    error "database $db_file is missing"
  }
  read_libraries
  read_db $db_file
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  read_constraints $::env(SDC_FILE)
}

# Macros must lie inside the core, on the manufacturing grid, in R0 or MX,
# fixed, and clear of each other.
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if { [$inst getOrient] ni {R0 MX} } {
      error "macro $name is in [$inst getOrient], only R0 and MX are allowed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      error "macro $name lies outside the core"
    }
    foreach value [$inst getLocation] {
      if { $value % $grid != 0 } {
        error "macro $name is off the manufacturing grid"
      }
    }
    foreach {other other_box} $boxes {
      if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
           && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros legal: [expr { [llength $boxes] / 2 }]"
}

# Buffers from setup repair (rebuffer*) that drive or are driven by another
# one. repair_timing can string dozens of them along one path.
proc rebuffer_chains { } {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst } {
          lappend neighbours [[$other getInst] getName]
        }
      }
    }
    foreach name $neighbours {
      if { [string match rebuffer* $name] } {
        lappend chained [$inst getName]
        break
      }
    }
  }
  return $chained
}
