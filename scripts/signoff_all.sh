#!/usr/bin/env bash
# Full build and sign-off of both levels; every step runs, and the script fails if any step failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
rm -f build/signoff_all/*.status build/signoff_all/times.txt
begin=$(date +%s)

# magic, which the LVS check runs, stops without a writable home folder
if [ -z "${HOME:-}" ] || [ ! -w "$HOME" ]; then
  export HOME=$PWD/build/home
  mkdir -p "$HOME"
fi

slice=build/cistus_slice/results/ihp-sg13g2/cistus_slice/eco
top=build/cistus_flc/results/ihp-sg13g2/cistus_flc/eco

# Each step's log, status and wall time (build/signoff_all/times.txt)
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start
  start=$(date +%s)
  "$@" >"build/signoff_all/$name.log" 2>&1
  local status=$?
  local minutes=$(( ($(date +%s) - start + 30) / 60 ))
  echo "$status" >"build/signoff_all/$name.status"
  echo "$name $minutes min, from $(date -u -d @"$start" +%H:%M) UTC, status $status" >>build/signoff_all/times.txt
  [ "$status" = 0 ] && echo "   pass in $minutes min" || echo "   FAIL in $minutes min (build/signoff_all/$name.log)"
  return "$status"
}

# Slice to GDS and its views; then the slice's sign-off and antenna check
# run beside the top's build, which needs only the views, and the top's
# antenna check beside the top's sign-off
step slice_build make slice-final slice-views
step slice_signoff make slice-signoff &
slice_signoff=$!
step antenna_slice make check-antenna LEVEL=cistus_slice &
antenna_slice=$!
step top_build make top-final
wait "$slice_signoff"
step antenna_top make check-antenna LEVEL=cistus_flc &
antenna_top=$!
step top_signoff make top-signoff
wait "$antenna_slice"

# The project's own checks
step xcheck make xcheck
step scan_slice make scan-check SCAN_NETLIST=$slice/6_final.odb
step scan_top make scan-check-top
step clock_slice make clock-report LEVEL=cistus_slice DB=$slice/6_final.odb
step clock_top make clock-report LEVEL=cistus_flc DB=$top/6_final.odb
step clock_slew make clock-slew
step flat_timing make flat-timing
step layout_slice make check-layout LEVEL=cistus_slice DB=$slice/6_final.odb
step layout_top make check-layout LEVEL=cistus_flc DB=$top/6_final.odb
step ir_combined make ir-combined
wait "$antenna_top"

passed=0
failed=0
for status in build/signoff_all/*.status; do
  if [ "$(cat "$status")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed in $(( ($(date +%s) - begin + 30) / 60 )) min"
[ "$failed" = 0 ]
