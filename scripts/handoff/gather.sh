#!/usr/bin/env bash
# Gather the hand-off views

set -u
build=build
out=build/handoff
while [ $# -gt 0 ]; do
    case $1 in
        --build) build=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "gather: unknown option $1"; exit 2 ;;
    esac
done

commit=$(git rev-parse --short=12 HEAD) || { echo "gather: not in a git checkout"; exit 2; }
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    commit="$commit+changes"
fi

# Check every source before anything is copied
missing=0
sources=()
add() {
    local source=$1
    if [ ! -s "$source" ]; then
        echo "gather: missing $source"
        missing=$((missing + 1))
    fi
    sources+=("$@")
}

# The engine's timing models and SPEF come from its sign-off parasitics, the rest
# from the views stage of each level
for level in dfe_engine dfe_top; do
    views=$build/$level/views
    timing=$views
    timing_stage=views
    if [ "$level" = dfe_engine ]; then
        timing=$build/$level/handoff_models
        timing_stage=handoff_models
    fi
    add "$views/$level.lef" "$level/$level.lef" "$level" lef - views
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        add "$timing/${level}_$corner.lib" "$level/${level}_$corner.lib" "$level" liberty "$corner" $timing_stage
    done
    add "$views/$level.v" "$level/$level.v" "$level" verilog - views
    add "$views/${level}_supply.v" "$level/${level}_supply.v" "$level" "verilog with supply pins" - views
    add "$timing/$level.spef" "$level/$level.spef" "$level" spef slow_1p08V_125C $timing_stage
    add "$views/$level.sdc" "$level/${level}_func.sdc" "$level" sdc func views
    add "$views/${level}_shift.sdc" "$level/${level}_shift.sdc" "$level" sdc shift views
    add "$build/$level/finish/finish.gds" "$level/$level.gds" "$level" gds - finish
    for rule in clock_layers cell_padding free_tracks; do
        add "$build/$level/checks/$rule.rpt" "$level/rules/$rule.rpt" "$level" "rule report" - rules
    done
done
if [ "$missing" -gt 0 ]; then
    echo "gather: $missing views missing, nothing gathered"
    exit 1
fi

rm -rf "$out"
mkdir -p "$out/dfe_engine/rules" "$out/dfe_top/rules"
manifest=$out/manifest.tsv
{
    echo "# hand-off views gathered from $build at commit $commit"
    echo "# a stage that make reused ran on inputs with the same content as this commit's; its stamp holds their hashes"
    printf 'file\tlevel\tview\tcorner_or_mode\tsha256\tcommit\trun\n'
} > "$manifest"

# Name the run that made a file: its make stage, the hash of that stage's stamp and the file's time
run_of() {
    local source=$1 stage=$2 level=$3 stamp
    case $stage in
        views) stamp=$build/$level/views.stamp ;;
        handoff_models) stamp=$build/$level/handoff_models.stamp ;;
        finish) stamp=$build/$level/finish.stamp ;;
        rules) stamp="" ;;
    esac
    local when
    when=$(date -u -r "$source" '+%Y-%m-%d %H:%M UTC')
    if [ "$stage" = handoff_models ]; then
        echo "hand-off models of $level from sign-off's parasitics (stamp $(sha256sum "$stamp" | cut -c1-12)), $when"
    elif [ -n "$stamp" ]; then
        echo "$stage of $level (stamp $(sha256sum "$stamp" | cut -c1-12)), $when"
    else
        echo "rule check on build/$level/finish/finish.def, $when"
    fi
}

rules_failed=0
count=${#sources[@]}
for ((i = 0; i < count; i += 6)); do
    source=${sources[i]}
    file=${sources[i+1]}
    level=${sources[i+2]}
    view=${sources[i+3]}
    scene=${sources[i+4]}
    stage=${sources[i+5]}
    cp "$source" "$out/$file"
    if [ "$view" = "rule report" ]; then
        line=$(grep -E '^[a-zA-Z ]+ violations: [0-9]+$' "$source")
        result=$(grep -E '^result: ' "$source")
        if [ -z "$line" ] || [ -z "$result" ]; then
            echo "gather: $source has no violation count or result"
            exit 1
        fi
        scene="${line##*: } violations, ${result#result: }"
        [ "$result" = "result: PASS" ] || rules_failed=$((rules_failed + 1))
    fi
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$level" "$view" "$scene" \
        "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$commit" "$(run_of "$source" "$stage" "$level")" >> "$manifest"
    echo "gathered $file"
done

# The whole block's netlists: the top's with the engine's
for kind in "" _supply; do
    file=dfe_top/dfe_top_block$kind.v
    cat "$out/dfe_top/dfe_top$kind.v" "$out/dfe_engine/dfe_engine$kind.v" > "$out/$file"
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$file" dfe_top "verilog of the whole block${kind:+ with supply pins}" - \
        "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$commit" "dfe_top/dfe_top$kind.v and dfe_engine/dfe_engine$kind.v joined by gather.sh" >> "$manifest"
    echo "gathered $file"
done

# The spare cells: the engine's in its own coordinates, and the top's with each engine placement's
spare_engine=dfe_engine/dfe_engine_spares.csv
spare_top=dfe_top/dfe_top_spares.csv
python3 scripts/handoff/spares.py --engine-def "$build/dfe_engine/finish/finish.def" \
    --top-def "$build/dfe_top/finish/finish.def" --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" \
    --liberty "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    --engine-out "$out/$spare_engine" --top-out "$out/$spare_top" || { echo "gather: spare lists failed"; exit 1; }
for file in $spare_engine $spare_top; do
    level=${file%%/*}
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$level" "spare cell list" - \
        "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$commit" "scripts/handoff/spares.py on the finished DEF files" >> "$manifest"
    echo "gathered $file"
done

echo "manifest: $manifest ($(($(wc -l < "$manifest") - 3)) files)"
if [ "$rules_failed" -gt 0 ]; then
    echo "gather: $rules_failed rule reports fail"
fi
