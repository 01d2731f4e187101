#!/bin/bash
# The first argument is the final netlist (default $BUILD_DIR/6_final.v, BUILD_DIR defaulting to build/flow),
# with its database and SPEF beside it, or rtl for the RTL controller alone. RTL_DIR selects another copy of
# the RTL, and OCC_BUILD another build folder (default occ beside the flow's build folder).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/flow}
out=${OCC_BUILD:-$(dirname "$build")/occ}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
netlist=${1:-$build/6_final.v}
testbench=$root/tests/occ/rbc_occ_tb.sv
periods="1000 941"
start=$SECONDS

fail() {
  echo "OCC FAIL: $1"
  echo "occ_pulse: FAIL"
  exit 1
}

for tool in iverilog vvp python3 timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$kit/$model" ] || fail "kit model $kit/$model not found"
done
if [ "$netlist" != rtl ]; then
  command -v openroad > /dev/null || fail "no openroad"
  [ -f "$netlist" ] || fail "no final netlist $netlist"
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
  stage=${netlist%.v}
  for input in "$stage.odb" "$stage.spef"; do
    [ -f "$input" ] || fail "no $input beside the netlist"
  done
fi

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/pulse_report.txt "$out"/rtl_*.txt "$out"/netlist_*.txt "$out"/*.vvp

# runs
rows=()
logs=()
simulate() {
  local name=$1 tag=$2 delays=$3 image=$4 tolerance_ps=$5
  shift 5
  local period log result phases
  for period in $periods; do
    log=$out/${name// /_}_${tag}_${period}ps.txt
    if ! timeout 900 vvp -n "$image" "+period_ps=$period" "+tolerance_ps=$tolerance_ps" "$@" > "$log" 2>&1; then
      echo "OCC FAIL: the simulation did not finish" >> "$log"
    fi
    # An SDF that annotates nothing would leave the clock path at zero delay.
    if [ "$tag" != zero ] && grep -q "^func_clk to clk_out: 0.0 ps" "$log"; then
      echo "OCC FAIL: no delay on the clock path, so the SDF was not annotated" >> "$log"
    fi
    result=FAIL
    if grep -q "^OCC PASS" "$log" && ! grep -q -E "^OCC FAIL|SDF (WARNING|ERROR)" "$log"; then
      result=PASS
    fi
    phases=$(sed -n 's/^OCC PASS.*, \([0-9]*\) phases$/\1/p' "$log")
    rows+=("$(printf "%-15s %-20s %4s ps  %5s ps  %6s  %s" "$name" "$delays" "$period" "$tolerance_ps" "${phases:--}" "$result")")
    logs+=("$log")
  done
}

# RTL controller
# The kit has Verilog models for the RVT flavour only; the L cells have the same function.
cat > "$out/asap7_l_cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module INVx1_ASAP7_75t_L (Y, A);
  output Y;
  input A;
  INVx1_ASAP7_75t_R u_cell (.Y(Y), .A(A));
endmodule
module AO22x2_ASAP7_75t_L (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;
  AO22x2_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B1(B1), .B2(B2));
endmodule
CELLS

iverilog -g2012 -o "$out/rtl.vvp" "$testbench" \
  "$rtl/rbc_occ.sv" "$rtl/rbc_sync.sv" "$rtl/rbc_clock_gate.sv" "$rtl/rbc_clock_mux.sv" \
  "$out/asap7_l_cells.v" \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  > "$out/iverilog_rtl.log" 2>&1 || { cat "$out/iverilog_rtl.log"; fail "RTL compile"; }
simulate rtl zero "zero delay" "$out/rtl.vvp" 0.1

# controllers of the final netlist
if [ "$netlist" != rtl ]; then
  # The SDF is written again only when the database, the SPEF or the script that writes it changes.
  { sha256sum "$stage.odb" "$stage.spef" "$root/tests/occ/write_sdf.tcl" "$root"/constraints/*.sdc \
      "$root/flow/settings.tcl" "$root/flow/rbc_lib.tcl"; openroad -version; } > "$out/sdf.stamp.new"
  if cmp -s "$out/sdf.stamp.new" "$out/sdf.stamp" && [ -s "$out/$(basename "$stage")_SS.sdf" ] \
      && [ -s "$out/$(basename "$stage")_FF.sdf" ]; then
    rm "$out/sdf.stamp.new"
    echo "sdf: $out/$(basename "$stage")_SS.sdf and _FF.sdf are up to date"
  else
    rm -f "$out/sdf.stamp"
    (cd "$root" && BUILD_DIR=$(dirname "$stage") SDF_STAGE=$(basename "$stage") SDF_DIR=$out \
      openroad -no_init -exit tests/occ/write_sdf.tcl) > "$out/write_sdf.log" 2>&1 \
      || { tail -n 20 "$out/write_sdf.log"; fail "SDF not written"; }
    [ "$(grep -c "^sdf: " "$out/write_sdf.log")" -eq 2 ] || { tail -n 20 "$out/write_sdf.log"; fail "SDF not written"; }
    mv "$out/sdf.stamp.new" "$out/sdf.stamp"
    grep "^sdf: " "$out/write_sdf.log"
  fi
  ss_sdf=$out/$(basename "$stage")_SS.sdf
  ff_sdf=$out/$(basename "$stage")_FF.sdf

  python3 "$root/tests/occ/controller_netlist.py" "$netlist" "$kit" "$out/netlist" SS="$ss_sdf" FF="$ff_sdf" \
    > "$out/cut.log" 2>&1 || { cat "$out/cut.log"; fail "controllers not cut from $netlist"; }
  cat "$out/cut.log"

  # The testbench sets the expected widths from the clock paths' measured delays. The 1 ps tolerance covers
  # the models' 1 ps rounding of each annotated delay.
  for controller in link core; do
    cells=("$out/netlist/occ_$controller.v" "$out/netlist/occ_cells.v")
    iverilog -g2012 -o "$out/${controller}_zero.vvp" "$testbench" "${cells[@]}" \
      > "$out/iverilog_$controller.log" 2>&1 || { cat "$out/iverilog_$controller.log"; fail "netlist compile"; }
    iverilog -g2012 -gspecify -ginterconnect -Tmax -o "$out/${controller}_SS.vvp" "$testbench" "${cells[@]}" \
      >> "$out/iverilog_$controller.log" 2>&1 || { cat "$out/iverilog_$controller.log"; fail "netlist compile"; }
    iverilog -g2012 -gspecify -ginterconnect -Tmin -o "$out/${controller}_FF.vvp" "$testbench" "${cells[@]}" \
      >> "$out/iverilog_$controller.log" 2>&1 || { cat "$out/iverilog_$controller.log"; fail "netlist compile"; }
    simulate "netlist $controller" zero "zero delay" "$out/${controller}_zero.vvp" 0.1
    simulate "netlist $controller" SS "SDF SS, max values" "$out/${controller}_SS.vvp" 1 \
      "+sdf=$out/netlist/occ_${controller}_SS.sdf"
    simulate "netlist $controller" FF "SDF FF, min values" "$out/${controller}_FF.vvp" 1 \
      "+sdf=$out/netlist/occ_${controller}_FF.sdf"
  done
fi

status=0
for row in "${rows[@]}"; do
  [[ $row == *PASS ]] || status=1
done
verdict=PASS
[ "$status" -eq 0 ] || verdict=FAIL

# report
report=$out/pulse_report.txt
short() {
  echo "${1#"$root"/}"
}
{
  echo "# written by scripts/occ_pulse.sh"
  echo "testbench: tests/occ/rbc_occ_tb.sv, every trigger phase and mode switch in 10 ps steps"
  echo "RTL controller: $(short "$rtl")/rbc_occ.sv with rbc_sync.sv, rbc_clock_gate.sv and rbc_clock_mux.sv"
  if [ "$netlist" != rtl ]; then
    echo "netlist: $(short "$netlist"), sha256 $(sha256sum "$netlist" | cut -c 1-16)"
    echo "database: $(short "$stage").odb, sha256 $(sha256sum "$stage.odb" | cut -c 1-16)"
    echo "SPEF: $(short "$stage").spef, sha256 $(sha256sum "$stage.spef" | cut -c 1-16)"
    echo "SDF SS: $(short "$ss_sdf"), written by tests/occ/write_sdf.tcl from the database and SPEF at the slow corner"
    echo "SDF FF: $(short "$ff_sdf"), the same at the fast corner"
    echo "cell models: $kit, RVT models copied for the L and SL cells, at 1 ps precision"
    sed 's/^/netlist /' "$out/cut.log"
    echo "The clock is observed at the output pin of each controller's multiplexer. The ring domain's"
    echo "multiplexer (u_ring_clock_mux) has no pulse logic and is not simulated here."
  else
    echo "netlist: not simulated (run for the RTL only)"
  fi
  echo
  printf "%-15s %-20s %7s  %8s  %6s  %s\n" run delays period tolerance phases result
  printf "%s\n" "${rows[@]}"
  for log in "${logs[@]}"; do
    echo
    echo "== $(basename "$log" .txt)"
    grep -v '\$finish called' "$log"
  done
  if [ "$netlist" != rtl ]; then
    for controller in link core; do
      echo
      echo "== cells of the $controller controller: simulated name, cell, name in the netlist"
      cat "$out/netlist/occ_${controller}_cells.txt"
    done
  fi
  echo
  echo "occ_pulse: $verdict"
} > "$report"

printf "%s\n" "${rows[@]}"
echo "report $report"
echo "run time $((SECONDS - start)) s"
echo "occ_pulse: $verdict"
exit "$status"
