#!/bin/sh
# ==============================================================================
# spare_fit.tcl
# Spare coverage and the fit of a sample change
# ==============================================================================
# The lines below run this file under OpenROAD, with the arguments in the \
# environment and a time limit. Tcl reads them as part of this comment. \
[ $# -eq 1 ] || { echo "spare_fit: FAIL, usage: $0 ODB"; exit 2; }
# \
limit=${SPARE_FIT_TIMEOUT:-900}
# \
SPARE_FIT_ODB=$1 TMPDIR=/tmp timeout "$limit" openroad -threads 4 -no_init -no_splash -exit "$0"
# \
status=$?
# \
[ $status -ne 124 ] || { echo "spare_fit: FAIL, timed out after $limit s"; exit 1; }
# \
[ $status -le 1 ] || echo "spare_fit: FAIL, openroad exited with $status"
# \
[ $status -eq 0 ] && exit 0 || exit 1

# ------------------------------------------------------------------------------
# Limits and spare kinds
# ------------------------------------------------------------------------------

set reach_um    150
set fit_ratio   1.5
set fanout      8
set local_gates 40
set local_flops 4

set spare_masters [dict create \
    nand2 sg13g2_nand2_1   nor2  sg13g2_nor2_1   inv   sg13g2_inv_1 \
    mux2  sg13g2_mux2_1    xor2  sg13g2_xor2_1   a21oi sg13g2_a21oi_1 \
    o21ai sg13g2_o21ai_1   buf4  sg13g2_buf_4    delay sg13g2_dlygate4sd3_1 \
    diode sg13g2_antennanp flop  sg13g2_sdfrbpq_1]
set gate_kinds {nand2 nor2 inv mux2 xor2 a21oi o21ai buf4 delay}

set failures {}

proc fail {message} {
    puts "spare_fit: FAIL, $message"
    exit 1
}

proc miss {message} {
    lappend ::failures $message
    puts "MISS  $message"
}

foreach name {SPARE_FIT_ODB FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach file [list $::env(SPARE_FIT_ODB) $library] {
    if {![file readable $file]} { fail "$file is missing" }
}
if {[auto_execok yosys] eq ""} { fail "yosys is not installed" }

read_db $::env(SPARE_FIT_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {$reach_um * $units}]

# ------------------------------------------------------------------------------
# Spares and logic cells
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input is on its group's tie net and no
# output reaches a load. A spare flop counts as free with Q in its chain.
proc spare_free {inst kind} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && $kind ne "flop"} { return 0 }
        } elseif {$kind eq "flop" && $pin in {CLK SCD SCE}} {
            continue
        } elseif {$net eq "NULL" || ![regexp {^spare_g\d{3}_(low|high)_\d+$} [$net getName]]} {
            return 0
        }
    }
    return 1
}

set groups [dict create]
set spares {}
set logic {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_g(\d{3})_([a-z0-9]+)_\d+$} $name -> group kind]} {
        if {[dict exists $spare_masters $kind]} {
            # Repairs may size a spare flop like any chain flop
            set expected [dict get $spare_masters $kind]
            if {$kind eq "flop"} {
                set expected [string range $expected 0 end-1]*
            }
            if {![string match $expected [$master getName]]} {
                fail "$name is a [$master getName], not a [dict get $spare_masters $kind]"
            }
            lassign [centre $inst] x y
            set free [spare_free $inst $kind]
            lappend spares [list $group $kind $x $y $free]
            dict lappend groups $group [list $kind $x $y $free]
        }
        continue
    }
    if {[$master getType] ne "CORE"} { continue }
    lappend logic [list $name {*}[centre $inst]]
}

# A group is complete when it holds every kind, used or not.
set complete {}
foreach group [lsort [dict keys $groups]] {
    set kinds [lsort -unique [lmap member [dict get $groups $group] { lindex $member 0 }]]
    if {[llength $kinds] != [dict size $spare_masters]} {
        puts "group spare_g$group is not complete: it holds $kinds"
        continue
    }
    set xs [lmap member [dict get $groups $group] { lindex $member 1 }]
    set ys [lmap member [dict get $groups $group] { lindex $member 2 }]
    lappend complete [list $group \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
puts [format "spare groups %d, complete %d, spare cells %d, logic cells %d" \
          [dict size $groups] [llength $complete] [llength $spares] [llength $logic]]
if {[llength $complete] == 0} { fail "the database holds no complete spare group" }
if {[llength $logic] == 0} { fail "the database holds no logic cell" }

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

# Distance from a cell to a group is to the centre of the group's box.
set worst 0
set worst_cell ""
set far 0
foreach cell $logic {
    lassign $cell name x y
    set best ""
    foreach group $complete {
        lassign $group id x0 y0 x1 y1
        set distance [expr {abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$best > $worst} {
        set worst $best
        set worst_cell $name
    }
    if {$best > $reach} { incr far }
}
puts [format "coverage: nearest complete group at most %.1f um (%s), %d logic cells over %d um" \
          [expr {double($worst) / $units}] $worst_cell $far $reach_um]
if {$far > 0} { miss "coverage: $far logic cells lie over $reach_um um from a complete group" }

# ------------------------------------------------------------------------------
# Content within reach
# ------------------------------------------------------------------------------

set total_gates 0
set total_flops 0
set total_diodes 0
foreach spare $spares {
    switch -- [lindex $spare 1] {
        flop    { incr total_flops }
        diode   { incr total_diodes }
        default { incr total_gates }
    }
}
puts "spares in all groups: $total_gates gates, $total_flops flops, $total_diodes diodes"

# Each group is judged by its box first, so only groups that lie partly
# within reach are counted member by member.
set fewest_gates ""
set fewest_flops ""
foreach cell $logic {
    lassign $cell name x y
    set gates 0
    set flops 0
    foreach group $complete {
        lassign $group id x0 y0 x1 y1
        set near [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$near > $reach} { continue }
        foreach member [dict get $groups $id] {
            lassign $member kind member_x member_y
            if {abs($x - $member_x) + abs($y - $member_y) > $reach} { continue }
            if {$kind eq "flop"} {
                incr flops
            } elseif {$kind in $gate_kinds} {
                incr gates
            }
        }
    }
    if {$fewest_gates eq "" || $gates < [lindex $fewest_gates 0]} { set fewest_gates [list $gates $name] }
    if {$fewest_flops eq "" || $flops < [lindex $fewest_flops 0]} { set fewest_flops [list $flops $name] }
}
puts [format "within %d um of every logic cell: at least %d gates (%s), at least %d flops (%s)" \
          $reach_um {*}$fewest_gates {*}$fewest_flops]
if {[lindex $fewest_gates 0] < $local_gates || [lindex $fewest_flops 0] < $local_flops} {
    miss [format "a change of %d gates and %d flops does not fit within %d um of %s" \
              $local_gates $local_flops $reach_um \
              [expr {[lindex $fewest_gates 0] < $local_gates ? [lindex $fewest_gates 1] : [lindex $fewest_flops 1]}]]
}

# ------------------------------------------------------------------------------
# Sample change, synthesized from spare kinds
# ------------------------------------------------------------------------------

# The sample is the clamp of PERIOD writes with any of bits 31:20 set, which
# the RTL carries, so its size and place are known. The added logic is mapped
# on the spare gates alone. Flop, delay and diode
# are left out, since the change needs no register or hold cell.
set work [file join /tmp spare_fit_[pid]]
file mkdir $work
set channel [open $work/period_clamp.sv w]
puts $channel {module period_clamp (
    input  logic [31:0] reg_wdata,
    input  logic [19:0] write_period,
    output logic [19:0] write_period_new
);
    assign write_period_new = write_period | {20{|reg_wdata[31:20]}};
endmodule}
close $channel

set allowed {}
foreach kind {nand2 nor2 inv mux2 xor2 a21oi o21ai buf4} {
    lappend allowed [dict get $spare_masters $kind]
}
set channel [open $library]
set cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $channel]]
close $channel
set dont_use {}
foreach {line cell} $cells {
    if {$cell ni $allowed} { lappend dont_use -dont_use $cell }
}
if {[llength $dont_use] == 0} { fail "no cell read from $library" }

set channel [open $work/map.ys w]
puts $channel "read_verilog -sv $work/period_clamp.sv"
puts $channel "synth -flatten -top period_clamp"
puts $channel "abc -liberty $library $dont_use"
puts $channel "opt_clean"
puts $channel "write_blif -impltf $work/period_clamp.blif"
close $channel
if {[catch {exec yosys -q -l $work/yosys.log -s $work/map.ys} message]} {
    fail "yosys failed on the added logic: $message"
}

# Cells by type and loads by net, read from the mapped netlist
set channel [open $work/period_clamp.blif]
set text [read $channel]
close $channel
set needed [dict create]
set loads [dict create]
foreach {line cell pins} [regexp -all -inline -line {^\.subckt\s+(\S+)\s+(.*)$} $text] {
    set kind ""
    dict for {name master} $spare_masters {
        if {$master eq $cell} { set kind $name }
    }
    if {$kind eq "" || $cell ni $allowed} { fail "the mapped logic holds $cell, which is no spare kind" }
    dict incr needed $kind
    foreach pin $pins {
        lassign [split $pin =] port net
        if {$port ni {X Y}} { dict incr loads $net }
    }
}
if {[dict size $needed] == 0} { fail "yosys mapped the added logic to no cell" }

# A net over the fanout limit gets a level of buf_4, each driving at most
# eight loads, and further levels while the buffers themselves are too many.
proc buffers_for {count limit} {
    if {$count <= $limit} { return 0 }
    set level [expr {($count + $limit - 1) / $limit}]
    return [expr {$level + [buffers_for $level $limit]}]
}
dict for {net count} $loads {
    set added [buffers_for $count $fanout]
    if {$added > 0} {
        puts "net $net of the added logic has $count loads: $added buf_4"
        dict incr needed buf4 $added
    }
}
file delete -force $work

# ------------------------------------------------------------------------------
# Drivers of write_period in the database
# ------------------------------------------------------------------------------

proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 1 }
    foreach pin {CLK GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} { return 1 }
    }
    return 0
}

# Fan-in cone of the period registers' D pins, up to registers and ports
set fanin [dict create]
set queue {}
set registers 0
foreach inst [$block getInsts] {
    if {[string match {u_facet_timing.g_facet*period_reg*} [$inst getName]]} {
        incr registers
        set pin [$inst findITerm D]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
    }
}
if {$registers != 160} { fail "found $registers period register bits, not 8 x 20" }
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[sequential $inst] || [dict exists $fanin [$inst getName]]} { continue }
        dict set fanin [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
}

# Fan-out cone of the registers that hold reg_wdata[19:0], kept to the cells
# of the fan-in cone
set drivers [dict create]
set queue {}
for {set bit 0} {$bit < 20} {incr bit} {
    set net [$block findNet "reg_wdata\\\[$bit\\\]"]
    if {$net eq "NULL"} { fail "net reg_wdata\[$bit\] is missing" }
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [sequential [$iterm getInst]]} { set source [$iterm getInst] }
    }
    if {$source eq ""} { fail "no register drives reg_wdata\[$bit\]" }
    lappend queue $net
}
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![dict exists $fanin [$inst getName]] || [dict exists $drivers [$inst getName]]} { continue }
        dict set drivers [$inst getName] $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
if {[dict size $drivers] == 0} { fail "no cell lies between reg_wdata\[19:0\] and the period registers" }
puts "write_period drivers: [dict size $drivers] cells between reg_wdata\[19:0\] and the period registers"

# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

set points {}
dict for {name inst} $drivers {
    lappend points [centre $inst]
}
set available [dict create]
foreach spare $spares {
    lassign $spare group kind x y free
    if {!$free} { continue }
    foreach point $points {
        lassign $point px py
        if {abs($x - $px) + abs($y - $py) <= $reach} {
            dict incr available $kind
            break
        }
    }
}

puts ""
puts "Spares for the sample change (period clamp) within $reach_um um of the write_period drivers"
puts [format "%-8s %-22s %8s %10s %8s" kind master needed available ratio]
dict for {kind count} $needed {
    set have [expr {[dict exists $available $kind] ? [dict get $available $kind] : 0}]
    set ratio [expr {double($have) / $count}]
    puts [format "%-8s %-22s %8d %10d %8.2f" $kind [dict get $spare_masters $kind] $count $have $ratio]
    if {$ratio < $fit_ratio} {
        miss [format "fit: %s needs %d, %d within reach, ratio %.2f under %.1f" $kind $count $have $ratio $fit_ratio]
    }
}
puts ""

if {[llength $failures] > 0} {
    puts "spare_fit: FAIL, [llength $failures] figures missed"
    exit 1
}
puts "spare_fit: PASS"
