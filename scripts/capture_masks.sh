#!/bin/bash
# The database is the first argument (default build/flow/6_final.odb), CAPTURE_BUILD selects another build
# folder and CAPTURE_PATTERNS the number of loads (default 256). CAPTURE_DROP=N takes the N-th listed bit that
# differs between the orders off the list before the comparison, which must then fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/6_final.odb}
out=${CAPTURE_BUILD:-$root/build/capture}
drop=${CAPTURE_DROP:-0}
patterns=${CAPTURE_PATTERNS:-256}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$SECONDS

fail() {
  echo "capture_masks: FAIL ($1)"
  exit 1
}

for tool in openroad verilator python3; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
[ -f "$database" ] || fail "no database $database"
[[ "$drop" =~ ^[0-9]+$ ]] || fail "CAPTURE_DROP=$drop is not a number"
[[ "$patterns" =~ ^[1-9][0-9]*$ ]] || fail "CAPTURE_PATTERNS=$patterns is not a count"

kit_file() {
  ls "$kit"/asap7sc7p5t_"$1"_RVT_*.v 2> /dev/null | head -n 1 || true
}
kit_models=("$(kit_file AO)" "$(kit_file OA)" "$(kit_file INVBUF)" "$(kit_file SIMPLE)" "$kit/dff.v" "$kit/empty.v")
for model in "${kit_models[@]}"; do
  [ -n "$model" ] && [ -f "$model" ] || fail "kit cell models missing in $kit"
done

mkdir -p "$out"
rm -f "$out"/rbc_capture_masks.txt "$out"/chains.json "$out"/load_*.txt "$out"/unload_*.txt "$out"/pulses_*.txt \
  "$out"/capture_*.log

# netlist, chains and cell wrappers as for the shift simulation
SCAN_DB=$database SCAN_NETLIST=$out/rbc_scan.v openroad -no_init -exit "$root/tests/scan/write_netlist.tcl" \
  > "$out/write_netlist.log" 2>&1 || { tail -n 20 "$out/write_netlist.log"; fail "netlist not written"; }
[ -s "$out/rbc_scan.v" ] || fail "netlist not written"
python3 "$root/tests/scan/scan_chains.py" prepare "$out/rbc_scan.v" "$kit" "$out" || fail "chains not traced"

# mask list
python3 "$root/tests/capture/capture_masks.py" masks "$out/rbc_scan.v" "$kit" "$out" \
  "$out/rbc_capture_masks.txt" "${database#"$root"/}" || fail "mask list not written"
python3 "$root/tests/capture/capture_masks.py" pattern "$out/rbc_scan.v" "$kit" "$out" "$patterns" || fail "patterns not written"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  --Mdir "$out/obj" --top-module rbc_capture_tb -o rbc_capture -I"$out" \
  "$root/tests/capture/rbc_capture_tb.sv" "$out/rbc_scan.v" "$out/cells.v" "$root/tests/scan/cell_models.v" \
  "${kit_models[@]}" "$root"/tb/macros/*.sv \
  > "$out/verilator.log" 2>&1 || { tail -n 30 "$out/verilator.log"; fail "verilator build"; }

# Every pattern and order starts from time zero, so that the macros hold the same data at
# each capture.
for pattern in $(seq 0 $((patterns - 1))); do
  for order in link_first core_first interleaved; do
    echo "$order $pattern"
  done
done | xargs -P 4 -n 2 sh -c '"$0/obj/rbc_capture" +order=$1 +cycles=$(cat "$0/load_cycles.txt") \
  +load="$0/load_$2.txt" +ports="$0/ports.txt" +unload="$0/unload_$1_$2.txt" +pulses="$0/pulses_$1_$2.txt" \
  > "$0/capture_$1_$2.log" 2>&1' "$out" || true
for pattern in $(seq 0 $((patterns - 1))); do
  for order in link_first core_first interleaved; do
    grep -q "^capture: $order done" "$out/capture_${order}_$pattern.log" 2> /dev/null \
      || { tail -n 20 "$out/capture_${order}_$pattern.log"; fail "simulation of $order pattern $pattern"; }
  done
done

echo "database $database"
status=0
python3 "$root/tests/capture/capture_masks.py" compare "$out" "$out/rbc_capture_masks.txt" "$patterns" --drop "$drop" \
  | tee "$out/compare.log" || status=1
echo "run time $((SECONDS - start)) s"
if [ "$status" -ne 0 ]; then
  reason=$(sed -n 's/^compare: FAIL (\(.*\))$/\1/p' "$out/compare.log" | tail -n 1)
  fail "${reason:-comparison did not finish}"
fi
echo "capture_masks: PASS"
