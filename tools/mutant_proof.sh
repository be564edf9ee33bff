#!/usr/bin/env bash
# Equivalence proof of a mutant
#
# Usage: tools/mutant_proof.sh LEVEL PATCH FOLDER [BUDGET_S] [ENVIRONMENT.sv]
# Run from the repository root. LEVEL is dfe_top or dfe_engine. FOLDER must be
# a real path (no symbolic link), outside the repository. ENVIRONMENT (engine only) is a module
# of the same name as its file that holds the level and limits its inputs, for a
# mutant that differs only under inputs that the interface rules out; it then
# stands as the top of both designs. JOB_EXTRA adds lines to both jobs.
#
# UNIT=MODULE proves a unit of the top on its own ports instead, and BOXES="M .."
# keeps those modules as boxes compared at their pins. Either one makes the
# proof stronger than one at the top's ports, because the unit's inputs or the
# boxes' outputs are then free. Both synthesize with gatesyn alone, since the
# flow builds only whole levels.

set -euo pipefail

level=$1
patch_file=$(readlink -f "$2")
work=$3
budget=${4:-1800}
environment=${5:+$(readlink -f "$5")}
top=$level
[ -n "$environment" ] && top=$(basename "$environment" .sv)
threads=${THREADS:-4}
root=$PWD

kit=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
engine_views=$(readlink -f build)/dfe_engine/views

# Libraries and sources of each level, in the order of the build
case $level in
  dfe_top)
    libs=(
      "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
      "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$engine_views/dfe_engine_slow_1p08V_125C.lib"
    )
    rtl_list() {
      { ls "$1"/common/*_pkg.sv | sort
        ls "$1"/common/*.sv | grep -v '_pkg\.sv$' | sort
        ls "$1"/top/*.sv | sort
        [ -z "${BOXES:-}" ] || ls "$1"/engine/*.sv | sort; } | tr '\n' ' '
    }
    ;;
  dfe_engine)
    libs=(
      "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    )
    rtl_list() {
      { printf '%s\n' "$1"/common/dfe_sin_pkg.sv "$1"/common/dfe_pkg.sv "$1"/common/sram_1p_256x64.sv \
          "$1"/common/clock_gate.sv "$1"/common/sync_reset.sv
        ls "$1"/engine/*.sv | sort
        [ -z "$environment" ] || echo "$environment"; } | tr '\n' ' '
    }
    ;;
  *)
    echo "unknown level $level"
    exit 2
    ;;
esac
job_template=$root/tools/eqcheck_mutant_${level#dfe_}.yaml
unit=${UNIT:-$top}
boxes=${BOXES:-}
if [ "$unit" != "$top" ]; then
  job_template=$root/tools/eqcheck_mutant_$unit.yaml
  libs=("${libs[0]}" "${libs[1]}" "${libs[2]}")
elif [ -n "$boxes" ]; then
  libs=("${libs[0]}" "${libs[1]}" "${libs[2]}")
fi
box_options=$(for box in $boxes; do printf -- '--blackbox %s ' "$box"; done)
for file in "${libs[@]}" "$job_template" ${environment:+"$environment"}; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

# Write the reference of an RTL folder
write_ref() {
  local rtl=$1 out=$2
  gatesyn ref --top "$unit" $box_options $(printf -- '--lib %s ' "${libs[@]}") --threads "$threads" \
    --findings "$out.found" -o "$out" $(rtl_list "$rtl") > "$out.log" 2>&1 \
    || { tail -20 "$out.log"; exit 1; }
}

# Run one job in folder $1 with golden $2; the candidate is the mutant's netlist
run_job() {
  local folder=$1 golden=$2
  rm -rf "$folder" && mkdir -p "$folder/in"
  cp "$golden" "$folder/in/ref.v"
  cp "$golden.boxes" "$folder/in/ref.v.boxes"
  cp "$work/build/$level/synth/synth.v" "$folder/in/net.v"
  cp -r "$work/build/$level/synth/stages" "$folder/in/stages"
  sed -e "s|@LIBS@|$(printf "'%s', " "${libs[@]}" | sed 's/, $//')|" \
      -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" -e "s|'dfe_top'|'$unit'|g" \
      -e "s|^\(verilog_design[12]_top:\).*|\1 '$unit'|" \
      "$job_template" > "$folder/job.yaml"
  [ -z "${JOB_EXTRA:-}" ] || printf '%s\n' "$JOB_EXTRA" >> "$folder/job.yaml"
  local status=0
  (cd "$folder" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
  grep -E 'Verdict|diagnosis' "$folder/eqcheck.log" | cut -c1-400
  echo "$(basename "$folder"): exit $status"
  return $status
}

# Apply the mutant to a copy of the RTL
echo "== $(basename "$patch_file"): RTL copy in $work${environment:+, top $top}"
rm -rf "$work/rtl" "$work/build" && mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
patch -s -d "$work" -p1 < "$patch_file"

# Synthesize the mutant as the flow does, or a unit or boxed top with gatesyn alone
echo "== synthesis of the mutant"
if [ "$unit" = "$top" ] && [ -z "$boxes" ]; then
  make -s -C "$root" synth LEVEL="$level" TOP="$top" THREADS="$threads" BUILD="$work/build" \
    ENGINE_VIEWS="$engine_views" RTL="$(rtl_list "$work/rtl")" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 1; }
else
  mkdir -p "$work/build/$level/synth"
  gatesyn --top "$unit" $box_options $(printf -- '--lib %s ' "${libs[@]}") \
    --lef "$kit/lef/sg13g2_tech.lef" --lef "$kit/lef/sg13g2_stdcell.lef" --threads "$threads" --same-polarity \
    --stages "$work/build/$level/synth/stages" -o "$work/build/$level/synth/synth.v" \
    $(rtl_list "$work/rtl") > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }
fi

# References of the design and of the mutant
echo "== references"
mkdir -p "$work/ref"
write_ref "$root/rtl" "$work/ref/design.v"
write_ref "$work/rtl" "$work/ref/mutant.v"

# The mutant's netlist against its own RTL, then against the design
echo "== job netlist: the mutant's RTL against its netlist"
run_job "$work/netlist" "$work/ref/mutant.v" || { echo "MUTANT PROOF FAIL: netlist"; exit 1; }
echo "== job design: the design's RTL against the mutant's netlist"
status=0
run_job "$work/design" "$work/ref/design.v" || status=$?
case $status in
  0) echo "MUTANT PROOF PASS: $(basename "$patch_file")" ;;
  1) echo "MUTANT PROOF FAIL: $(basename "$patch_file") differs from the design"; exit 1 ;;
  *) echo "MUTANT PROOF FAIL: $(basename "$patch_file") not decided (exit $status)"; exit 1 ;;
esac
