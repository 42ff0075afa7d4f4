#!/usr/bin/env bash
# ============================================================================
# run.sh: build and run the four-state check of dte
# ============================================================================
set -euo pipefail

usage() {
  echo "usage: $0 [--omit-reset core|cfg|atb] [--power-up together|sequential]" >&2
  exit 2
}

omit_reset=none
power_up=together
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --omit-reset) omit_reset=$2 ;;
    --power-up)   power_up=$2 ;;
    *)            usage ;;
  esac
  shift 2
done

case "$omit_reset" in
  none|core|cfg|atb) ;;
  *) usage ;;
esac

case "$power_up" in
  together|sequential) ;;
  *) usage ;;
esac

cd "$(dirname "$0")/../.."
build=build/xcheck
mkdir -p "$build"

# Elaborate
# Icarus cannot index multi-dimensional packed arrays with loop variables, as
# the encoder does, so the RTL is elaborated by Yosys first. The SRAM model is
# kept out as a black box and simulated from its own source.
rtl=(rtl/dte_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/dte_pkg.sv ] || rtl+=("$file")
done

yosys -q -l "$build/elaborate.log" -p "
  read_slang --top fakeregfile_128x64 sim/fakeregfile_128x64.sv
  blackbox fakeregfile_128x64
  read_slang --top dte ${rtl[*]}
  hierarchy -top dte
  proc
  write_verilog -noattr $build/dte_elaborated.v
"

# Build
iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb \
  "$build/dte_elaborated.v" sim/fakeregfile_128x64.sv tests/xcheck/xcheck_tb.sv \
  2>&1 | tee "$build/build.log"

# Run
log="$build/xcheck.log"
vvp -n "$build/xcheck.vvp" "+power_up=$power_up" "+omit_reset=$omit_reset" > "$log" 2>&1 || true
grep -v '\$finish called' "$log" || true

# A run that ends without its closing line has failed
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
if [ -z "$closing" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
read -r _ _ failed _ <<< "$closing"
[ "$failed" -eq 0 ]
