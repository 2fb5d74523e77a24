# ============================================================================
# floorplan_image.tcl  Layout picture of the placed block
# ============================================================================

read_db $::env(BUILD_DIR)/7_place.odb

# The grid would hide the cells, so its layers are left out of the picture.
save_image -width 1200 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  $::env(SCANRX_ROOT)/runs/floorplan.png
