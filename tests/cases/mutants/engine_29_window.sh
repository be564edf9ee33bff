#!/bin/sh
# Sample window against mutant 29, with and without writes into a full FIFO
# Usage: tests/cases/mutants/engine_29_window.sh   (THREADS sets the build's threads, default 4)
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out="$root/build/mutant_window_29"
rm -rf "$out" && mkdir -p "$out/logs"

# write the mutant's window as a module of its own
cp -r rtl "$out/rtl"
patch -s -d "$out" -p1 < tests/cases/mutants/engine_29.patch
sed 's/^module sample_window /module sample_window_mutant /' "$out/rtl/engine/sample_window.sv" \
  > "$out/sample_window_mutant.sv"
grep -q '^module sample_window_mutant ' "$out/sample_window_mutant.sv" || {
  echo "window: mutant module not renamed"
  exit 2
}

# build with the kit's clock gate model
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
echo "window: building with Verilator"
verilator --binary --timing -j "${THREADS:-4}" -DSYNTHESIS --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" --top-module engine_29_window_tb "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  rtl/common/dfe_pkg.sv rtl/common/clock_gate.sv rtl/engine/sample_window.sv "$out/sample_window_mutant.sv" \
  tests/cases/mutants/engine_29_window_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "window: build failed"
  exit 2
}

# run three seeds within the credits, where nothing may differ, and one overfilled, where something must
status=0
for run in "1" "2" "3" "1 overfill"; do
  set -- $run
  log="$out/logs/seed$1${2:+_$2}.log"
  "$out/obj/Vengine_29_window_tb" "+seed=$1" ${2:+"+$2"} > "$log" 2>&1 || true
  grep '^window:' "$log"
  summary=$(grep 'writes into a full FIFO' "$log") || { echo "window: no summary in $log"; exit 2; }
  differences=$(echo "$summary" | sed 's/.*FIFO, \([0-9]*\) cycles with other outputs, \([0-9]*\) with.*/\1 \2/')
  if [ -z "${2:-}" ] && [ "$differences" != "0 0" ]; then
    echo "window: FAIL, the mutant differs within the credits"
    status=1
  elif [ -n "${2:-}" ] && [ "$differences" = "0 0" ]; then
    echo "window: FAIL, the mutant does not differ even in a full FIFO"
    status=1
  fi
done
[ "$status" -eq 0 ] && echo "window: PASS"
exit $status
