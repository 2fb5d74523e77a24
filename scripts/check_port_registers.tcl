#!/bin/sh
# ==============================================================================
# check_port_registers.tcl
# Clock arrival at port registers and core utilization
# ==============================================================================
# The lines below run this file under OpenROAD, with the arguments in the \
# environment and a time limit. Tcl reads them as part of this comment. \
[ $# -ge 3 ] || { echo "check_port_registers: FAIL, usage: $0 ODB SDC slow|fast [SPEF]"; exit 2; }
# \
limit=${PORT_TIMEOUT:-3600}
# \
PORT_ODB=$1 PORT_SDC=$2 PORT_CORNER=$3 PORT_SPEF=${4:-} timeout "$limit" openroad -threads 4 -no_init -no_splash -exit "$0"
# \
status=$?
# \
[ $status -ne 124 ] || { echo "check_port_registers: FAIL, timed out after $limit s"; exit 1; }
# \
[ $status -le 1 ] || echo "check_port_registers: FAIL, openroad exited with $status"
# \
[ $status -eq 0 ] && exit 0 || exit 1

# ------------------------------------------------------------------------------
# Port groups and limits
# ------------------------------------------------------------------------------

set input_ports  {adc_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
set output_ports {adc_facet* feat_* apb_prdata* apb_pready apb_pslverr}

# Flops on port paths must sit within 2% of the period or 300 ps of the mean
# arrival, whichever is wider. Every macro clock pin is shown for reference
# only: its row has no limit and is not judged here.
set flop_share  0.02
set flop_floor  0.300

proc fail {message} {
    puts "check_port_registers: FAIL, $message"
    exit 1
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival at a register clock pin in ns, midway between early and late.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} { return $pin }
    }
    return ""
}

proc clock_name {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { return "" }
    return [get_name [lindex $clocks 0]]
}

if {[catch {

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------

set variable_prefix     PORT
set clock_tree_required 1
source [file join [file dirname [info script]] session.tcl]

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------

set port_cells {}
set inputs [get_ports $input_ports]
set outputs [get_ports $output_ports]
if {![llength $inputs] || ![llength $outputs]} { fail "the port groups match no port" }
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] $cell }
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] $cell }

set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] $cell }

# Every register of each clock, split into flops and macros
set clocks {clk_core clk_apb}
foreach clock $clocks {
    set all_flops($clock) {}
    set port_flops($clock) {}
    set macros($clock) {}
}
dict for {name cell} $registers {
    set pin [clock_pin $cell]
    if {$pin eq ""} continue
    set clock [clock_name $pin]
    if {$clock ni $clocks} continue
    set time [arrival $pin]
    if {$time eq ""} { fail "no clock arrival at [get_full_name $pin]" }
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        lappend macros($clock) [list $name $time]
        continue
    }
    lappend all_flops($clock) $time
    if {[dict exists $port_cells $name]} { lappend port_flops($clock) [list $name $time] }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set misses {}
set summary {}
puts ""
puts "Clock arrival at port registers, $corner corner ([lindex $libraries 0], $parasitics)"
puts ""
puts [format "%-9s %-6s %7s %8s %7s %8s %8s %9s %9s %s" clock kind flops mean_ns checked min_ns max_ns offset_ns limit_ns judged]
foreach clock $clocks {
    if {![llength $all_flops($clock)]} { fail "$clock reaches no register" }
    set period [get_property [get_clocks $clock] period]
    set average [mean $all_flops($clock)]
    foreach kind {flop macro} {
        set rows [expr {$kind eq "flop" ? $port_flops($clock) : $macros($clock)}]
        set limit [expr {$kind eq "flop" ? max($flop_share * $period, $flop_floor) : ""}]
        if {![llength $rows]} {
            if {$kind eq "flop"} { lappend misses "$clock has no register on a port path" }
            continue
        }
        set times [lmap row $rows { lindex $row 1 }]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set offset [expr {max($high - $average, $average - $low)}]
        if {$kind eq "flop"} {
            puts [format "%-9s %-6s %7d %8.3f %7d %8.3f %8.3f %9.3f %9.3f %s" $clock $kind [llength $all_flops($clock)] \
                      $average [llength $rows] $low $high $offset $limit yes]
        } else {
            puts [format "%-9s %-6s %7d %8.3f %7d %8.3f %8.3f %9.3f %9s %s" $clock $kind [llength $all_flops($clock)] \
                      $average [llength $rows] $low $high $offset - "no, shown only"]
        }
        if {$kind eq "flop"} {
            lappend summary [format "%s offset %.3f of %.3f ns" $clock $offset $limit]
            if {$offset > $limit} {
                set far [lindex [lsort -real -decreasing -index 1 [lmap row $rows { list [lindex $row 0] [expr {abs([lindex $row 1] - $average)}] }]] 0]
                lappend misses [format "%s port register %s is %.3f ns from the mean (limit %.3f)" $clock {*}$far $limit]
            }
        }
    }
}

# Core utilization, fill and decap left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} { fail "the core area is empty" }
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set square_microns [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts ""
puts [format "core utilization %.1f%% (cells and macros %.0f um2, core %.0f um2)" $utilization \
          [expr {$cell_area / $square_microns}] [expr {$core_area / $square_microns}]]
puts ""
lappend summary [format "utilization %.1f%%" $utilization]

if {[llength $misses]} { fail "$corner corner: [join $misses {; }]" }
puts "check_port_registers: PASS, $corner corner: [join $summary {, }]"

} message]} {
    fail "[lindex [split $message \n] 0]"
}
exit 0
