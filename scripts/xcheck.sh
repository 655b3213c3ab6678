#!/usr/bin/env bash
# Four-state Icarus run of one level's RTL: scripts/xcheck.sh [--bad] cistus_slice|cistus_flc
set -u
cd "$(dirname "$0")/.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
level=${1:-}

case "$level" in
  cistus_slice)
    design=designs/cistus_slice.json
    bench=tests/cases/xcheck_slice_tb.sv
    bench_top=xcheck_slice_tb ;;
  cistus_flc)
    design=design.json
    bench=tests/cases/xcheck_top_tb.sv
    bench_top=xcheck_top_tb ;;
  *)
    echo "XCHECK FAIL: unknown level '$level' (cistus_slice or cistus_flc)"
    exit 1 ;;
esac

for tool in iverilog vvp python3 timeout; do
  if ! command -v $tool >/dev/null; then
    echo "XCHECK FAIL $level: $tool not found"
    exit 1
  fi
done

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for file in $models; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL $level: kit model $file not found"
    exit 1
  fi
done

work=${CHECKS_WORK:-build/checks_sim}/xcheck_$level
[ $bad = 1 ] && work=${work}_bad
mkdir -p "$work"

if ! rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design"); then
  echo "XCHECK FAIL $level: cannot read the file list of $design"
  exit 1
fi

# Compile
# The RTL holds immediate assertions only, and Icarus runs them
# (-gsupported-assertions). The clock gate is the kit's own model. The kit's
# cell library draws 'sorry' notes on specify paths, which are not simulated.
start=$(date +%s)
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s "$bench_top" -o "$work/sim.vvp" \
    $rtl $models "$bench" >"$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log" | head -n 20
  echo "XCHECK FAIL $level: Icarus did not compile the RTL ($work/compile.log)"
  exit 1
fi
sorry=$(grep -c "sorry:" "$work/compile.log")
echo "XCHECK $level: compiled $(echo $rtl | wc -w) RTL files with iverilog -g2012 ($sorry 'sorry' notes, see $work/compile.log)"

# Simulate
plusargs=""
[ $bad = 1 ] && plusargs="+bad=reset"
timeout "${XCHECK_TIMEOUT:-600}" vvp -n "$work/sim.vvp" $plusargs >"$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep "^XCHECK" "$work/sim.log" | head -n 40

result=pass
if [ $status = 124 ]; then
  echo "XCHECK FAIL $level: the simulation did not finish within ${XCHECK_TIMEOUT:-600} s"
  result=broken
elif [ $status != 0 ]; then
  echo "XCHECK FAIL $level: vvp exited with status $status ($work/sim.log)"
  result=broken
elif grep -q "watchdog" "$work/sim.log" || ! grep -q "^XCHECK \(PASS\|FAIL\) $level$" "$work/sim.log"; then
  echo "XCHECK FAIL $level: the bench did not reach its summary ($work/sim.log)"
  result=broken
fi

assertions=$(grep -c "^ERROR:" "$work/sim.log")
if [ "$assertions" != 0 ]; then
  grep -A1 "^ERROR:" "$work/sim.log" | head -n 6
  echo "XCHECK $level: $assertions RTL assertion failures"
  [ $result = pass ] && result=unknown
fi
if [ $result = pass ] && ! grep -q "^XCHECK PASS $level$" "$work/sim.log"; then
  result=unknown
fi

# With the faulty stimulus the check must report unknown outputs, and
# nothing else may go wrong.
if [ $bad = 1 ]; then
  if [ $result = unknown ] && grep -q "^XCHECK FAIL $level$" "$work/sim.log"; then
    echo "XCHECK $level with rst_n held unknown: the check reported the unknown outputs, as it must (${seconds} s)"
    exit 0
  fi
  echo "XCHECK FAIL $level: the check did not report the faulty stimulus (${seconds} s)"
  exit 1
fi

if [ $result = pass ]; then
  echo "XCHECK PASS $level (${seconds} s)"
  exit 0
fi
echo "XCHECK FAIL $level (${seconds} s, $work/sim.log)"
exit 1
