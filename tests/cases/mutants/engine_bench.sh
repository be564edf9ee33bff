#!/bin/sh
# Engine testbench on a patched copy of the RTL
# Usage: tests/cases/mutants/engine_bench.sh [PATCH] [run name ...]
# Without a patch the bench runs on rtl/ itself. Runs are those of designs/dfe_engine.json;
# THREADS sets the build's threads (default 4).
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
patch_file=""
case "${1:-}" in
  *.patch) patch_file=$(readlink -f "$1"); shift ;;
esac
name=$(basename "${patch_file:-design}" .patch)
out="$root/build/mutant_bench/$name"
rm -rf "$out" && mkdir -p "$out/logs"

# copy the RTL and apply the patch
cp -r rtl "$out/rtl"
if [ -n "$patch_file" ]; then
  patch -s -d "$out" -p1 < "$patch_file"
  echo "engine bench: $name applied to a copy of the RTL"
else
  echo "engine bench: the design's RTL"
fi

# list the kit models, the design from the copy and the bench
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
files="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
files="$files $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
files="$files $(python3 -c '
import glob, json, sys
d = json.load(open("designs/dfe_engine.json"))
for pattern in d["files"] + d["bench"]["files"]:
    for f in sorted(glob.glob(pattern)):
        print(sys.argv[1] + f[3:] if f.startswith("rtl/") else f)' "$out/rtl")"

# build as sign-off does
echo "engine bench: building with Verilator"
verilator --binary --timing -j "${THREADS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --Mdir "$out/obj" --top-module dfe_engine_tb $files > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "engine bench: build failed"
  exit 2
}

# run each run and judge its last line
runs=$(python3 -c '
import json
for entry in json.load(open("designs/dfe_engine.json"))["bench"]["plusargs"]:
    print(entry.replace(" ", ","))')
if [ $# -gt 0 ]; then
  runs=$(for run in "$@"; do echo "$runs" | grep -E "^\+test=$run(,|$)" || true; done)
fi
[ -n "$runs" ] || { echo "engine bench: no run selected"; exit 2; }
period=$(python3 -c 'import json; print(json.load(open("designs/dfe_engine.json"))["clocks"][0]["period_ns"])')
failed=0
for entry in $runs; do
  run=$(echo "$entry" | sed 's/^+//; s/,+/,/g')
  log="$out/logs/$run.log"
  "$out/obj/Vdfe_engine_tb" $(echo "$entry" | tr ',' ' ') "+period_ns=$period" > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log"; then
    echo "engine bench: $run PASS"
  else
    echo "engine bench: $run FAIL: $(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log" || echo 'no verdict')"
    failed=$((failed + 1))
  fi
done
echo "engine bench: $name, $failed of $(echo "$runs" | wc -l) runs failed"
[ "$failed" -eq 0 ]
