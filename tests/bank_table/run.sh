#!/usr/bin/env bash
# ==========================================================================
# run.sh : bank table check of the wide segment-table wrapper
# ==========================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source "$root/tests/lib/patched_copy.sh"
here=$root/tests/bank_table
work=$root/build/bank_table
bench=$here/ffu_bank_table_tb.sv

die() {
    echo "bank table check: $*" >&2
    echo "BANK TABLE CHECK FAIL: $*"
    exit 1
}

# Arguments
patch_file=
case $# in
    0) ;;
    2) [[ $1 == --expect-fail ]] || die "unknown option $1"
       patch_file=$(realpath -e "$2") || die "no patch $2" ;;
    *) die "usage: run.sh [--expect-fail PATCH]" ;;
esac

# Simulator command
if [[ -z ${SIM_CMD:-} ]]; then
    SIM_CMD=$(make --no-print-directory -s -C "$root" -f tools/bank_check.mk bank-table-command) \
        || die "no simulator command from tools/bank_check.mk"
fi
[[ -n $SIM_CMD ]] || die "empty simulator command"
read -r -a sim <<< "$SIM_CMD"

# Kit cell model of the clock gate
[[ -n ${FLOW_HOME:-} ]] || die "FLOW_HOME is not set"
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -f $cell_model ]] || die "missing cell model $cell_model"
[[ -f $bench ]] || die "missing $bench"

pass_line='^BANK TABLE PASS: [0-9]+ reads checked'
fail_line='BANK TABLE FAIL: '

# One run on source tree $1 in folder $2, setting verdict (pass, fail or no_run) and result
check_tree() {
    local tree=$1 run=$2 file log status start seconds
    verdict=no_run
    rm -rf "$run"
    mkdir -p "$run"
    for file in rtl/wide/ffu_sram_2048x39.v models/fakeram_256x64.v rtl/common/ffu_clock_gate.v; do
        [[ -f $tree/$file ]] || { echo "missing $tree/$file" >&2; return; }
        echo "$tree/$file"
    done > "$run/sources.f"
    {
        echo "$bench"
        echo "-v $cell_model"
    } >> "$run/sources.f"

    log=$run/bank_table.log
    start=$(date +%s.%N)
    (cd "$run" && "${sim[@]}" -f "$run/sources.f" --top ffu_bank_table_tb +seed=1) > "$log" 2>&1
    status=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
    result=$(grep -E -m 1 "$pass_line|$fail_line" "$log" | sed -E 's/^.*(BANK TABLE (PASS|FAIL): )/\1/')

    if [[ $status -eq 0 ]] && grep -Eq "$pass_line" "$log" && ! grep -q "$fail_line" "$log"; then
        verdict=pass
        echo "run: pass in $seconds s ($result)"
    elif [[ $status -ne 0 ]] && grep -q "$fail_line" "$log" && ! grep -Eq "$pass_line" "$log"; then
        verdict=fail
        echo "run: FAIL in $seconds s ($result)"
        grep -m 4 '^ERROR \[cycle' "$log" | sed 's/^/    /'
    else
        echo "run: DID NOT RUN (exit $status, no verdict), see $log"
        tail -n 8 "$log" | sed 's/^/    /'
    fi
}

# Check the RTL as it stands
if [[ -z $patch_file ]]; then
    echo "bank table check of $root/rtl/wide"
    check_tree "$root" "$work/rtl"
    case $verdict in
        pass) echo "BANK TABLE CHECK PASS" ;;
        fail) echo "BANK TABLE CHECK FAIL"; exit 1 ;;
        *)    echo "BANK TABLE CHECK FAIL: the bench did not run"; exit 1 ;;
    esac
    exit 0
fi

# Patched copy, which must fail
name=$(basename "$patch_file" .patch)
copy=$(patched_copy "$root" "$patch_file" "$work") || die "no patched copy of $name"

echo "bank table check of the RTL with $name, expected to fail"
check_tree "$copy" "$copy/run"
case $verdict in
    fail) echo "BANK TABLE CHECK EXPECT-FAIL: $name caught" ;;
    pass) echo "BANK TABLE CHECK FAIL: $name was not caught"; exit 1 ;;
    *)    die "the bench did not run with $name, so the failure proves nothing" ;;
esac
exit 0
