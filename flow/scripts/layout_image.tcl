# ============================================================================
# layout_image.tcl  Layout picture of the final block
# ============================================================================

read_db $::env(FINAL_DB)

# The TopMetal1 straps would hide the routing, so they are left out.
save_image -width 700 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  $::env(SCANRX_ROOT)/runs/layout.png
