#!/usr/bin/env bash
# Feeds the project's own flow checks one fault each, on copies of the globally placed database and of the
# constraints, and passes only if every check fails on its fault with the expected message.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
good=$(realpath "${1:-$root/build/flow/4_1_global.odb}")
out=${NEGATIVE_BUILD:-$root/build/negative}
[ -f "$good" ] || { echo "negative_checks: FAIL (no database $good)"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
missed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  local log=$out/$name.log
  if "$@" > "$log" 2>&1; then
    echo "$name: MISSED (the check passed)"
    missed=$((missed + 1))
  elif ! grep -qE "$pattern" "$log"; then
    echo "$name: MISSED (failed without '$pattern')"
    missed=$((missed + 1))
  else
    echo "$name: caught: $(grep -m1 -E "$pattern" "$log")"
  fi
}

# a damaged database in a build folder of its own
damaged() {
  local name=$1
  mkdir -p "$out/$name"
  (cd "$root" && GOOD_DB=$good BAD_DB=$out/$name/4_1_global.odb DAMAGE=$name \
    openroad -no_init -exit tests/negative/damage.tcl > "$out/$name.damage.log" 2>&1) \
    || { echo "$name: could not write the damaged database"; tail -5 "$out/$name.damage.log"; missed=$((missed + 1)); return 1; }
}

floorplan_check() {
  (cd "$root" && BUILD_DIR=$out/$1 openroad -no_init -exit scripts/check_floorplan.tcl)
}

for case in macro_orientation pin_side pin_swap chain_cross region_full; do
  damaged $case || continue
  case $case in
    macro_orientation) pattern="FAIL u_cov.u_macro is R0" ;;
    pin_side) pattern="FAIL pin req_valid is on the west edge" ;;
    pin_swap) pattern="FAIL west edge order differs at position 261: cpl_header\\[4\\] where cpl_header\\[3\\] belongs" ;;
    chain_cross) pattern="FAIL chain 0 crosses domains" ;;
    region_full) pattern="FAIL region channel is 6[5-9]\\.[0-9]% full" ;;
  esac
  expect $case "$pattern" floorplan_check $case
done

flow_check() {
  local tree=$1
  (cd "$tree" && BUILD_DIR=$out/$2 scripts/ci_flow.sh)
}

for case in macro_overlap supply_open; do
  damaged $case || continue
  case $case in
    macro_overlap) pattern="FAIL macros .* overlap" ;;
    supply_open) pattern="FAIL supply pin .*/VDD is not on VDD" ;;
  esac
  expect $case "$pattern" flow_check "$root" $case
done

# constraints: a name that matches nothing, and a clock removed so that its registers are unconstrained
for case in unmatched_name unclocked_registers; do
  tree=$out/$case/tree
  mkdir -p "$tree" "$out/$case"
  cp -r "$root/flow" "$root/constraints" "$root/scripts" "$tree/"
  ln -s "$good" "$out/$case/4_1_global.odb"
  case $case in
    unmatched_name)
      echo 'set_false_path -to [get_ports no_such_port]' >> "$tree/constraints/rbc_request.sdc"
      pattern="WARNING STA-[0-9]+\].*not found" ;;
    unclocked_registers)
      echo 'if {$rbc_mode eq "flow"} { delete_clock [get_clocks clk_ring] }' >> "$tree/constraints/rbc_ring.sdc"
      pattern="FAIL flow: check_setup reports" ;;
  esac
  expect $case "$pattern" flow_check "$tree" $case
done

damaged slvt_share && expect slvt_share "FAIL SLVT share is over 35%" \
  env CHECK_DB="$out/slvt_share/4_1_global.odb" bash -c "cd '$root' && openroad -no_init -exit scripts/slvt_share.tcl"

# a capture mask taken off the list, on the final database
expect capture_drop "capture_masks: FAIL \(1 of [0-9]+ differing bits not on the list\)" \
  env CAPTURE_DROP=1 CAPTURE_PATTERNS=16 CAPTURE_BUILD="$out/capture_drop" \
  "$root/scripts/capture_masks.sh" "$root/build/flow/6_final.odb"

# SDC views without their reference pins, and with them taken off some port delays of a clock
views=$root/build/flow/views
mkdir -p "$out/sdc"
sed -E 's/ -reference_pin \[get_pins \{[^}]+\}\]//' "$views/rbc_shift_FF.sdc" > "$out/sdc/no_reference.sdc"
expect sdc_no_reference "sdc: FAIL .*no port delay has a reference pin" \
  "${PYTHON_EXE:-python3}" "$root/scripts/check_views.py" sdc "$out/sdc/no_reference.sdc"
awk '/set_input_delay/ && !done { sub(/ -reference_pin \[get_pins \{[^}]+\}\]/, ""); done = 1 } { print }' \
  "$views/rbc_shift_FF.sdc" > "$out/sdc/mixed_reference.sdc"
expect sdc_mixed_reference "sdc: FAIL .*some port delays on scan_clk have a reference pin and some have none" \
  "${PYTHON_EXE:-python3}" "$root/scripts/check_views.py" sdc "$out/sdc/mixed_reference.sdc"

if [ $missed -ne 0 ]; then
  echo "negative_checks: FAIL ($missed missed)"
  exit 1
fi
echo "negative_checks: PASS"
