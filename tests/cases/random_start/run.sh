#!/bin/sh
# Top-level testbench from random start values
# Usage: tests/cases/random_start/run.sh [RTL folder, default rtl]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${1:-rtl}
rtl=$(cd "$rtl" && pwd) || exit 2
if [ -z "${SIM_4STATE:-}" ]; then
  echo "random start: SIM_4STATE names no simulator command" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "random start: PDK_ROOT is not set" >&2
  exit 2
fi
out="$root/build/bench/random_start"
mkdir -p "$out/logs"

# list the kit models, the design from the chosen folder and the bench
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
{
  for f in RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
           RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v; do
    echo "$sram/$f"
  done
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  python3 -c '
import glob, json, sys
d = json.load(open("designs/dfe_top.json"))
for pattern in d["files"] + d["bench"]["files"]:
    for f in sorted(glob.glob(pattern)):
        if f.startswith("rtl/"):
            f = sys.argv[1] + f[3:]
        print(f)' "$rtl"
} >"$out/files.f" || exit 2
echo "random start: design from $rtl"
period=$(python3 -c 'import json; print(json.load(open("designs/dfe_top.json"))["clocks"][0]["period_ns"])')

# Each case names the run, the module whose instances start from random values, and the seed
cases="reset_core,sample_ingest,1 reset_core,sample_ingest,2 reset_core,sample_ingest,3
reset_core,sample_ingest,4 reset_core,sample_ingest,5 reset_core,sample_ingest,6
bursts,sample_ingest,1 reset_fe,sample_ingest,1 reset_core,dfe_top,11"

status=0
for entry in $cases; do
  run=${entry%%,*}
  rest=${entry#*,}
  start=${rest%%,*}
  seed=${rest#*,}
  log="$out/logs/${run}_${start}_$seed.log"
  $SIM_4STATE "$out/files.f" dfe_tb "$seed" "$start" "+test=$run" "+period_ns=$period" >"$log" 2>&1 \
    && code=0 || code=$?
  if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict="FAIL (exit $code) $(grep -m1 'BENCH FAIL' "$log" | cut -c1-100)"
    status=1
  fi
  printf 'random start: %-11s %-14s seed %-3s %s\n' "$run" "$start" "$seed" "$verdict"
done
exit $status
