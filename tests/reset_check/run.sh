#!/usr/bin/env bash
# ==========================================================================
# run.sh : four-state reset check of ffu_top, every scenario
# ==========================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source "$root/tests/lib/patched_copy.sh"
here=$root/tests/reset_check
work=$root/build/reset_check
scenarios=(1 2 3)

die() {
    echo "reset check: $*" >&2
    exit 1
}

# Arguments. With --wide the RTL is release 2.0's: each file of rtl/wide
# stands in for its namesake in rtl/top.
patch_file=
wide=0
if [[ ${1:-} == --wide ]]; then
    wide=1
    work=$root/build/reset_check_wide
    shift
fi
case $# in
    0) ;;
    2) [[ $1 == --expect-fail ]] || die "unknown option $1"
       patch_file=$(realpath -e "$2") || die "no patch $2" ;;
    *) die "usage: run.sh [--wide] [--expect-fail PATCH]" ;;
esac

# Simulator command
if [[ -z ${SIM_CMD:-} ]]; then
    SIM_CMD=$(make --no-print-directory -s -C "$root" -f tools/reset_check.mk reset-check-command) \
        || die "no simulator command from tools/reset_check.mk"
fi
[[ -n $SIM_CMD ]] || die "empty simulator command"
read -r -a sim <<< "$SIM_CMD"

# Kit cell models
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models=(
    "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v
    "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v
)
for model in "${cell_models[@]}"; do
    [[ -f $model ]] || die "missing cell model $model"
done

# $1 source tree, $2 run folder, returning the number of failed scenarios
check_tree() {
    local tree=$1 run=$2 failed=0 scenario log status
    mkdir -p "$run"
    {
        ls "$tree"/rtl/common/*.v "$tree"/rtl/slice/*.v "$tree"/models/*.v
        for file in "$tree"/rtl/top/*.v; do
            if [[ $wide -eq 1 && -f $tree/rtl/wide/$(basename "$file") ]]; then
                echo "$tree/rtl/wide/$(basename "$file")"
            else
                echo "$file"
            fi
        done
        if [[ $wide -eq 1 ]]; then
            for file in "$tree"/rtl/wide/*.v; do
                [[ -f $tree/rtl/top/$(basename "$file") ]] || echo "$file"
            done
        fi
        echo "$here/ffu_reset_check_tb.sv"
        printf -- '-v %s\n' "${cell_models[@]}"
    } > "$run/sources.f"

    for scenario in "${scenarios[@]}"; do
        log=$run/scenario_$scenario.log
        (cd "$run" && "${sim[@]}" -f "$run/sources.f" --top ffu_reset_check_tb +scenario="$scenario") > "$log" 2>&1
        status=$?
        if [[ $status -eq 0 ]] && grep -q '^RESET CHECK PASS' "$log" && ! grep -q 'RESET CHECK FAIL' "$log"; then
            echo "scenario $scenario: pass"
        elif grep -q 'RESET CHECK FAIL' "$log"; then
            echo "scenario $scenario: FAIL (exit $status)"
            grep 'RESET CHECK FAIL' "$log" | head -n 8 | sed 's/^/    /'
            failed=$((failed + 1))
        else
            echo "scenario $scenario: DID NOT RUN (exit $status), see $log"
            tail -n 8 "$log" | sed 's/^/    /'
            failed=$((failed + 1))
            no_run=1
        fi
    done
    return "$failed"
}

# Check the RTL as it stands
if [[ -z $patch_file ]]; then
    echo "reset check of $root/rtl$([[ $wide -eq 1 ]] && echo ', release 2.0')"
    check_tree "$root" "$work/rtl"
    failed=$?
    if [[ $failed -ne 0 ]]; then
        echo "RESET CHECK: $failed of ${#scenarios[@]} scenarios failed"
        exit 1
    fi
    echo "RESET CHECK: all ${#scenarios[@]} scenarios pass"
    exit 0
fi

# Patched copy, which must fail
name=$(basename "$patch_file" .patch)
copy=$(patched_copy "$root" "$patch_file" "$work") || die "no patched copy of $name"

echo "reset check of the RTL with $name, expected to fail"
no_run=0
check_tree "$copy" "$copy/run"
failed=$?
if [[ $no_run -ne 0 ]]; then
    die "a scenario did not run, so the failure proves nothing"
fi
if [[ $failed -eq 0 ]]; then
    echo "RESET CHECK EXPECT-FAIL: the check passed on the broken RTL"
    exit 1
fi
echo "RESET CHECK EXPECT-FAIL: caught in $failed of ${#scenarios[@]} scenarios"
exit 0
