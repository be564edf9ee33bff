#!/usr/bin/env bash
# Cases of the layout checks
#
# Runs every check on its cases in tests/cases/. A good case must pass (exit 0).
# The simulation cases need SIM_FOUR_STATE, the simulator command that make exports.
# A bad case must report its violation (exit 1) with the expected text in its
# report; a check that cannot run (exit 2) never counts as a caught fault.

set -u
cd "$(dirname "$0")/.."

if [ -z "${PDK_ROOT:-}" ]; then
    echo "PDK_ROOT is not set"
    exit 2
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cases=tests/cases
out=${CHECK_CASES_OUT:-build/checks/cases}
mkdir -p "$out"

tech="--lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
engine_sram="--lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
top_views="--lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $cases/floorplan_targets/dfe_engine_stub.lef"

passed=0
failed=0

# run_case NAME STATUS TEXT SCRIPT ARGS...: expect exit STATUS and TEXT in the report
run_case() {
    local name=$1 expected=$2 text=$3 script=$4
    shift 4
    local report=$out/$name.rpt
    rm -f "$report"
    tclsh "scripts/checks/$script.tcl" "$@" --report "$report" > "$out/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ] && [ -f "$report" ] && grep -qF -- "$text" "$report"; then
        echo "PASS $name (exit $status, '$text')"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected $expected with '$text'; see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# run_sim_case NAME STATUS TEXT SCRIPT ARGS...: the same for a simulation check
run_sim_case() {
    local name=$1 expected=$2 text=$3 script=$4
    shift 4
    local report=$out/$name.rpt
    rm -f "$report"
    if [ -z "${SIM_FOUR_STATE:-}" ]; then
        echo "FAIL $name: SIM_FOUR_STATE names no simulator command"
        failed=$((failed + 1))
        return
    fi
    bash "scripts/checks/$script.sh" "$@" --report "$report" --work "$out/$name" > "$out/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ] && [ -f "$report" ] && grep -qF -- "$text" "$report"; then
        echo "PASS $name (exit $status, '$text')"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected $expected with '$text'; see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# Generated cases agree with their generators
for folder in floorplan_targets scan_shift; do
    copy=$out/generated/$folder
    rm -rf "$copy"
    mkdir -p "$copy"
    cp "$cases/$folder/make_cases.tcl" "$copy/"
    same=1
    tclsh "$copy/make_cases.tcl" > "$out/generated_$folder.log" 2>&1 || same=0
    for file in "$copy"/*; do
        cmp -s "$file" "$cases/$folder/$(basename "$file")" || same=0
    done
    if [ "$same" -eq 1 ]; then
        echo "PASS generated_$folder (the cases match make_cases.tcl)"
        passed=$((passed + 1))
    else
        echo "FAIL generated_$folder: the cases differ from what make_cases.tcl writes"
        failed=$((failed + 1))
    fi
done

# Clock layers
c=$cases/clock_layers
run_case clock_good 0 "clock layer violations: 0" clock_layers --def $c/good.def $tech --clock clk
run_case clock_bad_metal2 1 "violation: n_trunk Metal2" clock_layers --def $c/bad_metal2.def $tech --clock clk

# Cell padding
c=$cases/cell_padding
run_case padding_good 0 "cell padding violations: 0" cell_padding --def $c/good.def $tech
run_case padding_good_row_start 0 "cell padding violations: 0" cell_padding --def $c/good_row_start.def $tech
run_case padding_bad_abutted 1 "u_mux (sg13g2_mux4_1) at (0.480 0.000): u_nand_0 on the right" \
    cell_padding --def $c/bad_abutted.def $tech
run_case padding_bad_die_edge 1 "u_scan (sg13g2_sdfrbpq_1) at (0.000 3.780): die edge within one site" \
    cell_padding --def $c/bad_die_edge.def $tech

# Free Metal4 tracks
c=$cases/free_tracks
run_case tracks_good 0 "free track violations: 0" free_tracks --def $c/good.def $tech $engine_sram
run_case tracks_bad_wire 1 "signal wire data on track x = 3.840" free_tracks --def $c/bad_wire.def $tech $engine_sram
run_case tracks_bad_via_pad 1 "supply via pad VDD on track x = 9.600" \
    free_tracks --def $c/bad_via_pad.def $tech $engine_sram
run_case tracks_bad_outside_sram 1 "signal wire inner on track x = 23.040" \
    free_tracks --def $c/bad_outside_sram.def $tech $engine_sram
run_case tracks_bad_grid 1 "off the kit's grid" free_tracks --def $c/bad_grid.def $tech $engine_sram
blocks="$tech $engine_sram --lef $c/track_block.lef"
run_case tracks_good_block 0 "free track violations: 0" \
    free_tracks --def $c/good_block.def $blocks --block-def $c/track_block.def
run_case tracks_bad_block_unexempt 1 "cell obstruction u_block1/- on track x = 865.920" \
    free_tracks --def $c/good_block.def $blocks
run_case tracks_bad_block_wide 1 "cell obstruction u_block0/- on track x = 808.320" \
    free_tracks --def $c/bad_block_wide.def $blocks --block-def $c/track_block_wide.def

# Floorplan and scan targets of the engine
c=$cases/floorplan_targets
engine="--level engine $tech $engine_sram --settings $c/engine_settings.tcl"
run_case engine_good 0 "floorplan target violations: 0" floorplan_targets --def $c/engine_good.def $engine
run_case engine_pin_north 1 "FAIL pin-sides" floorplan_targets --def $c/engine_pin_north.def $engine
run_case engine_sram_flipped 1 "u_sram pins face north" floorplan_targets --def $c/engine_sram_flipped.def $engine
run_case engine_sram_low 1 "u_sram has rows above it" floorplan_targets --def $c/engine_sram_low.def $engine
run_case engine_utilization 1 "FAIL utilization" floorplan_targets --def $c/engine_utilization.def $engine
run_case engine_no_keepout 1 "FAIL keep-outs" floorplan_targets --def $c/engine_no_keepout.def $engine
run_case engine_chain_broken 1 "chain 3 stops after 1 flops" floorplan_targets --def $c/engine_chain_broken.def $engine
run_case engine_unstitched 0 "not stitched, so not judged" floorplan_targets --def $c/engine_unstitched.def $engine
run_case engine_unstitched_required 1 "FAIL scan-chains" \
    floorplan_targets --def $c/engine_unstitched.def $engine --require-stitched
run_case engine_topmetal1_wire 1 "1 shapes above the limit" floorplan_targets --def $c/engine_topmetal1_wire.def $engine
run_case engine_settings_top_layer 1 "settings route up to 'TopMetal1'" \
    floorplan_targets --def $c/engine_good.def --level engine $tech $engine_sram --settings $c/engine_settings_top_layer.tcl

# Floorplan and scan targets of the top
top="--level top $tech $top_views --settings $c/top_settings.tcl"
run_case top_good 0 "floorplan target violations: 0" floorplan_targets --def $c/top_good.def $top
run_case top_engine_turned 1 "u_engine2 in MY" floorplan_targets --def $c/top_engine_turned.def $top
run_case top_engine_off_grid 1 "u_engine1 at (349.920 449.280) off the 1.92 um grid" \
    floorplan_targets --def $c/top_engine_off_grid.def $top
run_case top_channel_wide 1 "u_engine0 to u_engine1 41.760 um" floorplan_targets --def $c/top_channel_wide.def $top
run_case top_symbol_south 1 "sym_valid at (1000.220 0.000) not notch" floorplan_targets --def $c/top_symbol_south.def $top
run_case top_chain_order 1 "chain 3 passes engines {u_engine1 u_engine0 u_engine2 u_engine3}" \
    floorplan_targets --def $c/top_chain_order.def $top
run_case top_topmetal2 1 "FAIL routing-layers" floorplan_targets --def $c/top_topmetal2.def $top

# Flat timing and clock insertion through the hierarchy
c=$cases/flat_timing
libs="--lib-slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
libs="$libs --lib-fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
flat="--top pair --block blk $libs --spef-slow $c/pair.spef --spef-fast $c/pair.spef"
flat="$flat --block-spef-slow $c/blk.spef --block-spef-fast $c/blk.spef"
run_case flat_met 0 "flat timing scene violations: 0" \
    flat_timing --netlist $c/netlist.v $flat --sdc func=$c/func_met.sdc --sdc shift=$c/shift.sdc
run_case flat_missed 1 "FAIL func_slow" \
    flat_timing --netlist $c/netlist.v $flat --sdc func=$c/func_missed.sdc --sdc shift=$c/shift.sdc
run_case insertion_good 0 "clock insertion violations: 0" clock_insertion --netlist $c/netlist.v $flat \
    --sdc func=$c/func_met.sdc --corner slow --max-insertion 5.1 --max-skew 0.7
run_case insertion_skewed 1 "violation: skew over its limit" clock_insertion --netlist $c/netlist_skewed.v $flat \
    --sdc func=$c/func_met.sdc --corner slow --max-insertion 5.1 --max-skew 0.7
memory="--lib-slow $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
run_case insertion_two_clocks 0 "clock insertion violations: 0" clock_insertion --netlist $c/netlist_two_clocks.v \
    $flat $memory --sdc func=$c/func_two_clocks.sdc --corner slow --max-insertion 5.1 --max-skew 0.7
run_case insertion_two_clocks_late 1 "violation: insertion delay over its limit" clock_insertion \
    --netlist $c/netlist_two_clocks.v $flat $memory --sdc func=$c/func_two_clocks.sdc --corner slow \
    --max-insertion 1.0 --max-skew 0.7

# Four-state simulation after reset
c=$cases/four_state
run_sim_case four_state_good 0 "four-state: PASS" four_state $c/good_top.sv
run_sim_case four_state_bad 1 "four-state: FAIL" four_state $c/bad_top.sv

# Scan shift
c=$cases/scan_shift
run_sim_case scan_engine_good 0 "result: PASS" scan_shift --level engine $c/engine_good.v
run_sim_case scan_engine_crossed 1 "chain 5 did not return its pattern" scan_shift --level engine $c/engine_crossed.v
run_sim_case scan_top_good 0 "chain 7 returned its pattern after 13 cycles" scan_shift --level top $c/top_good.v $c/engine_good.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
