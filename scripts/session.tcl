# ==============================================================================
# session.tcl
# Database, views and parasitics for one corner
# ==============================================================================

# The sourcing script defines fail and sets variable_prefix, the prefix of
# its argument variables, and clock_tree_required.

# ------------------------------------------------------------------------------
# Arguments and views
# ------------------------------------------------------------------------------

foreach name [list ${variable_prefix}_ODB ${variable_prefix}_SDC ${variable_prefix}_CORNER FLOW_HOME] {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set odb_file  $::env(${variable_prefix}_ODB)
set sdc_file  $::env(${variable_prefix}_SDC)
set corner    $::env(${variable_prefix}_CORNER)
set spef_file $::env(${variable_prefix}_SPEF)

set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch -- $corner {
    slow {
        set libraries [list sg13g2_stdcell_slow_1p08V_125C.lib \
                           RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                           RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
    }
    fast {
        # The SRAM views of the kit stop at -55 C, the cells at -40 C.
        set libraries [list sg13g2_stdcell_fast_1p32V_m40C.lib \
                           RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                           RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
    }
    typ {
        set libraries [list sg13g2_stdcell_typ_1p20V_25C.lib \
                           RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                           RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]
    }
    default { fail "corner must be slow, fast or typ, not '$corner'" }
}

foreach file [concat [list $odb_file $sdc_file] [lmap name $libraries { file join $lib_dir $name }]] {
    if {![file readable $file]} { fail "$file is missing" }
}
if {$spef_file ne "" && ![file readable $spef_file]} { fail "$spef_file is missing" }

set_thread_count 4
foreach name $libraries { read_liberty [file join $lib_dir $name] }
read_db $odb_file
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock tree and parasitics
# ------------------------------------------------------------------------------

# The tree counts as built when no register clock pin is within one buffer of
# the clock port, so an input buffer alone does not switch the SDC over.
proc buffer_depth {net depth} {
    set least 1000
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {$cell ne "" && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && $depth < 20} {
                    set least [expr {min($least, [buffer_depth [$out getNet] [expr {$depth + 1}]])}]
                }
            }
        } else {
            return $depth
        }
    }
    return $least
}

set ::clock_tree_built 1
foreach clock {clk_core clk_apb} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "clock port $clock is missing" }
    if {[buffer_depth [$port getNet] 0] < 2} {
        if {$clock_tree_required} { fail "$clock has no clock tree in $odb_file" }
        set ::clock_tree_built 0
    }
}

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF [file tail $spef_file]"
} else {
    # A script that takes databases from before the clock tree checks that
    # every cell is placed, since the placement estimate can't time the rest.
    if {!$clock_tree_required} {
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} { fail "[$inst getName] is not placed and no SPEF was given" }
        }
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

read_sdc $sdc_file

# Loads set by the SDC after the parasitics are timed wrongly until these are
# read again, so they are read a second time.
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}
