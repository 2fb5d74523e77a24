#!/bin/sh
# ==============================================================================
# report_enable_broadcast.tcl
# Sample-valid enable and coefficient broadcast slack
# ==============================================================================
# The lines below run this file under OpenROAD, with the arguments in the \
# environment and a time limit. Tcl reads them as part of this comment. \
[ $# -ge 3 ] || { echo "report_enable_broadcast: FAIL, usage: $0 ODB SDC slow|fast [SPEF]"; exit 2; }
# \
limit=${ENABLE_TIMEOUT:-3600}
# \
ENABLE_ODB=$1 ENABLE_SDC=$2 ENABLE_CORNER=$3 ENABLE_SPEF=${4:-} timeout "$limit" openroad -threads 4 -no_init -no_splash -exit "$0"
# \
status=$?
# \
[ $status -ne 124 ] || { echo "report_enable_broadcast: FAIL, timed out after $limit s"; exit 1; }
# \
[ $status -le 1 ] || echo "report_enable_broadcast: FAIL, openroad exited with $status"
# \
[ $status -eq 0 ] && exit 0 || exit 1

# ------------------------------------------------------------------------------
# Names that follow the RTL
# ------------------------------------------------------------------------------

set valid_port          adc_valid
set valid_unit          u_adc_input.*
set phase_pattern       u_facet_timing.phase_s2*
set channel_pattern     {^(u_resampler\.u_fir_[^./]+)\.}
set coefficient_pattern *.coef_s3*
set sram_enable_pins    {A_MEN A_WEN A_REN}
set clock_gate_cells    {sg13g2_slgcp_1 sg13g2_lgcp_1}

proc fail {message} {
    puts "report_enable_broadcast: FAIL, $message"
    exit 1
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# Worst slack per endpoint, as {pin_name kind slack start_pin_name}, of every
# timed path between the given objects.
proc endpoint_slacks {delay arguments} {
    set found {}
    set ends [find_timing_paths {*}$arguments -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        set pin [$end pin]
        set start [[[$end path] start_path] pin]
        lappend found [list [get_full_name $pin] [endpoint_kind $pin] [$end slack] [get_full_name $start]]
    }
    return $found
}

proc endpoint_kind {pin} {
    global sram_enable_pins clock_gate_cells
    if {[$pin is_top_level_port]} { return port }
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match RM_IHPSG13_* $reference]} {
        if {$name in $sram_enable_pins} { return sram_enable }
        return sram_other
    }
    if {$reference in $clock_gate_cells} { return clock_gate }
    if {$name in {SCD SCE}} { return scan }
    return register
}

proc rows_under {rows prefix} {
    set length [string length $prefix]
    return [lmap row $rows { expr {[string equal -length $length $prefix [lindex $row 0]] ? $row : [continue]} }]
}

proc worst {rows} {
    if {![llength $rows]} { return "" }
    return [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]]
}

proc worst_endpoint {rows} {
    return [lindex [lsort -real -index 2 $rows] 0 0]
}

if {[catch {

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------

set variable_prefix     ENABLE
set clock_tree_required 0
source [file join [file dirname [info script]] session.tcl]

# ------------------------------------------------------------------------------
# Start registers
# ------------------------------------------------------------------------------

# The registered adc_valid is the register that the port reaches without logic.
set valid_flops {}
foreach row [endpoint_slacks max [list -from [get_ports $valid_port]]] {
    if {[lindex $row 1] ne "register"} continue
    set cell [get_cells -of_objects [get_pins [lindex $row 0]]]
    if {[string match $valid_unit [get_full_name $cell]]} { lappend valid_flops $cell }
}
if {![llength $valid_flops]} { fail "no register of $valid_unit is fed by $valid_port" }

set registers [all_registers -cells]
set phase_flops {}
foreach cell $registers {
    if {[string match $phase_pattern [get_full_name $cell]]} { lappend phase_flops $cell }
}
set channels {}
set coefficient_flops {}
foreach cell $registers {
    set name [get_full_name $cell]
    if {[regexp $channel_pattern $name -> channel]} {
        if {$channel ni $channels} { lappend channels $channel }
        if {[string match $coefficient_pattern $name]} { lappend coefficient_flops $cell }
    }
}
set channels [lsort $channels]
if {[llength $channels] != 4} { fail "found [llength $channels] fir_channel instances, not 4 ($channels)" }
if {![llength $coefficient_flops]} { fail "no coefficient register matches $coefficient_pattern" }

# Synthesis can fold the phase register into the coefficient ROM, leaving the
# ROM output registered instead. The broadcast then starts wherever the
# coefficient registers are fed from, and the report says so.
if {[llength $phase_flops]} {
    set broadcast_from [list -from $phase_flops]
    set broadcast_start "[llength $phase_flops] phase registers ($phase_pattern)"
} else {
    set broadcast_from {}
    set broadcast_start "every start (no register matches $phase_pattern)"
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
if {![llength $macros]} { fail "the design has no SRAM macro" }
set enable_pins {}
foreach macro $macros {
    foreach pin $sram_enable_pins { lappend enable_pins [get_pins [get_full_name $macro]/$pin] }
}

set coefficient_pins [get_pins -of_objects $coefficient_flops -filter "lib_pin_name == D"]
if {![llength $coefficient_pins]} { fail "the coefficient registers have no D pin" }
foreach delay {max min} {
    set valid($delay)     [lsearch -all -inline -exact -not -index 1 \
                               [endpoint_slacks $delay [list -from $valid_flops]] scan]
    set enable($delay)    [endpoint_slacks $delay [list -to $enable_pins]]
    set broadcast($delay) [endpoint_slacks $delay [concat $broadcast_from [list -to $coefficient_pins]]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set misses {}
set table {}

proc add_row {group part setup hold} {
    upvar table table misses misses
    set setup_worst [worst $setup]
    set hold_worst [worst $hold]
    set count [llength [lsort -unique [lmap row [concat $setup $hold] { lindex $row 0 }]]]
    set texts {}
    foreach value [list $setup_worst $hold_worst] {
        if {$value eq ""} { lappend texts - } else { lappend texts [ns $value] }
    }
    lappend table [list $group $part $count {*}$texts]
    return [list $count $setup_worst $hold_worst]
}

proc judge {group figures setup_rows hold_rows} {
    upvar misses misses
    lassign $figures count setup hold
    if {$count == 0 || $setup eq "" || $hold eq ""} {
        lappend misses "$group has no timed path"
        return
    }
    if {$setup < 0} { lappend misses "$group setup slack [ns $setup] ns at [worst_endpoint $setup_rows]" }
    if {$hold < 0} { lappend misses "$group hold slack [ns $hold] ns at [worst_endpoint $hold_rows]" }
}

foreach kind {register clock_gate sram_enable sram_other port} {
    set setup [lsearch -all -inline -exact -index 1 $valid(max) $kind]
    set hold [lsearch -all -inline -exact -index 1 $valid(min) $kind]
    if {[llength $setup] || [llength $hold]} { add_row valid $kind $setup $hold }
}
judge valid [add_row valid all $valid(max) $valid(min)] $valid(max) $valid(min)

foreach macro $macros {
    set name [get_full_name $macro]
    set setup [rows_under $enable(max) $name/]
    set hold [rows_under $enable(min) $name/]
    set figures [add_row sram_enable $name $setup $hold]
    if {[lindex $figures 0] == 0} { lappend misses "sram_enable $name has no timed path" }
}
judge sram_enable [add_row sram_enable all $enable(max) $enable(min)] $enable(max) $enable(min)

foreach channel $channels {
    set setup [rows_under $broadcast(max) $channel.]
    set hold [rows_under $broadcast(min) $channel.]
    set figures [add_row broadcast $channel $setup $hold]
    if {[lindex $figures 0] == 0} { lappend misses "broadcast $channel has no timed path" }
}
judge broadcast [add_row broadcast all $broadcast(max) $broadcast(min)] $broadcast(max) $broadcast(min)

puts ""
puts "Sample-valid enable and coefficient broadcast at the $corner corner ([lindex $libraries 0])"
puts "Database     $odb_file ($parasitics, clock tree [expr {$::clock_tree_built ? "built" : "ideal"}])"
puts "Valid start  [join [lmap cell $valid_flops { get_full_name $cell }] {, }]"
set starts [lsort -unique [lmap row [concat $broadcast(max) $broadcast(min)] { lindex [split [lindex $row 3] /] 0 }]]
puts "Broadcast    from $broadcast_start, [llength $starts] registers (first [lindex $starts 0]),"
puts "             to [llength $coefficient_flops] coefficient registers in [llength $channels] channels"
puts ""
puts [format "%-12s %-42s %9s %10s %10s" group part endpoints setup_ns hold_ns]
foreach row $table { puts [format "%-12s %-42s %9d %10s %10s" {*}$row] }
puts ""

set summary {}
foreach row [lsearch -all -inline -exact -index 1 $table all] {
    lappend summary "[lindex $row 0] [lindex $row 2] endpoints setup [lindex $row 3] hold [lindex $row 4]"
}
if {[llength $misses]} {
    fail "$corner corner: [join $misses {; }]"
}
puts "report_enable_broadcast: PASS, $corner corner: [join $summary {, }]"

} message]} {
    fail "[lindex [split $message \n] 0]"
}
exit 0
