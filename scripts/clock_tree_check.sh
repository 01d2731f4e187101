#!/usr/bin/env bash
# Insertion delay and skew of each fast domain in each mode, from the final layout's tree reports
# (reports/6_final_MODE.tree.txt, written by make final-timing). Judged at the late arrival with the 5%
# derate at SS, because the limits are ceilings; the nominal figure, midway between early and late, is printed
# beside it.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
reports=${1:-$root/build/flow/reports}
limit_insertion=350
limit_skew=80
status=0

for mode in func shift capture; do
  file=$reports/6_final_$mode.tree.txt
  [ -f "$file" ] || { echo "clock_tree: FAIL (no $file)"; status=1; continue; }
  for domain in link core; do
    if [ $mode = shift ]; then clock=scan_clk; else clock=clk_$domain; fi
    line=$(grep -E "^tree $domain $clock: " "$file")
    [ -n "$line" ] || { echo "clock_tree: FAIL ($mode: no line for $domain $clock)"; status=1; continue; }
    read -r late nominal skew_late skew <<< "$(echo "$line" | sed -E \
      's/.*insertion ([0-9.]+) ps late, ([0-9.]+) ps nominal, skew ([0-9.]+) ps late, ([0-9.]+) ps nominal.*/\1 \2 \3 \4/')"
    if ! [[ $late =~ ^[0-9.]+$ && $nominal =~ ^[0-9.]+$ && $skew_late =~ ^[0-9.]+$ && $skew =~ ^[0-9.]+$ ]]; then
      echo "clock_tree: FAIL ($mode: unreadable line: $line)"
      status=1
      continue
    fi
    verdict=ok
    if awk -v a="$late" -v b="$limit_insertion" -v c="$skew_late" -v d="$limit_skew" 'BEGIN { exit !(a >= b || c >= d) }'; then
      verdict=FAIL
      status=1
    fi
    printf "%-8s %-5s %-9s insertion %6.1f ps late (%6.1f nominal)  skew %5.1f ps late (%5.1f nominal)  %s\n" \
      $mode $domain $clock "$late" "$nominal" "$skew_late" "$skew" $verdict
  done
done

if [ $status -ne 0 ]; then
  echo "clock_tree: FAIL"
  exit 1
fi
echo "clock_tree: PASS"
