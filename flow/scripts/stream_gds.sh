#!/usr/bin/env bash
# ============================================================================
# stream_gds.sh  Final DEF to GDS with KLayout
# ============================================================================

set -euo pipefail

# The .lyt names its LEFs relative to the DEF's folder. A DEF streamed from
# another folder loses its signal vias with only a warning.
tech=$BUILD_DIR/klayout.lyt
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$KLAYOUT_TECH_FILE" \
  --output "$tech" \
  --lef-files "$TECH_LEF" "$SC_LEF" $ADDITIONAL_LEFS \
  --reference-dir "$(dirname "$FINAL_DEF")" \
  --map-files "$PLATFORM_DIR/sg13g2.map"

merged=${FINAL_GDS%.gds}_merged.gds
rm -f "$FINAL_GDS" "$merged"
klayout -zz \
  -rd design_name="$DESIGN_NAME" \
  -rd in_def="$FINAL_DEF" \
  -rd in_files="$GDS_FILES" \
  -rd seal_file="" \
  -rd out_file="$merged" \
  -rd tech_file="$tech" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

"$PYTHON_EXE" "$FLOW_SCRIPTS/gds_pins.py" "$merged" "$FINAL_GDS" "$DESIGN_NAME"
rm -f "$merged"
