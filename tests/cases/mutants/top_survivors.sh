#!/bin/sh
# Survivor probe runs of the top
# Usage: tests/cases/mutants/top_survivors.sh [RUN ...]
# Builds the top-level testbench in Verilator with top_survivor_probe.sv bound into dfe_top, and runs the
# runs of the design description (or those named, such as workload), each printing the probe's counts.
# THREADS sets Verilator's build threads (default 4). PATCH=FILE applies a patch to a copy of rtl/ first,
# to see the probe fail on a change that breaks the reasoning behind it.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
here=tests/cases/mutants
build="$root/build/survivor_probe"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
rm -rf "$build/logs" "$build/rtl"
mkdir -p "$build/logs"
rtl=rtl
if [ -n "${PATCH:-}" ]; then
  echo "survivor probe: RTL copy with $PATCH"
  cp -r rtl "$build/rtl"
  patch -s -d "$build" -p1 <"$PATCH"
  rtl="$build/rtl"
fi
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
import glob, json, sys
d = json.load(open("designs/dfe_top.json"))
for pattern in d["files"]:
    for f in sorted(glob.glob(pattern)):
        print(sys.argv[1] + f[3:] if f.startswith("rtl/") else f)
for pattern in d["bench"]["files"]:
    for f in sorted(glob.glob(pattern)):
        print(f)' "$rtl"
  echo "$here/top_survivor_probe.sv"
} >"$build/files.f"

# build the testbench with the probe
echo "survivor probe: building the testbench with Verilator"
verilator --binary --timing -j "${THREADS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" --top-module dfe_tb -f "$build/files.f" >"$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "survivor probe: build failed"
  exit 1
}

# take the runs from the design description unless named
if [ $# -gt 0 ]; then
  for name in "$@"; do echo "+test=$name"; done >"$build/runs.txt"
else
  python3 -c '
import json
for entry in json.load(open("designs/dfe_top.json"))["bench"]["plusargs"]:
    print(entry)' >"$build/runs.txt"
fi

# run each, and fail on a run that fails or prints no counts
status=0
while read -r plusargs; do
  tag=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  log="$build/logs/$tag.log"
  echo "survivor probe: $plusargs, log in $log"
  "$build/obj/Vdfe_tb" $plusargs "+period_ns=$period" >"$log" 2>&1 && code=0 || code=$?
  grep -E '^PROBE (26|102|108): [0-9a-z_ ]+(differs in|opens|conts)' "$log" || { echo "survivor probe: no counts printed"; status=1; }
  if grep -q -E '^PROBE (26: gap flag differs at|102: channel|108: cont on)' "$log"; then
    grep -E '^PROBE (26: gap flag differs at|102: channel|108: cont on)' "$log" | head -n 5
    echo "survivor probe: a mutant's change reached the state of the design"
    status=1
  fi
  verdict=$(grep -E '^BENCH' "$log" | tail -n 1)
  echo "survivor probe: $plusargs: ${verdict:-no verdict} (exit $code)"
  [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] || status=1
done <"$build/runs.txt"
exit $status
