#!/bin/bash
# usage: flow/route_gate.sh GRT_LOG GRT_TIMING_REPORT CLOCK_PERIOD_FILE
# Detailed routing starts only from a global route with no overflow, setup
# within 5% of the period on its parasitics after its repair, and hold
# repairable there: within 25 ps, two hold buffers at the fast corner (the
# report's wns and hold wns lines).
set -euo pipefail

fail() {
  echo "route gate: $*" >&2
  exit 1
}

[[ $# -eq 3 ]] || fail "usage: $0 GRT_LOG GRT_TIMING_REPORT CLOCK_PERIOD_FILE"
for file in "$@"; do
  [[ -r $file ]] || fail "missing or unreadable $file"
done

overflow=$(awk '$1 == "Total" && NF == 9 { value = $NF } END { print value }' "$1")
# the repair's incremental routes print no table, only GRT-0115 when they
# end with overflow
congested=$(grep -c "GRT-0115" "$1" || true)
setup=$(awk '$1 == "wns" && $3 == "ps" { value = $2 } END { print value }' "$2")
hold=$(awk '$1 == "hold" && $2 == "wns" && $4 == "ps" { value = $3 } END { print value }' "$2")
period=$(tr -d '[:space:]' < "$3")
number='^-?[0-9]+(\.[0-9]+)?$'
[[ $overflow =~ ^[0-9]+$ ]] || fail "no overflow total in $1"
[[ $setup =~ $number ]] || fail "no setup slack in $2"
[[ $hold =~ $number ]] || fail "no hold slack in $2"
[[ $period =~ $number ]] || fail "no clock period in $3"

bar=$(awk -v period="$period" 'BEGIN { printf "%.2f", -0.05 * period }')
echo "route gate: overflow $overflow, $congested routes ended congested, setup $setup ps (bar $bar ps), hold $hold ps"
faults=0
[[ $overflow -eq 0 ]] || { echo "route gate: FAIL overflow $overflow"; faults=1; }
[[ $congested -eq 0 ]] || { echo "route gate: FAIL $congested global routes ended with overflow (GRT-0115)"; faults=1; }
awk -v slack="$setup" -v bar="$bar" 'BEGIN { exit !(slack >= bar) }' || { echo "route gate: FAIL setup $setup ps below $bar ps"; faults=1; }
awk -v slack="$hold" 'BEGIN { exit !(slack >= -25) }' || { echo "route gate: FAIL hold $hold ps below -25 ps"; faults=1; }
[[ $faults -eq 0 ]] || exit 1
echo "route gate: PASS"
