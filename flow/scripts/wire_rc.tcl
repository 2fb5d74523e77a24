# ============================================================================
# wire_rc.tcl  Layer parasitics for routed estimates, fitted to extraction
# ============================================================================

# The platform puts Metal5 at 0.086 fF/um, half of what OpenRCX extracts on
# this block, so long nets routed round the macros on Metal5 looked fast
# until they were extracted. These values (kohm/um, pF/um) are a least-squares
# fit to the nominal extraction of 17,862 routed nets of the block. The
# capacitance is scaled by 1.12 at the slow corner and by 0.88 at the fast
# corner, as in the corner extraction.
foreach {layer resistance capacitance} {
  Metal2  3.16e-3  1.61e-4
  Metal3  1.51e-3  1.46e-4
  Metal4  0.79e-3  1.45e-4
  Metal5  0.72e-3  1.80e-4
} {
  set_layer_rc -layer $layer -corner slow -resistance $resistance \
    -capacitance [expr { $capacitance * 1.12 }]
  set_layer_rc -layer $layer -corner fast -resistance $resistance \
    -capacitance [expr { $capacitance * 0.88 }]
}
