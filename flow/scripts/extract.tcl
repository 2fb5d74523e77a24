# ============================================================================
# extract.tcl  Parasitics of a routed database, one SPEF per corner
# ============================================================================

# Extraction drops the router's patches from the database in memory, so this
# runs in a session of its own and writes no database.
read_db $::env(EXTRACT_DB)
file mkdir [file dirname $::env(EXTRACT_STEM)]

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The platform's rules are nominal. The kit's minimum and maximum rule sets
# lie about 12% either side, so the capacitance is scaled by that much at
# each corner. Each adjust_rc scales the extracted values, not the last
# adjusted ones.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_STEM)_slow.spef

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(EXTRACT_STEM)_fast.spef
