#!/bin/sh
# Top-level runs outside the design description
# Usage: tests/cases/extra_runs/run.sh [two|four] [adapt_off|reset_fe_ready ...]
# Builds the top-level testbench with the estimator probe and runs adapt_off and reset_fe_ready (both by
# default) in Verilator (two, the default) or in the four-state simulator named by SIM_4STATE (four).
# THREADS sets Verilator's build threads (default 2).
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
here=tests/cases/extra_runs
simulator=two
case "${1:-}" in
  two|four) simulator=$1; shift ;;
esac
runs=${*:-"adapt_off reset_fe_ready"}
build="$root/build/extra_runs"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build/logs"
period=$(python3 -c 'import json; print(json.load(open("designs/dfe_top.json"))["clocks"][0]["period_ns"])')

# list the kit models, the design and the bench from the design description, then the probe
{
  for f in RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
           RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v; do
    echo "$sram/$f"
  done
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  python3 -c '
import glob, json
d = json.load(open("designs/dfe_top.json"))
for pattern in d["files"] + d["bench"]["files"]:
    for f in sorted(glob.glob(pattern)):
        print(f)'
  echo "$here/estimator_probe.sv"
} >"$build/files.f"

# build the two-state testbench
binary="$build/obj/Vdfe_tb"
if [ "$simulator" = two ]; then
  echo "extra runs: building the testbench with Verilator"
  start=$(date +%s.%N)
  verilator --binary --timing -j "${THREADS:-2}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" --top-module dfe_tb -f "$build/files.f" >"$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "extra runs: build failed"
    exit 1
  }
  echo "extra runs: built in $(echo "$(date +%s.%N) - $start" | bc) s"
elif [ -z "${SIM_4STATE:-}" ]; then
  echo "extra runs: SIM_4STATE names no simulator command" >&2
  exit 2
fi

status=0
for name in $runs; do
  log="$build/logs/${name}_$simulator.log"
  echo "extra runs: $name, $simulator-state, log in $log"
  begin=$(date +%s.%N)
  if [ "$simulator" = two ]; then
    "$binary" "+test=$name" "+period_ns=$period" >"$log" 2>&1 && code=0 || code=$?
  else
    $SIM_4STATE "$build/files.f" dfe_tb 1 x "+test=$name" "+period_ns=$period" >"$log" 2>&1 && code=0 || code=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  grep -E "^BENCH FAIL|: $name: " "$log" | head -n 40
  if [ $code -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log"; then
    verdict=PASS
  else
    verdict="FAIL (exit $code)"
    status=1
  fi
  printf '%-16s %8.2f s  %s\n' "$name" "$seconds" "$verdict"
done
exit $status
