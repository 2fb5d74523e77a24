#!/bin/sh
# ==============================================================================
# report_clock_tree.tcl
# Clock tree levels, cells, gates and power
# ==============================================================================
# The lines below run this file under OpenROAD, with the arguments in the \
# environment and a time limit. Tcl reads them as part of this comment. \
[ $# -eq 5 ] || { echo "report_clock_tree: FAIL, usage: $0 ODB SDC slow|fast|typ SPEF SIGNOFF_RUN"; exit 2; }
# \
limit=${TREE_TIMEOUT:-3600}
# \
TREE_ODB=$1 TREE_SDC=$2 TREE_CORNER=$3 TREE_SPEF=$4 TREE_SIGNOFF=$5 timeout "$limit" openroad -threads 4 -no_init -no_splash -exit "$0"
# \
status=$?
# \
[ $status -ne 124 ] || { echo "report_clock_tree: FAIL, timed out after $limit s"; exit 1; }
# \
[ $status -le 1 ] || echo "report_clock_tree: FAIL, openroad exited with $status"
# \
[ $status -eq 0 ] && exit 0 || exit 1

# ------------------------------------------------------------------------------
# Names and limits
# ------------------------------------------------------------------------------

set clocks         {clk_core clk_apb}
set sram_cells     RM_IHPSG13_*
set sram_clock_pin A_CLK
set gate_cells     {^sg13g2_s?lgcp_}
set gate_clock_pin CLK
set delay_cells    sg13g2_dly*
set power_margin   0.01
set farthest_count 10

set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}

# Name classes in match order, so the tree builder's numbered buffers come
# after the named ones that also start with clkbuf_.
set name_classes {
    clkbuf_h<n>*    {^clkbuf_h\d+_}
    clkbuf_repeat*  {^clkbuf_repeat_}
    clkbuf_trunk*   {^clkbuf_trunk_}
    clkbuf_tap*     {^clkbuf_tap_}
    clkbuf_local*   {^clkbuf_local_}
    clkbuf_gate*    {^clkbuf_gate_}
    clkbuf_free*    {^clkbuf_free_}
    clkbuf_mid*     {^clkbuf_mid_}
    clkbuf_regs*    {^clkbuf_regs_}
    clkbuf_leaf*    {^clkbuf_leaf_}
    clkbuf_balance* {^clkbuf_balance_}
    clkbuf_skew*    {^clkbuf_skew_}
    clkbuf_wide*    {^clkbuf_wide_}
    clkbuf_sram*    {^clkbuf_sram_}
    clkbuf_split*   {^clkbuf_split_}
    clkbuf_<n>*     {^clkbuf_\d+_}
    delaybuf*       {^delaybuf_}
    clkload*        {^clkload\d}
    wire*           {^wire\d}
}

proc fail {message} {
    puts "report_clock_tree: FAIL, $message"
    exit 1
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

proc rule {width} {
    return [string repeat - $width]
}

proc cell_kind {master} {
    if {[dict exists $::cell_kinds $master]} { return [dict get $::cell_kinds $master] }
    set kind other
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {[string match $::sram_cells $master]} {
        set kind sram
    } elseif {[regexp $::gate_cells $master]} {
        set kind gate
    } elseif {[string match $::delay_cells $master]} {
        set kind delay
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
        set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
        set kind inverter
    }
    dict set ::cell_kinds $master $kind
    return $kind
}
set cell_kinds {}

proc name_class {name kind} {
    if {$kind eq "gate"} { return "clock gates" }
    foreach {class pattern} $::name_classes {
        if {[regexp $pattern $name]} { return $class }
    }
    return others
}

proc centre {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set start_time [clock seconds]
if {[catch {

# ------------------------------------------------------------------------------
# Sign-off power outputs
# ------------------------------------------------------------------------------

# The power files are read before the database, so a wrong run folder fails
# in seconds.
foreach name {TREE_SIGNOFF TREE_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set signoff_dir $::env(TREE_SIGNOFF)
set report_file [file join $signoff_dir report.json]
set power_file  [file join $signoff_dir power instances.tsv]
set group_file  [file join $signoff_dir power clocks.log]
foreach file [list $report_file $power_file $group_file] {
    if {![file readable $file]} { fail "$file is missing" }
}
if {![dict exists $corner_names $::env(TREE_CORNER)]} { fail "corner must be slow, fast or typ, not '$::env(TREE_CORNER)'" }
set corner_name [dict get $corner_names $::env(TREE_CORNER)]

# Sign-off figures
set in [open $report_file]
set report_text [read $in]
close $in
set figure_keys [list clock_power_mw power_mw clock_skew_ns]
foreach clock $clocks { lappend figure_keys clock_arrival_${clock}_func_${corner_name}_ns }
foreach key $figure_keys {
    if {![regexp "\"$key\": (\[-+0-9.eE\]+)," $report_text -> value] || ![string is double -strict $value]} {
        fail "$key is not in $report_file"
    }
    set signoff($key) $value
}

# Power group of each instance
set in [open $group_file]
set clock_group {}
set sequential_group {}
set group_clocks {}
set finished 0
set line_number 0
while {[gets $in line] >= 0} {
    incr line_number
    if {[regexp {^GROUP clock (\S+)$} $line -> name]} {
        dict set clock_group $name 1
    } elseif {[regexp {^GROUP sequential (\S+)$} $line -> name]} {
        dict set sequential_group $name 1
    } elseif {[regexp {^CLOCK (\S+) (\S+) (\d+)$} $line -> port period registers]} {
        dict set group_clocks $port $registers
    } elseif {$line eq "SCRIPT FINISHED"} {
        set finished 1
    } else {
        fail "$group_file line $line_number not read: '[string range $line 0 79]'"
    }
}
close $in
if {!$finished} { fail "$group_file ends before SCRIPT FINISHED" }
if {![dict size $clock_group]} { fail "$group_file lists no clock group" }
foreach clock $clocks {
    if {![dict exists $group_clocks $clock]} { fail "$group_file names no clock $clock" }
}

# Power per instance, W
set in [open $power_file]
set header [gets $in]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$power_file header not read: '[string range $header 0 79]'"
}
set line_number 1
set file_total 0.0
while {[gets $in line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} { fail "$power_file line $line_number not read: '[string range $line 0 79]'" }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} { fail "$power_file line $line_number not read: '[string range $line 0 79]'" }
    }
    set power($name) [list $cell $internal $switching $leakage $total]
    set file_total [expr {$file_total + $total}]
}
close $in
set power_rows [expr {$line_number - 1}]
if {abs($file_total * 1e3 - $signoff(power_mw)) > $power_margin * $signoff(power_mw)} {
    fail "$power_file adds up to [mw $file_total] mW, sign-off's power_mw is [format %.3f $signoff(power_mw)] mW"
}

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------

if {![info exists ::env(TREE_SPEF)] || $::env(TREE_SPEF) eq ""} { fail "TREE_SPEF is not set" }
set variable_prefix     TREE
set clock_tree_required 1
source [file join [file dirname [info script]] session.tcl]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

set database_rows [llength [$block getInsts]]
if {$database_rows != $power_rows} {
    fail "$power_file holds $power_rows instances, the database $database_rows"
}

# Register clock pins
set register_pins {}
foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] 1 }

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

# A cell's level counts the tree cells from the port down to it, itself
# included, so a flop's level is the number of tree cells above it. A buffer
# or inverter whose output drives nothing is a dummy load.
set tree {}
foreach clock $clocks {
    set flops($clock) {}
    set srams($clock) {}
    set others($clock) {}
}
foreach clock $clocks {
    set port_net [get_nets -quiet [[[$block findBTerm $clock] getNet] getName]]
    if {$port_net eq ""} { fail "clock port $clock drives no net" }
    set queue [list [list $port_net 0 {}]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net level gates
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set name [plain [get_full_name $cell]]
            set master [get_property $cell ref_name]
            set kind [cell_kind $master]
            set port_name [get_property $pin lib_pin_name]

            if {$kind eq "sram" && $port_name eq $sram_clock_pin} {
                lappend srams($clock) [list $name $pin $level]
                continue
            }
            if {$kind ni {buffer inverter delay gate} || ($kind eq "gate" && $port_name ne $gate_clock_pin)} {
                if {[dict exists $register_pins [get_full_name $pin]]} {
                    lappend flops($clock) [dict create name $name pin $pin level $level gates $gates centre [centre $cell]]
                } else {
                    lappend others($clock) [plain [get_full_name $pin]]
                }
                continue
            }
            if {[dict exists $tree $name]} { fail "$name is reached twice" }

            set output [lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0]
            set next [expr {$output eq "" ? "NULL" : [$output net]}]
            set loads 0
            if {$next ne "NULL"} {
                foreach load [get_pins -quiet -of_objects $next] {
                    if {[get_property $load direction] eq "input"} { incr loads }
                }
            }
            if {!$loads} {
                set role load
            } elseif {$kind eq "gate"} {
                set role gate
            } else {
                set role buffer
            }
            dict set tree $name [dict create clock $clock level [expr {$level + 1}] master $master kind $kind \
                                     role $role gates $gates net $next input $pin centre [centre $cell]]
            if {$role eq "gate"} {
                lappend queue [list $next [expr {$level + 1}] [concat $gates [list $name]]]
            } elseif {$role eq "buffer"} {
                lappend queue [list $next [expr {$level + 1}] $gates]
            }
        }
    }
    if {![llength $flops($clock)]} { fail "$clock reaches no flop" }
    set register_count [expr {[llength $flops($clock)] + [llength $srams($clock)]}]
    if {$register_count != [dict get $group_clocks $clock]} {
        fail "$clock reaches $register_count registers, sign-off counted [dict get $group_clocks $clock]"
    }
}

puts ""
puts "Clock tree of [file tail $odb_file], $corner corner ($parasitics)"

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

puts ""
puts "Insertion delay at register clock pins, late rise arrival, ns"
puts ""
puts [format "%-9s %-12s %6s %7s %7s %7s %7s %12s" clock pins count min mean max skew signoff_mean]
puts [rule 74]
set sram_total 0
foreach clock $clocks {

    # Flops
    set arrivals {}
    foreach flop $flops($clock) {
        set arrival [get_property [dict get $flop pin] arrival_max_rise]
        if {![string is double -strict $arrival]} { fail "no clock arrival at [dict get $flop name]" }
        lappend arrivals $arrival
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set skew($clock) [expr {$high - $low}]
    set insertion($clock) [mean $arrivals]
    puts [format "%-9s %-12s %6d %7.3f %7.3f %7.3f %7.3f %12.3f" $clock flops [llength $arrivals] $low \
              $insertion($clock) $high $skew($clock) $signoff(clock_arrival_${clock}_func_${corner_name}_ns)]

    # SRAMs
    if {![llength $srams($clock)]} continue
    set arrivals {}
    foreach sram $srams($clock) {
        set arrival [get_property [lindex $sram 1] arrival_max_rise]
        if {![string is double -strict $arrival]} { fail "no clock arrival at [lindex $sram 0]" }
        lappend arrivals $arrival
    }
    puts [format "%-9s %-12s %6d %7.3f %7.3f %7.3f %7.3f %12s" $clock "SRAM $sram_clock_pin" [llength $arrivals] \
              [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] \
              [format %.3f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]] -]
    incr sram_total [llength $arrivals]
}
if {!$sram_total} { fail "no SRAM clock pin was found" }

# Sign-off quotes arrivals without the SDC's late derate, so its figures are
# shown with their ratio to these rather than checked against them. Its
# clock_skew_ns is a slow corner figure.
puts ""
puts [format "Sign-off's mean arrival of clk_core is %.3f times the mean above." \
          [expr {$signoff(clock_arrival_clk_core_func_${corner_name}_ns) / $insertion(clk_core)}]]
if {$corner eq "slow"} {
    puts [format "Sign-off's clock_skew_ns is %.3f ns, %.3f times the clk_core skew above." \
              $signoff(clock_skew_ns) [expr {$signoff(clock_skew_ns) / $skew(clk_core)}]]
}

# ------------------------------------------------------------------------------
# Tree levels
# ------------------------------------------------------------------------------

puts ""
puts "Tree levels from the port to each flop (buffers, inverters, delay cells, gates)"
puts ""
set deepest 0
foreach clock $clocks {
    set histogram($clock) {}
    foreach flop $flops($clock) { dict incr histogram($clock) [dict get $flop level] }
    foreach sram $srams($clock) { set deepest [expr {max($deepest, [lindex $sram 2])}] }
    set deepest [expr {max($deepest, [tcl::mathfunc::max {*}[dict keys $histogram($clock)]])}]
}
puts [format "%-6s %10s %10s" levels {*}$clocks]
puts [rule 28]
for {set level 0} {$level <= $deepest} {incr level} {
    set counts [lmap clock $clocks { expr {[dict exists $histogram($clock) $level] ? [dict get $histogram($clock) $level] : 0} }]
    if {[tcl::mathop::+ {*}$counts] == 0} continue
    puts [format "%-6d %10d %10d" $level {*}$counts]
}
puts ""
puts [format "%-44s %s" "SRAM clock pin" levels]
puts [rule 51]
foreach clock $clocks {
    foreach sram [lsort -index 0 $srams($clock)] { puts [format "%-44s %6d" [lindex $sram 0] [lindex $sram 2]] }
}

# ------------------------------------------------------------------------------
# Cells by level and master
# ------------------------------------------------------------------------------

if {![dict size $tree]} { fail "no clock tree cell was found" }
foreach clock $clocks {
    set table {}
    set pairs {}
    set top 0
    dict for {name cell} $tree {
        if {[dict get $cell clock] ne $clock} continue
        dict incr table [list [dict get $cell role] [dict get $cell master] [dict get $cell level]]
        dict set pairs [list [dict get $cell role] [dict get $cell master]] 1
        set top [expr {max($top, [dict get $cell level])}]
    }
    set columns {}
    foreach role {buffer gate load} {
        foreach column [lsort -index 1 [dict keys $pairs]] {
            if {[lindex $column 0] eq $role} { lappend columns $column }
        }
    }
    set tree_columns [llength [lsearch -all -inline -not -index 0 $columns load]]
    set row_format "%-6s[string repeat { %8s} [llength $columns]] %7s"
    set width [expr {14 + 9 * [llength $columns]}]

    puts ""
    puts "Clock network cells of $clock by level and master"
    puts ""
    set groups [lrepeat [llength $columns] ""]
    set groups [lreplace $groups 0 0 tree]
    if {$tree_columns < [llength $columns]} { set groups [lreplace $groups $tree_columns $tree_columns dummy] }
    puts [string trimright [format $row_format "" {*}$groups ""]]
    puts [format $row_format level {*}[lmap column $columns { string map {sg13g2_ {}} [lindex $column 1] }] total]
    puts [rule $width]
    set totals [lrepeat [llength $columns] 0]
    for {set level 1} {$level <= $top} {incr level} {
        set counts [lmap column $columns {
            expr {[dict exists $table [list {*}$column $level]] ? [dict get $table [list {*}$column $level]] : 0}
        }]
        set totals [lmap total $totals count $counts { expr {$total + $count} }]
        if {[tcl::mathop::+ {*}$counts] == 0} continue
        puts [format $row_format $level {*}$counts [tcl::mathop::+ {*}$counts]]
    }
    puts [rule $width]
    puts [format $row_format all {*}$totals [tcl::mathop::+ {*}$totals]]
}

# ------------------------------------------------------------------------------
# Cells by master and name class
# ------------------------------------------------------------------------------

puts ""
puts "Clock network cells by master"
puts ""
set by_master {}
dict for {name cell} $tree {
    set key [list [dict get $cell master] [dict get $cell kind]]
    dict update by_master $key counts {
        if {![info exists counts]} { set counts {tree 0 load 0} }
        dict incr counts [expr {[dict get $cell role] eq "load" ? "load" : "tree"}]
    }
}
puts [format "%-18s %-9s %7s %7s %7s" master kind tree dummy total]
puts [rule 52]
set sums {tree 0 load 0}
foreach key [lsort -index 0 [dict keys $by_master]] {
    set counts [dict get $by_master $key]
    puts [format "%-18s %-9s %7d %7d %7d" {*}$key [dict get $counts tree] [dict get $counts load] \
              [expr {[dict get $counts tree] + [dict get $counts load]}]]
    dict incr sums tree [dict get $counts tree]
    dict incr sums load [dict get $counts load]
}
puts [rule 52]
puts [format "%-18s %-9s %7d %7d %7d" all "" [dict get $sums tree] [dict get $sums load] \
          [expr {[dict get $sums tree] + [dict get $sums load]}]]

puts ""
puts "Clock network cells by name class"
puts ""
set by_class {}
dict for {name cell} $tree {
    dict incr by_class "[name_class $name [dict get $cell kind]],[dict get $cell clock]"
}
puts [format "%-16s %9s %9s %9s" class {*}$clocks total]
puts [rule 46]
foreach class [concat [dict keys $name_classes] [list "clock gates" others]] {
    set counts [lmap clock $clocks { expr {[dict exists $by_class "$class,$clock"] ? [dict get $by_class "$class,$clock"] : 0} }]
    puts [format "%-16s %9d %9d %9d" $class {*}$counts [tcl::mathop::+ {*}$counts]]
}

# Loads off the tree, such as antenna diodes
foreach clock $clocks {
    if {![llength $others($clock)]} continue
    puts ""
    puts "Other loads on $clock nets ([llength $others($clock)]): [join [lrange $others($clock) 0 4] {, }]"
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

set gates {}
dict for {name cell} $tree {
    if {[dict get $cell role] ne "gate"} continue
    dict set gates $name 1
    set gate_centres($name) {}
    set gate_levels($name) {}
    set gate_flops($name) 0
    set gate_buffers($name) 0
    set gate_all_buffers($name) 0
}
if {![dict size $gates]} { fail "no clock gate was found" }

# Flops and buffers below each gate
foreach clock $clocks {
    foreach flop $flops($clock) {
        set above [dict get $flop gates]
        foreach gate $above {
            lappend gate_centres($gate) [dict get $flop centre]
            lappend gate_levels($gate) [expr {[dict get $flop level] - [dict get $tree $gate level]}]
        }
        if {[llength $above] && [dict get $flop level] == [dict get $tree [lindex $above end] level]} {
            incr gate_flops([lindex $above end])
        }
    }
}
dict for {name cell} $tree {
    if {[dict get $cell role] ne "buffer"} continue
    set above [dict get $cell gates]
    foreach gate $above { incr gate_all_buffers($gate) }
    if {[llength $above] && [dict get $cell level] == [dict get $tree [lindex $above end] level] + 1} {
        incr gate_buffers([lindex $above end])
    }
}

# Distance is Manhattan, from the gate's centre to the centroid of every flop
# below it.
set rows {}
foreach name [dict keys $gates] {
    set centres $gate_centres($name)
    if {![llength $centres]} { fail "clock gate $name drives no flop" }
    lassign [dict get $tree $name centre] x y
    set distance [expr {abs($x - [mean [lmap point $centres { lindex $point 0 }]]) + abs($y - [mean [lmap point $centres { lindex $point 1 }]])}]
    lappend rows [list $name [dict get $tree $name clock] $gate_flops($name) [llength $centres] \
                      $gate_buffers($name) $gate_all_buffers($name) \
                      [tcl::mathfunc::min {*}$gate_levels($name)] [tcl::mathfunc::max {*}$gate_levels($name)] $distance]
}
set rows [lsort -real -decreasing -index 8 $rows]

puts ""
puts "Clock gates: distance to the centroid of their flops (um), fanout and levels below"
puts ""
puts [format "%-9s %6s %9s %9s %9s %9s" clock gates mean_um max_um flops buffers]
puts [rule 56]
foreach clock $clocks {
    set subset [lsearch -all -inline -index 1 $rows $clock]
    if {![llength $subset]} continue
    puts [format "%-9s %6d %9.1f %9.1f %9d %9d" $clock [llength $subset] [mean [lmap row $subset { lindex $row 8 }]] \
              [tcl::mathfunc::max {*}[lmap row $subset { lindex $row 8 }]] \
              [tcl::mathop::+ {*}[lmap row $subset { lindex $row 3 }]] [tcl::mathop::+ {*}[lmap row $subset { lindex $row 5 }]]]
}

# Most levels below a gate
set levels_below {}
foreach row $rows { dict incr levels_below [lindex $row 7] }
puts ""
puts [format "%-22s %6s" "most levels below" gates]
puts [rule 29]
foreach level [lsort -integer [dict keys $levels_below]] { puts [format "%-22d %6d" $level [dict get $levels_below $level]] }

# Farthest gates, then every gate
set name_width [tcl::mathfunc::max {*}[lmap row $rows { string length [lindex $row 0] }]]
set gate_format "%3s %-${name_width}s %-8s %6s %6s %6s %6s %4s %4s %8s"
set gate_header [format $gate_format "" gate clock flops f_all bufs b_all lmin lmax um]
puts ""
puts "The $farthest_count gates farthest from their flops (flops and bufs: direct, f_all and b_all: all below)"
puts ""
puts $gate_header
puts [rule [string length $gate_header]]
set rank 0
foreach row [lrange $rows 0 [expr {$farthest_count - 1}]] {
    puts [format $gate_format [incr rank] [lindex $row 0] {*}[lrange $row 1 7] [format %.1f [lindex $row 8]]]
}

puts ""
puts "Every clock gate, farthest first"
puts ""
puts $gate_header
puts [rule [string length $gate_header]]
set rank 0
foreach row $rows {
    puts [format $gate_format [incr rank] [lindex $row 0] {*}[lrange $row 1 7] [format %.1f [lindex $row 8]]]
}

# ------------------------------------------------------------------------------
# Clock power
# ------------------------------------------------------------------------------

# Power files against the tree
set missing [lmap name [dict keys $clock_group] { if {[dict exists $tree $name]} continue; set name }]
set unlisted [lmap name [dict keys $tree] { if {[dict exists $clock_group $name]} continue; set name }]
if {[llength $missing] || [llength $unlisted]} {
    fail "sign-off's clock group and the tree differ: [llength $missing] group cells not on the tree\
          (first '[lindex $missing 0]'), [llength $unlisted] tree cells not in the group (first '[lindex $unlisted 0]')"
}
set register_names [concat {*}[lmap clock $clocks {
    concat [lmap flop $flops($clock) { dict get $flop name }] [lmap sram $srams($clock) { lindex $sram 0 }]
}]]
foreach name $register_names {
    if {![dict exists $sequential_group $name]} { fail "$name is not in sign-off's sequential group" }
}
foreach name [concat [dict keys $tree] $register_names] {
    if {![info exists power($name)]} { fail "$name is not in $power_file" }
}
dict for {name cell} $tree {
    if {[lindex $power($name) 0] ne [dict get $cell master]} {
        fail "$name is [dict get $cell master] in the database but [lindex $power($name) 0] in $power_file"
    }
}

# Internal power by role, and switching power of each net split by its wire
# capacitance and the pin capacitance of each class of load
set parts {buffer 0.0 gate 0.0 load 0.0 wire 0.0 flop_pins 0.0 sram_pins 0.0 tree_pins 0.0 load_pins 0.0 other_pins 0.0 leakage 0.0}
set wire_total 0.0
set pin_total 0.0
dict for {name cell} $tree {
    lassign $power($name) master internal switching leakage
    dict set parts [dict get $cell role] [expr {[dict get $parts [dict get $cell role]] + $internal}]
    dict set parts leakage [expr {[dict get $parts leakage] + $leakage}]
    if {$switching == 0.0} continue

    set net [dict get $cell net]
    if {$net eq "NULL"} { fail "$name has switching power but drives no net" }
    set wire [$net wire_capacitance $scene max]
    set classes {flop_pins 0.0 sram_pins 0.0 tree_pins 0.0 load_pins 0.0 other_pins 0.0}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set port [$pin liberty_port]
        if {$port eq "NULL"} { fail "no Liberty pin for [get_full_name $pin]" }
        set load_name [plain [get_full_name [get_cells -of_objects $pin]]]
        if {[dict exists $tree $load_name] && [dict get $tree $load_name input] eq $pin} {
            set class [expr {[dict get $tree $load_name role] eq "load" ? "load_pins" : "tree_pins"}]
        } elseif {[dict exists $register_pins [get_full_name $pin]]} {
            set class [expr {[string match $sram_cells [get_property [get_cells -of_objects $pin] ref_name]] ? "sram_pins" : "flop_pins"}]
        } else {
            set class other_pins
        }
        dict set classes $class [expr {[dict get $classes $class] + [$port capacitance $scene max]}]
    }
    set pins [tcl::mathop::+ {*}[dict values $classes]]
    if {$wire + $pins <= 0.0} { fail "net of $name has no capacitance" }
    set wire_total [expr {$wire_total + $wire}]
    set pin_total [expr {$pin_total + $pins}]
    dict set parts wire [expr {[dict get $parts wire] + $switching * $wire / ($wire + $pins)}]
    dict for {class capacitance} $classes {
        dict set parts $class [expr {[dict get $parts $class] + $switching * $capacitance / ($wire + $pins)}]
    }
}

# Flops' own internal power
set flop_internal 0.0
foreach clock $clocks {
    foreach flop $flops($clock) { set flop_internal [expr {$flop_internal + [lindex $power([dict get $flop name]) 1]}] }
}

# Power table
set lines {
    buffer     "tree buffers and inverters, internal"
    gate       "clock gates, internal"
    load       "dummy loads, internal"
    wire       "clock nets, wire switching"
    flop_pins  "clock nets, flop clock pins"
    sram_pins  "clock nets, SRAM clock pins"
    tree_pins  "clock nets, buffer and gate inputs"
    load_pins  "clock nets, dummy load inputs"
    other_pins "clock nets, other pins"
    leakage    "clock cells, leakage"
}
set network_sum [tcl::mathop::+ {*}[dict values $parts]]

puts ""
puts "Clock power at the typical corner on sign-off's workload ([file tail $power_file]),"
puts "switching split by $corner corner capacitance: wire [format %.1f [expr {$wire_total * 1e12}]] pF,\
      pins [format %.1f [expr {$pin_total * 1e12}]] pF"
puts ""
puts [format "%-40s %9s %7s" part mW share]
puts [rule 58]
dict for {key label} $lines {
    puts [format "%-40s %9s %6.1f%%" $label [mw [dict get $parts $key]] [expr {100.0 * [dict get $parts $key] / $network_sum}]]
}
puts [rule 58]
puts [format "%-40s %9s" "clock network, sum" [mw $network_sum]]
puts [format "%-40s %9.3f" "sign-off clock_power_mw" $signoff(clock_power_mw)]
set difference [expr {$network_sum * 1e3 - $signoff(clock_power_mw)}]
puts [format "%-40s %8.2f%%" "difference" [expr {100.0 * $difference / $signoff(clock_power_mw)}]]
puts ""
puts [format "%-40s %9s" "flops, own internal (sequential group)" [mw $flop_internal]]

# Sum against sign-off
if {abs($difference) > $power_margin * $signoff(clock_power_mw)} {
    fail "clock network power adds up to [mw $network_sum] mW, sign-off's clock_power_mw is [format %.3f $signoff(clock_power_mw)] mW"
}

puts ""
puts [format "report_clock_tree: PASS, %s corner, clk_core %d flops at %.3f ns mean, skew %.3f ns, %d clock cells, %d gates, clock power %s mW against %.3f mW, %d s" \
          $corner [llength $flops(clk_core)] $insertion(clk_core) $skew(clk_core) [dict size $tree] [dict size $gates] \
          [mw $network_sum] $signoff(clock_power_mw) [expr {[clock seconds] - $start_time}]]

} message]} {
    fail "[lindex [split $message \n] 0]"
}
exit 0
