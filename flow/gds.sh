#!/bin/bash
# ============================================================================
# gds.sh: stream the final DEF and the cell layouts into one GDS
# ============================================================================
set -euo pipefail

build=$1
platform=$PLATFORM_DIR

# The technology file lists its LEFs relative to the DEF's folder, so it is
# written there at run time.
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
              "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
              "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
              "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
              "$platform/lef/fakeregfile_128x64.lef" \
  --reference-dir "$build"

# The SRAM view is an abstract only, with no layout to merge.
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name="$TOP" \
  -rd in_def="$build/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" \
  -rd layer_map="" \
  -rd tech_file="$build/klayout.lyt" \
  -rd out_file="$build/final.gds" \
  -r "$FLOW_HOME/util/def2stream.py"
