#!/bin/bash
# Readings of the clock stage and the finished layout, then the comparison
#
#   scripts/timing/run_spread.sh [BUILD] [THREADS]
#
# BUILD holds LEVEL/cts, LEVEL/finish, signoff/LEVEL/parasitics and signoff/LEVEL/timing of each level,
# and dfe_engine/route.

set -euo pipefail
build=${1:-build}
threads=${2:-3}
mkdir -p "$build/spread_logs"

# Clock paths to trace: the latest and earliest pins and a late gated branch of each level
trace_dfe_engine='u_taps.g_ff_group[4].g_ff[3].g_tap.tap[25]$_DFF_P_/CLK u_window.lane_sample[55]$_DFF_P_/CLK
  u_context.u_sram.u_macro/A_CLK'
trace_dfe_top='u_symbol_merge.g_fifo[0].g_entry[5].entry[8]$_DFF_P_/CLK g_buffer[6].u_burst_buffer.u_sram.u_macro/B_CLK
  g_buffer[7].u_burst_buffer.u_sram.read_data[0]$_DFF_P_/CLK u_engine0/clk_core'

# Read each level at each corner, one session a reading
for level in dfe_engine dfe_top; do
  trace=trace_$level
  for corner in slow fast; do
    for reading in cts:estimate:0 finish:estimate:0 finish:flow:0 finish:kit_cuts:0 finish:kit_cuts:1 finish:signoff:1; do
      IFS=: read -r db rc reread <<< "$reading"
      log=$build/spread_logs/${level}_${db}_${rc}_${reread}_${corner}.log
      echo "== $level: $db database, $rc parasitics, $corner corner"
      SPREAD_DB=$db SPREAD_RC=$rc SPREAD_REREAD=$reread SPREAD_CORNER=$corner SPREAD_TRACE="${!trace}" \
        make --no-print-directory script LEVEL=$level THREADS=$threads BUILD=$build \
        SCRIPT=scripts/timing/spread.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
      grep '^spread:' "$log" | grep -v 'wrote'
    done
  done
done

# The engine's route stage repairs hold on global routes: read that view too
for corner in slow fast; do
  log=$build/spread_logs/dfe_engine_route_global_route_$corner.log
  echo "== dfe_engine: route database, global route estimates, $corner corner"
  SPREAD_DB=route SPREAD_RC=global_route SPREAD_CORNER=$corner \
    make --no-print-directory script LEVEL=dfe_engine THREADS=$threads BUILD=$build \
    SCRIPT=scripts/timing/spread.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
  grep '^spread:' "$log" | grep -v 'wrote'
done

# The top's trunk buffer ahead of the merge FIFO, larger on the same wires
variants=("buf8:clkbuf_2_1__f_clk_core sg13g2_buf_8"
          "buf16:clkbuf_2_1__f_clk_core sg13g2_buf_16 clkbuf_3_1_0_clk_core sg13g2_buf_16")
for variant in "${variants[@]}"; do
  name=${variant%%:*}
  for corner in slow fast; do
    log=$build/spread_logs/dfe_top_resize_${name}_$corner.log
    echo "== dfe_top: sign-off's parasitics with ${variant#*:}, $corner corner"
    SPREAD_DB=finish SPREAD_RC=signoff SPREAD_CORNER=$corner SPREAD_RESIZE="${variant#*:}" \
      SPREAD_OUT=$build/dfe_top/spread_$name \
      make --no-print-directory script LEVEL=dfe_top THREADS=$threads BUILD=$build \
      SCRIPT=scripts/timing/spread.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
    grep '^spread:' "$log" | grep -v 'wrote'
  done
done

# Compare the readings
for level in dfe_engine dfe_top; do
  extra=()
  if [ $level = dfe_top ]; then
    extra=(--show u_burst_buffer --variant "buf_8=$build/dfe_top/spread_buf8" --variant "buf_16=$build/dfe_top/spread_buf16")
  fi
  python3 scripts/timing/spread_report.py --spread "$build/$level/spread" \
    --signoff "$build/signoff/$level/timing" --level $level "${extra[@]}" \
    > "$build/$level/spread/report.txt"
  python3 scripts/timing/spef_compare.py --nets "$build/$level/spread/finish_clock_nets.txt" \
    --spef "flow=$build/$level/spread/finish_flow.spef" --spef "kit_cuts=$build/$level/spread/finish_kit_cuts.spef" \
    --spef "signoff=$build/signoff/$level/parasitics/slow_1p08V_125C.spef" >> "$build/$level/spread/report.txt"
  echo "== $level: $build/$level/spread/report.txt"
done
