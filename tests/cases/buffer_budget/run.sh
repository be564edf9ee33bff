#!/bin/sh
# Buffer budget in its worst interval
# Usage: tests/cases/buffer_budget/run.sh [run name ...] [+plusarg ...]   (default: budget_worst)
# Plusargs go to every run; THREADS sets the build's threads (default 4).
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build="$root/build/buffer_budget"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build/logs"

# collect the design's and the bench's files from the design description
design_files=$(python3 -c '
import glob, json
d = json.load(open("designs/dfe_top.json"))
for pattern in d["files"] + d["bench"]["files"]:
    for f in sorted(glob.glob(pattern)):
        print(f)')
kit_files="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
kit_files="$kit_files $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
kit_files="$kit_files $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

echo "buffer budget: building the testbench with Verilator"
verilator --binary --timing -j "${THREADS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" --top-module dfe_tb $kit_files $design_files >"$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "buffer budget: build failed"
  exit 1
}

period=$(python3 -c 'import json; print(json.load(open("designs/dfe_top.json"))["clocks"][0]["period_ns"])')
names=""
plusargs=""
for word in "$@"; do
  case "$word" in
    +*) plusargs="$plusargs $word" ;;
    *) names="$names $word" ;;
  esac
done
[ -n "$names" ] || names=budget_worst
tag=$(echo "$plusargs" | tr -d ' +' | tr '=' '_')
status=0
for name in $names; do
  log="$build/logs/$name${tag:+_$tag}.log"
  echo "buffer budget: running $name$plusargs, log in $log"
  "$build/obj/Vdfe_tb" "+test=$name" "+period_ns=$period" $plusargs >"$log" 2>&1 || true
  grep -E '^(FIGURE|RESULT)|BENCH' "$log" | head -n 40
  if [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log"; then
    echo "buffer budget: $name PASS"
  else
    echo "buffer budget: $name FAIL"
    status=1
  fi
done
exit $status
