#!/usr/bin/env bash
# Cases of the view checks

set -u
cd "$(dirname "$0")/../.."

if [ -z "${PDK_ROOT:-}" ]; then
    echo "PDK_ROOT is not set"
    exit 2
fi
cases=tests/cases/handoff
out=${HANDOFF_CASES_OUT:-build/handoff_cases}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# run_case NAME STATUS TEXT SCRIPT ARGS...: expect exit STATUS and TEXT in the report
run_case() {
    local name=$1 expected=$2 text=$3 script=$4
    shift 4
    local report=$out/$name.rpt
    tclsh "scripts/handoff/$script.tcl" "$@" --report "$report" > "$out/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ] && [ -f "$report" ] && grep -qF -- "$text" "$report"; then
        echo "PASS $name (exit $status, '$text')"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected $expected with '$text'; see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# engine abstract against its layout
engine="--def $cases/block.def --top-def $cases/top.def"
run_case engine_good 0 "abstract violations: 0" engine_lef --lef $cases/block.lef $engine
run_case engine_pin_layer 1 "violation: pin a differs" engine_lef --lef $cases/block_bad_pin_layer.lef $engine
run_case engine_pin_missing 1 "violation: pin b only in the layout" engine_lef --lef $cases/block_bad_pin_missing.lef $engine
run_case engine_track 1 "violation: reserved track x = 13.440 blocked" engine_lef --lef $cases/block_bad_track.lef $engine
run_case engine_mirror 1 "violation: u_blk1 at (48.000, 11.520) FN" engine_lef --lef $cases/block.lef \
    --def $cases/block.def --top-def $cases/top_bad_mirror.def
run_case engine_offgrid 1 "violation: u_blk0 at (8.160, 26.880) N" engine_lef --lef $cases/block.lef \
    --def $cases/block.def --top-def $cases/top_bad_offgrid.def

# top abstract against its layout, with the SRAMs of the blocks it places
run_case top_block_sram 0 "SRAM u_blk0/u_sram exempt from (7.680, 26.880)" engine_lef --lef $cases/top_sram_obs.lef \
    --def $cases/top_pins.def --block-def $cases/block_sram.def
run_case top_block_no_def 1 "violation: reserved track x = 13.440 blocked" engine_lef --lef $cases/top_sram_obs.lef \
    --def $cases/top_pins.def

# top abstract
run_case top_good 0 "top abstract violations: 0" top_lef --lef $cases/top.lef
run_case top_notch 1 "violation: shape in the notch: Metal5 60 30 70 40" top_lef --lef $cases/top_bad_notch.lef
run_case top_blocked 1 "violation: sym_data[0] blocked toward the notch" top_lef --lef $cases/top_bad_blocked.lef
run_case top_topmetal2 1 "violation: 1 shapes on TopMetal2" top_lef --lef $cases/top_bad_topmetal2.lef
run_case top_sym_side 1 "violation: sym_valid not on the notch's west-facing edge" top_lef --lef $cases/top_bad_sym_side.lef
run_case top_outline 1 "violation: outline takes in" top_lef --lef $cases/top_bad_outline.lef

# timing model against flat timing
run_case model_good 0 "setup of 1 pins before a latch not compared" compare_boundary --model $cases/model.tsv --flat $cases/flat.tsv
run_case model_optimistic 1 "optimistic: func/slow u_blk0/a setup model 2.5500 flat 2.5000 (+0.0500 ns)" compare_boundary \
    --model $cases/model_optimistic.tsv --flat $cases/flat.tsv
run_case model_missing 1 "FAIL func/slow u_blk0/a hold: timed flat (0.4000 ns) but not in the model" compare_boundary \
    --model $cases/model_missing.tsv --flat $cases/flat.tsv
run_case model_within_tolerance 0 "largest optimism of one pin: +0.0080 ns" compare_boundary \
    --model $cases/model_within.tsv --flat $cases/flat.tsv
run_case model_over_tolerance 1 "optimistic: func/slow u_blk0/a setup model 2.5110 flat 2.5000 (+0.0110 ns)" compare_boundary \
    --model $cases/model_over.tsv --flat $cases/flat.tsv

# five engine pins of the top, with the flow's own model and with the hand-off model
run_case engine_flow_views 1 "optimistic: func/slow u_engine2/sym_data[21] setup model 5.0039 flat 4.8799 (+0.1240 ns)" \
    compare_boundary --model $cases/engine_views.tsv --flat $cases/engine_flat.tsv
run_case engine_handoff_model 0 "largest optimism of one pin: +0.0057 ns" compare_boundary \
    --model $cases/engine_handoff.tsv --flat $cases/engine_flat.tsv

# gathering stops on a missing view
mkdir -p "$out/empty_build"
scripts/handoff/gather.sh --build "$out/empty_build" --out "$out/empty_handoff" > "$out/gather_missing.log" 2>&1
status=$?
if [ "$status" -eq 1 ] && grep -qF "gather: missing $out/empty_build/dfe_engine/views/dfe_engine.lef" "$out/gather_missing.log" \
        && [ ! -e "$out/empty_handoff" ]; then
    echo "PASS gather_missing (exit 1, nothing gathered)"
    passed=$((passed + 1))
else
    echo "FAIL gather_missing: exit $status; see $out/gather_missing.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
