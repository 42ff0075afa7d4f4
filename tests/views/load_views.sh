#!/usr/bin/env bash
# ============================================================================
# load_views.sh: load each hand-off view into its tool
# ============================================================================
set -uo pipefail

usage() {
  echo "usage: $0 [--views DIR] [--threads N]" >&2
  exit 2
}

root=$(realpath "$(dirname "$0")/../..")
views=$root/build/dte/views
threads=2
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --views)   views=$(realpath -m "$2") ;;
    --threads) threads=$2 ;;
    *)         usage ;;
  esac
  shift 2
done

export TOP=dte
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
python=${PYTHON_EXE:-/opt/eda/bin/python}
corners="slow:SS typical:TT fast:FF"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export WORK_DIR=$work
failed=()

# Runs one load and prints its summary lines, or on a failure the last lines
# of its log.
load() {
  local name=$1
  shift
  local log=$work/$name.log
  if "$@" > "$log" 2>&1; then
    grep '^views:' "$log" | sed "s/^views:/$name:/"
    echo "$name: loaded"
  else
    grep '^views:' "$log" | sed "s/^views:/$name:/"
    grep -v -e '^views:' -e '^ *$' -e '^Warning' "$log" | tail -n 3 | sed "s/^/$name: /"
    echo "$name: FAILED"
    failed+=("$name")
  fi
}

echo "views: $views"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

expected="$TOP.gds $TOP.lef $TOP.v ${TOP}_physical.v ${TOP}_func.sdc ${TOP}_shift.sdc"
for pair in $corners; do
  expected="$expected ${TOP}_${pair%%:*}.lib ${TOP}_${pair%%:*}.spef"
done
for file in $expected; do
  if [ -s "$views/$file" ]; then
    printf 'files: %-20s %12d bytes\n' "$file" "$(stat -L -c %s "$views/$file")"
  else
    echo "files: $file missing or empty"
    failed+=("$file")
  fi
done

# ----------------------------------------------------------------------------
# Abstract and netlists in OpenROAD
# ----------------------------------------------------------------------------

load lef_netlist env BLOCK_LEF="$views/$TOP.lef" NETLIST="$views/$TOP.v" NETLIST_KIND=logical \
  openroad -threads "$threads" -no_init -exit "$root/tests/views/load_physical.tcl"

load physical_netlist env BLOCK_LEF="" NETLIST="$views/${TOP}_physical.v" NETLIST_KIND=physical \
  openroad -threads "$threads" -no_init -exit "$root/tests/views/load_physical.tcl"

# ----------------------------------------------------------------------------
# Timing models in OpenSTA
# ----------------------------------------------------------------------------

for pair in $corners; do
  corner=${pair%%:*}
  load "liberty_$corner" env CORNER_TAG="${pair##*:}" LIBERTY="$views/${TOP}_$corner.lib" \
    sta -no_init -exit "$root/tests/views/load_liberty.tcl"
done

# ----------------------------------------------------------------------------
# Netlist with parasitics and constraints in OpenSTA
# ----------------------------------------------------------------------------

# Each SDC is read once, the func mode with the SS view and the shift mode
# with the FF view.
for pair in $corners; do
  corner=${pair%%:*}
  case "$corner" in
    slow) sdc=$views/${TOP}_func.sdc ;;
    fast) sdc=$views/${TOP}_shift.sdc ;;
    *)    sdc="" ;;
  esac
  load "parasitics_$corner" env CORNER_TAG="${pair##*:}" NETLIST="$views/$TOP.v" \
    SPEF="$views/${TOP}_$corner.spef" SDC="$sdc" \
    sta -no_init -exit "$root/tests/views/load_parasitics.tcl"
done

# ----------------------------------------------------------------------------
# Layout outline in KLayout
# ----------------------------------------------------------------------------

load gds_outline "$python" - "$views/$TOP.gds" "$views/$TOP.lef" "$TOP" <<'EOF'
import re
import sys

import klayout.db as db

gds_path, lef_path, top = sys.argv[1:4]

lef = open(lef_path).read()
macro = re.search(r"^MACRO\s+(\S+)", lef, re.M)
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.M)
if not macro or not size:
    sys.exit(f"{lef_path}: no MACRO or SIZE")
lef_width, lef_height = float(size.group(1)), float(size.group(2))
print(f"views: LEF {macro.group(1)} SIZE {lef_width:.3f} BY {lef_height:.3f} um")

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
print(f"views: GDS dbu {layout.dbu} um, top cells {' '.join(tops)}, {layout.cells()} cells")
if tops != [top] or macro.group(1) != top:
    sys.exit(f"top cell {tops} and LEF macro {macro.group(1)} are not both {top}")

box = layout.top_cell().dbbox()
print(f"views: GDS top cell box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
tolerance = 0.001
if max(abs(box.left), abs(box.bottom), abs(box.right - lef_width), abs(box.top - lef_height)) > tolerance:
    sys.exit(f"GDS outline {box} differs from the LEF SIZE {lef_width} BY {lef_height}")
print("views: GDS outline matches the LEF SIZE")
EOF

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if [ ${#failed[@]} -gt 0 ]; then
  echo "VIEWS FAIL: ${failed[*]}"
  exit 1
fi
echo "VIEWS PASS"
