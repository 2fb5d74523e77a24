# ============================================================================
# pdn.tcl  Power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

source $::env(FLOW_SCRIPTS)/settings.tcl
load_stage $::env(BUILD_DIR)/3_scan_replace.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Strap pitch. The block draws at most about 80 mW (seven SRAMs at 80 pJ an
# access in every cycle, and about 15 mW of logic), or 75 mA at 1.08 V.
# At a 75.6 um pitch about 27 TopMetal1 straps of each net cross the core, so
# one carries 2.8 mA. A 2.2 um strap (0.021 ohm/sq) along a 1400 um core has
# 13.4 ohm, and fed only at its ends its midpoint drops 2.8 mA x 13.4 / 8 =
# 4.7 mV, 0.44% of 1.08 V. The Metal1 rails between straps and the Metal5
# straps over the SRAMs add well under 1 mV, so each rail stays below 1%.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so
# horizontal Metal5 straps cross them and reach the TopMetal1 straps above.
# A 15 um pitch puts two VDD straps over the 38.8 um tall VDD! pins of the
# periphery in either orientation.
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_M5_WIDTH) \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset 5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Cells are not placed yet, so only the grid and the fixed macros are judged
# here. The placed design is checked in full after global placement.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape getTechLayer] == $top_layer } {
        error "$net has a shape on TopMetal2"
      }
    }
  }
}

write_db $::env(BUILD_DIR)/4_pdn.odb
