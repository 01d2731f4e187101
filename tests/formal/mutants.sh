#!/bin/sh
# usage: tests/formal/mutants.sh [build folder], from the project's root
set -u

out=$(realpath -m "${1:-build/formal}")
mkdir -p "$out/src"
status=0

fail() {
  echo "FAIL $1"
  status=1
}

for tool in sby yosys-smtbmc z3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool is not installed"
    exit 1
  fi
done

# mutant 93 of sign-off's draw: the checker's long-tag flag inverted while C2 holds a long tag
mutant="$out/src/rbc_checker_mutant.sv"
sed -e 's/^module rbc_checker (/module rbc_checker_mutant (/' \
    -e '/^      c2_carry_span <= ctx_rdata\[63:58\];$/{n;s/^    end$/    end else begin\n      c2_long <= !c2_long;\n    end/}' \
    rtl/rbc_checker.sv > "$mutant"
if [ "$(grep -c '^module rbc_checker_mutant ($' "$mutant")" != 1 ] || [ "$(grep -c '^      c2_long <= !c2_long;$' "$mutant")" != 1 ]; then
  fail "mutant 93: the change did not apply to rtl/rbc_checker.sv"
else
  MUTANT_DIR="$out/src" timeout 1800 sby -f -d "$out/checker_long" tests/formal/checker_long.sby > "$out/checker_long.log" 2>&1
  verdict=$(cat "$out/checker_long/status" 2>/dev/null)
  if [ "${verdict%% *}" = PASS ]; then
    echo "PASS mutant 93: rbc_checker's outputs equal the design's in every cycle (k-induction, smtbmc z3)"
  else
    fail "mutant 93: ${verdict:-no verdict}; see $out/checker_long.log"
  fi
fi

exit $status
