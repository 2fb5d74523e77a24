# ============================================================================
# synth_hier.tcl  Hierarchical synthesis for per-module cell counts
# ============================================================================

yosys -import

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $::env(DESIGN_NAME)]
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init

hierarchy -check -top $::env(DESIGN_NAME)
synth -top $::env(DESIGN_NAME)

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set slow_lib [lindex $::env(LIB_FILES) 0]
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

set constraints [file rootname $::env(SYNTH_HIER_JSON)].constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_IN_FF)"
close $channel
abc -script $::env(SCRIPTS_DIR)/abc_area.script -liberty $slow_lib {*}$dont_use \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)
opt_clean -purge

write_json $::env(SYNTH_HIER_JSON)
