#!/bin/sh
# ==============================================================================
# check_views_lef.tcl
# Abstract of the block against its final database
# ==============================================================================
# The lines below run this file under OpenROAD, with the arguments in the \
# environment and a time limit. Tcl reads them as part of this comment. \
[ $# -eq 2 ] || { echo "check_views_lef: FAIL, usage: $0 ODB LEF"; exit 2; }
# \
limit=${VIEWS_TIMEOUT:-600}
# \
VIEWS_ODB=$1 VIEWS_LEF=$2 timeout "$limit" openroad -threads 4 -no_init -no_splash -exit "$0"
# \
status=$?
# \
[ $status -ne 124 ] || { echo "check_views_lef: FAIL, timed out after $limit s"; exit 1; }
# \
[ $status -le 1 ] || echo "check_views_lef: FAIL, openroad exited with $status"
# \
[ $status -eq 0 ] && exit 0 || exit 1

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers  {TopMetal1}
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc fail {message} {
    puts "check_views_lef: FAIL, $message"
    exit 1
}

# Shapes as sorted "layer x0 y0 x1 y1" in DBU, from the outline's corner
proc shapes {boxes x0 y0} {
    set found {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        set name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
        lappend found [list $name [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
                           [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
    return [lsort $found]
}

proc layers_of {shapes} {
    return [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
}

# OXIDE1 antenna areas of a library as {master {pin {gate|diff {layer area}}}},
# read back from the library as OpenROAD writes it
proc antenna_areas {lib} {
    set channel [file tempfile path .lef]
    close $channel
    set written [odb::write_lef $lib $path]
    set channel [open $path]
    set text [read $channel]
    close $channel
    file delete $path
    if {!$written} { fail "library [$lib getName] can't be written as LEF" }

    set areas {}
    set master ""
    set pin ""
    set model OXIDE1
    foreach line [split $text \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set model OXIDE1
        } elseif {[regexp {^\s*ANTENNAMODEL\s+(\S+)\s*;} $line -> model]} {
            continue
        } elseif {$pin ne ""
                  && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)\s+LAYER\s+(\S+)\s*;\s*$} $line -> kind area layer]
                  && [string is double -strict $area]} {
            if {$kind eq "GATE" && $model ne "OXIDE1"} { continue }
            dict set areas $master $pin [string tolower $kind] $layer $area
        } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\M} $line]} {
            fail "library [$lib getName] has an antenna line that is not read: [string trim $line]"
        }
    }
    return $areas
}

if {[catch {

# ------------------------------------------------------------------------------
# Database and abstract
# ------------------------------------------------------------------------------

foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_LEF)] {
    if {![file readable $file]} { fail "$file is missing" }
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

if {[catch {tee -variable lef_log [list read_lef -library $::env(VIEWS_LEF)]} message]} {
    fail "the LEF can't be read: $message"
}
if {[regexp -line {^.*(ERROR|Error).*$} $lef_log line]} { fail "the LEF can't be read: $line" }
set master [[ord::get_db] findMaster scanrx]
if {$master eq "NULL"} { fail "the LEF has no macro scanrx" }

set misses {}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend misses "size [$master getWidth] x [$master getHeight] DBU, die [$die dx] x [$die dy]"
}
if {[$master getType] ne "BLOCK"} { lappend misses "class [$master getType], not BLOCK" }

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set signal_count 0
set signal_shapes 0
set signal_layers_of {}
set supply_summary {}
set seen {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set seen $name 1
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend misses "$name missing"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend misses "$name is [$mterm getIoType], not [$bterm getIoType]"
    }
    if {[$mterm getSigType] ne [$bterm getSigType]} {
        lappend misses "$name is [$mterm getSigType], not [$bterm getSigType]"
    }

    set wanted {}
    foreach bpin [$bterm getBPins] {
        lappend wanted {*}[shapes [$bpin getBoxes] [$die xMin] [$die yMin]]
    }
    set have {}
    foreach mpin [$mterm getMPins] {
        lappend have {*}[shapes [$mpin getGeometry] 0 0]
    }
    set wanted [lsort $wanted]
    set have [lsort $have]
    if {$have ne $wanted} {
        set extra {}
        foreach shape $have { if {$shape ni $wanted} { lappend extra $shape } }
        set lost {}
        foreach shape $wanted { if {$shape ni $have} { lappend lost $shape } }
        lappend misses "$name shapes differ (LEF only: [lrange $extra 0 1]; database only: [lrange $lost 0 1])"
    }

    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set allowed [expr {$supply ? $supply_layers : $signal_layers}]
    foreach layer [layers_of $have] {
        if {$layer ni $allowed} { lappend misses "$name has a shape on $layer" }
    }
    if {$supply} {
        lappend supply_summary "$name [llength $have]"
    } else {
        incr signal_count
        incr signal_shapes [llength $have]
        dict set signal_layers_of $name [layers_of $have]
    }
}
foreach mterm [$master getMTerms] {
    if {![dict exists $seen [$mterm getName]]} { lappend misses "[$mterm getName] is not a port of the database" }
}
if {![llength $supply_summary]} { lappend misses "no supply pin" }

# ------------------------------------------------------------------------------
# Antenna areas
# ------------------------------------------------------------------------------

# A cell pin with areas on several layers counts its largest, as the antenna
# checker of OpenROAD does. The abstract rounds to 0.0001 um2 and the
# database's LEF writer to six digits, so areas within 0.001 um2 match.
set tolerance 0.001

set cell_areas {}
foreach lib [[ord::get_db] getLibs] {
    if {$lib ne [$master getLib]} {
        set cell_areas [dict merge $cell_areas [antenna_areas $lib]]
    }
}
set pin_areas [dict create]
set block_areas [antenna_areas [$master getLib]]
if {[dict exists $block_areas scanrx]} {
    set pin_areas [dict get $block_areas scanrx]
}

set antenna_count 0
set largest {gate 0.0 diff 0.0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $signal_layers_of $name]} { continue }

    set expected {gate 0.0 diff 0.0}
    set net [$bterm getNet]
    set iterms {}
    if {$net ne "NULL"} { set iterms [$net getITerms] }
    foreach iterm $iterms {
        set cell [[[$iterm getInst] getMaster] getName]
        set cell_pin [[$iterm getMTerm] getName]
        if {![dict exists $cell_areas $cell $cell_pin]} {
            lappend misses "$name reaches $cell/$cell_pin, which has no antenna area in the database"
            continue
        }
        dict for {kind by_layer} [dict get $cell_areas $cell $cell_pin] {
            set area [tcl::mathfunc::max {*}[dict values $by_layer]]
            dict set expected $kind [expr {[dict get $expected $kind] + $area}]
        }
    }

    set layers [dict get $signal_layers_of $name]
    foreach {kind keyword} {gate ANTENNAGATEAREA diff ANTENNADIFFAREA} {
        set want [dict get $expected $kind]
        set found {}
        if {[dict exists $pin_areas $name $kind]} { set found [dict get $pin_areas $name $kind] }
        foreach layer $layers {
            if {![dict exists $found $layer]} {
                lappend misses "$name has no $keyword on $layer (database [format %.4f $want])"
            } elseif {abs([dict get $found $layer] - $want) > $tolerance} {
                lappend misses "$name $keyword [dict get $found $layer] on $layer, database [format %.4f $want]"
            }
        }
        foreach layer [dict keys $found] {
            if {$layer ni $layers} { lappend misses "$name has $keyword on $layer, which holds no pin shape" }
        }
        dict set largest $kind [expr {max([dict get $largest $kind], $want)}]
    }
    incr antenna_count
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

set obstructions [shapes [$master getObstructions] 0 0]
set obstructed [layers_of $obstructions]
if {$obstructed ne [lsort $blocked_layers]} {
    lappend misses "obstructions on {$obstructed}, not {[lsort $blocked_layers]}"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $misses]} {
    fail "[llength $misses] faults: [join [lrange $misses 0 9] {; }]"
}
set dbu [$block getDbUnitsPerMicron]
puts "check_views_lef: PASS, outline [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um,\
      $signal_count signal pins ($signal_shapes shapes), supply [join $supply_summary {, }] shapes on $supply_layers,\
      obstructions on [join $obstructed {, }], antenna areas on $antenna_count pins\
      (largest gate [format %.4f [dict get $largest gate]] um2, diffusion [format %.4f [dict get $largest diff]] um2)"

} message]} {
    fail "[lindex [split $message \n] 0]"
}
exit 0
