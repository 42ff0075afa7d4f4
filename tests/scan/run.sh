#!/usr/bin/env bash
# ============================================================================
# run.sh: scan shift simulation of the stitched netlist
# ============================================================================
set -euo pipefail

usage() {
  echo "usage: $0 [--netlist FILE] [--chains FILE] [--seed N] [--break-chain N [--break-pin SI|SE]]" >&2
  exit 2
}

root=$(realpath "$(dirname "$0")/../..")
netlist=$root/build/dte/final.v
chain_file=$root/build/dte/scan_chains.txt
seed=1
break_chain=""
break_pin=SI
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --netlist)     netlist=$(realpath -m "$2") ;;
    --chains)      chain_file=$(realpath -m "$2") ;;
    --seed)        seed=$2 ;;
    --break-chain) break_chain=$2 ;;
    --break-pin)   break_pin=$2 ;;
    *)             usage ;;
  esac
  shift 2
done

cd "$root"
start=$(date +%s)

if [ ! -f "$netlist" ]; then
  echo "scan: no netlist at $netlist"
  echo "SCAN FAIL"
  exit 1
fi
chain_option=()
if [ -f "$chain_file" ]; then
  chain_option=(--chain-file "$chain_file")
else
  echo "scan: no chain list at $chain_file, lengths are checked against the netlist only"
fi

run=shift
[ -z "$break_chain" ] || run=broken_${break_chain}_$break_pin
build=build/scan/$run
mkdir -p "$(readlink -m "$build")"

# Cell models
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
python3 tests/scan/cell_models.py --netlist "$netlist" --output "$build/cells.sv" \
  --liberty "$kit/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*" \
  --liberty "$kit/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*" \
  --liberty "$kit/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*" \
  --liberty "$kit/fakeregfile_128x64.lib"

# Broken copy
if [ -n "$break_chain" ]; then
  python3 -B tests/scan/chains.py --netlist "$netlist" --models "$build/cells.sv" \
    --break-chain "$break_chain" --break-pin "$break_pin" --broken "$build/broken.v"
  netlist=$build/broken.v
fi

# Chain trace
python3 -B tests/scan/chains.py --netlist "$netlist" --models "$build/cells.sv" "${chain_option[@]}" \
  --tables "$build/chain_tables.svh" --probes "$build/chain_probes.svh" --stages "$build/stages.txt"

# Build
# Flops start from random values, so the flush must clear any state. The C++
# is compiled without optimization, which saves more in the compiler than the
# simulation loses.
prepared=$(date +%s)
sources=("$build/cells.sv" "$netlist" tests/scan/scan_tb.sv)
digest=$(cat "${sources[@]}" "$build"/chain_*.svh tests/scan/run.sh | sha256sum | cut -d' ' -f1)
if [ ! -x "$build/obj/scan_tb" ] || [ "$(cat "$build/sources.sha256" 2>/dev/null)" != "$digest" ]; then
  rm -f "$build/sources.sha256"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_tb --Mdir "$build/obj" -o scan_tb -I"$build" \
    "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; echo "SCAN FAIL"; exit 1; }
  echo "$digest" > "$build/sources.sha256"
fi
built=$(date +%s)

# Run
log=$build/scan.log
"$build/obj/scan_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" "+seed=$seed" \
  "+stages=$build/stages.txt" > "$log" 2>&1 || true
grep -v -e '\$finish' -e '^- ' "$log" || true
finished=$(date +%s)
echo "scan: models and trace $((prepared - start)) s, build $((built - prepared)) s, simulation $((finished - built)) s"

grep -qx "SCAN PASS" "$log"
