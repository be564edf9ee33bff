#!/bin/bash
# Readings of the clock stage and the finished layout, then the comparison
#
#   scripts/timing/run_spread.sh [--level LEVEL]... [--trace LEVEL 'PIN ...'] [--show PATTERN]
#                                [--resize LEVEL NAME 'INSTANCE CELL ...'] [BUILD] [THREADS]
#
# BUILD holds LEVEL/cts, LEVEL/finish, signoff/LEVEL/parasitics and signoff/LEVEL/timing of each level,
# and LEVEL/route and LEVEL/eco/hold.txt where the level has them. Without --trace the clock paths
# traced are chosen from sign-off's arrivals at the slow corner. --resize reads sign-off's parasitics
# with the named clock cells swapped in place, as a trial.

set -euo pipefail
levels=()
declare -A trace
declare -A resizes
show=()
while [ $# -gt 0 ]; do
  case $1 in
    --level) levels+=("$2"); shift 2 ;;
    --trace) trace[$2]=$3; shift 3 ;;
    --show) show+=(--show "$2"); shift 2 ;;
    --resize) resizes[$2:$3]=$4; shift 4 ;;
    -*) echo "run_spread: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
build=${1:-build}
threads=${2:-3}
[ ${#levels[@]} -gt 0 ] || levels=(dfe_engine dfe_top)
mkdir -p "$build/spread_logs"

# Run one reading: level, database, parasitics, constraints read again, corner, log name, then
# extra variables
reading() {
  local level=$1 db=$2 rc=$3 reread=$4 corner=$5 name=$6
  shift 6
  local log=$build/spread_logs/${level}_$name.log
  echo "== $level: $db database, $rc parasitics, constraints read again $reread, $corner corner"
  env SPREAD_DB=$db SPREAD_RC=$rc SPREAD_REREAD=$reread SPREAD_CORNER=$corner "$@" \
    make --no-print-directory script LEVEL=$level THREADS=$threads BUILD=$build \
    SCRIPT=scripts/timing/spread.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
  grep '^spread:' "$log" | grep -v 'wrote'
}

for level in "${levels[@]}"; do
  for part in cts/cts.odb finish/finish.odb; do
    [ -s "$build/$level/$part" ] || { echo "run_spread: missing $build/$level/$part" >&2; exit 2; }
  done

  # Choose the clock paths to trace from sign-off's arrivals
  pins=${trace[$level]:-}
  if [ -z "$pins" ]; then
    reading $level finish signoff 1 slow finish_signoff_pick SPREAD_OUT=$build/$level/spread_pick
    pins=$(python3 scripts/timing/pick_trace.py "$build/$level/spread_pick/finish_signoff_slow.clock.tsv")
  fi
  echo "== $level: tracing $pins"

  # Read each corner, one session a reading
  for corner in slow fast; do
    for item in cts:estimate:0 finish:estimate:0 finish:flow:0 finish:kit_cuts:0 finish:kit_cuts:1 finish:signoff:1; do
      IFS=: read -r db rc reread <<< "$item"
      reading $level $db $rc $reread $corner ${db}_${rc}_${reread}_$corner SPREAD_TRACE="$pins"
    done
  done

  # Read both corners in one session with the constraints read again, as the ECO stage times them
  reading $level finish flow 1 both finish_flow_1_both

  # The route stage repairs hold on global routes: read that view too
  if [ -s "$build/$level/route/route.odb" ]; then
    for corner in slow fast; do
      reading $level route global_route 0 $corner route_global_route_$corner
    done
  fi

  # Trials of other clock cell sizes on sign-off's wires
  variants=()
  for key in "${!resizes[@]}"; do
    [ "${key%%:*}" = $level ] || continue
    name=${key#*:}
    for corner in slow fast; do
      reading $level finish signoff 1 $corner resize_${name}_$corner SPREAD_RESIZE="${resizes[$key]}" \
        SPREAD_OUT=$build/$level/spread_$name
    done
    variants+=(--variant "$name=$build/$level/spread_$name")
  done

  # Compare the readings
  eco=()
  if [ -s "$build/$level/eco/hold.txt" ]; then
    eco=(--eco "$build/$level/eco/hold.txt")
  else
    echo "== $level: no ECO stage reading in $build/$level/eco/hold.txt"
  fi
  python3 scripts/timing/spread_report.py --spread "$build/$level/spread" \
    --signoff "$build/signoff/$level/timing" --level $level "${show[@]}" "${eco[@]}" "${variants[@]}" \
    > "$build/$level/spread/report.txt"
  python3 scripts/timing/spef_compare.py --nets "$build/$level/spread/finish_clock_nets.txt" \
    --spef "flow=$build/$level/spread/finish_flow.spef" --spef "kit_cuts=$build/$level/spread/finish_kit_cuts.spef" \
    --spef "signoff=$build/signoff/$level/parasitics/slow_1p08V_125C.spef" >> "$build/$level/spread/report.txt"
  echo "== $level: $build/$level/spread/report.txt"
done
