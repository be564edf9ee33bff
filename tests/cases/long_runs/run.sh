#!/bin/sh
# Repeated holds and long drops
# Usage: tests/cases/long_runs/run.sh [two|four] [hold|drop|all] [+plusarg ...]
# hold runs hold_sustained in both arrival patterns for every seed in SEEDS (default 1 2 3 4), drop runs
# drop_range for every length in DROPS (default 6000 32500 32900 33600 35300), alone and with +queued, and all
# runs both. The runs go in Verilator (two, the default) or in the four-state simulator named by SIM_4STATE
# (four). Plusargs go to every run. THREADS sets Verilator's build threads (default 3) and JOBS the runs at
# once (default 1).
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
simulator=two
case "${1:-}" in
  two|four) simulator=$1; shift ;;
esac
which=all
case "${1:-}" in
  hold|drop|all) which=$1; shift ;;
esac
plusargs="$*"
build="$root/build/long_runs"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build/logs"
period=$(python3 -c 'import json; print(json.load(open("designs/dfe_top.json"))["clocks"][0]["period_ns"])')

# list the kit models, then the design and the bench from the design description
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
} >"$build/files.f"

# build the two-state testbench
binary="$build/obj/Vdfe_tb"
if [ "$simulator" = two ]; then
  echo "long runs: building the testbench with Verilator"
  begin=$(date +%s)
  verilator --binary --timing -j "${THREADS:-3}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" --top-module dfe_tb -f "$build/files.f" >"$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "long runs: build failed"
    exit 1
  }
  echo "long runs: built in $(( $(date +%s) - begin )) s"
elif [ -z "${SIM_4STATE:-}" ]; then
  echo "long runs: SIM_4STATE names no simulator command" >&2
  exit 2
fi

# list the forms, one a line, as a name and its plusargs
forms="$build/forms.txt"
: >"$forms"
if [ "$which" != drop ]; then
  for seed in ${SEEDS:-1 2 3 4}; do
    for pattern in spread bunch; do
      echo "hold_${pattern}_seed$seed +test=hold_sustained +pattern=$pattern +seed=$seed" >>"$forms"
    done
  done
fi
if [ "$which" != hold ]; then
  for drop in ${DROPS:-6000 32500 32900 33600 35300}; do
    echo "drop_$drop +test=drop_range +drop=$drop" >>"$forms"
    echo "drop_${drop}_queued +test=drop_range +drop=$drop +queued" >>"$forms"
  done
fi

# run one form and write its verdict beside its log
tag=$(echo "$plusargs" | tr -d ' +' | tr '=' '_')
run_form() {
  name=$1
  shift
  log="$build/logs/${simulator}_$name${tag:+_$tag}.log"
  echo "long runs: $simulator-state $name$plusargs, log in $log"
  begin=$(date +%s.%N)
  if [ "$simulator" = two ]; then
    "$binary" "$@" $plusargs "+period_ns=$period" >"$log" 2>&1 && code=0 || code=$?
  else
    $SIM_4STATE "$build/files.f" dfe_tb 1 x "$@" $plusargs "+period_ns=$period" >"$log" 2>&1 && code=0 || code=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  # the simulators may print lines of their own after the bench's verdict
  if [ $code -eq 0 ] && [ "$(grep -E '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log"; then
    verdict=PASS
  else
    verdict="FAIL (exit $code)"
  fi
  {
    printf '%-28s %8.1f s  %s\n' "$name" "$seconds" "$verdict"
    grep -E '^(FIGURE|BENCH FAIL)|^RESULT (drop flag|no drop|holds)|^ABORTED|^descriptor at|POSITION 0x' "$log" \
      | head -n 12 | sed 's/^/    /'
  } >"$log.verdict"
}

# run the forms, JOBS at a time
running=0
while read -r name args; do
  rm -f "$build/logs/${simulator}_$name${tag:+_$tag}.log.verdict"
  run_form "$name" $args &
  running=$((running + 1))
  if [ "$running" -ge "${JOBS:-1}" ]; then
    wait
    running=0
  fi
done <"$forms"
wait

# collect the verdicts
status=0
echo "long runs: results"
while read -r name args; do
  verdict="$build/logs/${simulator}_$name${tag:+_$tag}.log.verdict"
  if [ -f "$verdict" ]; then
    cat "$verdict"
    grep -q -E '^\S+ +[0-9.]+ s  PASS$' "$verdict" || status=1
  else
    echo "$name: no verdict"
    status=1
  fi
done <"$forms"
exit $status
