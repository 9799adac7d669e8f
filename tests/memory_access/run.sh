#!/usr/bin/env bash
# ==========================================================================
# run.sh : macro access counts of the slice bench, every run
# ==========================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source "$root/tests/lib/patched_copy.sh"
here=$root/tests/memory_access
work=$root/build/memory_access
design=$root/designs/ffu_slice.json

die() {
    echo "memory access check: $*" >&2
    echo "MEMORY ACCESS CHECK FAIL: $*"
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
    SIM_CMD=$(make --no-print-directory -s -C "$root" -f tools/memory_check.mk memory-access-command) \
        || die "no simulator command from tools/memory_check.mk"
fi
[[ -n $SIM_CMD ]] || die "empty simulator command"
read -r -a sim <<< "$SIM_CMD"

# Design files, bench files and runs
design_list() {
    python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "rtl":
    items = design["files"]
elif sys.argv[2] == "bench":
    items = design["bench"]["files"]
elif sys.argv[2] == "runs":
    items = design["bench"]["plusargs"]
else:
    items = ["+period_ns=%s" % design["clocks"][0]["period_ns"]]
if not items:
    sys.exit("empty list " + sys.argv[2])
print("\n".join(items))
EOF
}

text=$(design_list rtl) || die "no RTL file list in $design"
mapfile -t rtl_files <<< "$text"
text=$(design_list bench) || die "no bench file list in $design"
mapfile -t bench_files <<< "$text"
text=$(design_list runs) || die "no bench runs in $design"
mapfile -t runs <<< "$text"
period=$(design_list period) || die "no clock period in $design"

monitor=$here/ffu_slice_memory_monitor.sv
[[ -f $monitor ]] || die "missing $monitor"
for file in "${bench_files[@]}"; do
    [[ -f $root/$file ]] || die "missing bench file $file"
done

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

# Errors that only the access counts raise
memory_error='^ERROR \[cycle [0-9]+\] ((table|accumulator) (reads|writes)( with the pipeline empty| at the end of the run| across the reset)?: |macro enable unknown in cycle )'
count_line='^[0-9]+ table reads, [0-9]+ table writes, [0-9]+ accumulator reads, [0-9]+ accumulator writes, [0-9]+ count checks$'

# Every run on source tree $1 in folder $2, counted as passed, caught, failed or no_run
check_tree() {
    local tree=$1 run=$2 args name log status start seconds last counts checks first
    passed=0 caught=0 failed=0 no_run=0
    rm -rf "$run"
    mkdir -p "$run"
    {
        echo "+define+FFU_MEMORY_CHECK"
        printf '%s\n' "${rtl_files[@]/#/$tree/}"
        ls "$tree"/models/*.v
        echo "$monitor"
        printf '%s\n' "${bench_files[@]/#/$root/}"
        printf -- '-v %s\n' "${cell_models[@]}"
    } > "$run/sources.f"

    for args in "${runs[@]}"; do
        name=${args//+/}
        name=${name// /_}
        log=$run/$name.log
        read -r -a plusargs <<< "$args"
        start=$(date +%s.%N)
        (cd "$run" && "${sim[@]}" -f "$run/sources.f" --top ffu_slice_tb "${plusargs[@]}" "$period") > "$log" 2>&1
        status=$?
        seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
        last=$(tail -n 1 "$log")
        counts=$(grep -E "$count_line" "$log" | tail -n 1)
        checks=$(sed -E 's/.* ([0-9]+) count checks$/\1/' <<< "$counts")
        first=$(grep -E -m 1 "$memory_error" "$log" | sed -E 's/^ERROR \[cycle [0-9]+\] //')

        if [[ $status -eq 0 && $last == "BENCH PASS" && -n $counts && ${checks:-0} -ge 1 ]] \
            && ! grep -q 'BENCH FAIL' "$log"; then
            echo "$name: pass in $seconds s ($counts)"
            passed=$((passed + 1))
        elif [[ $status -eq 0 && $last == "BENCH FAIL"* && -n $first ]]; then
            echo "$name: FAIL in $seconds s, $first"
            caught=$((caught + 1))
        elif [[ $status -eq 0 && $last == "BENCH FAIL"* ]]; then
            echo "$name: FAIL in $seconds s without a memory access error, see $log"
            failed=$((failed + 1))
        else
            echo "$name: DID NOT RUN (exit $status, no count line or no verdict), see $log"
            no_run=$((no_run + 1))
        fi
    done
}

# Check the RTL as it stands
if [[ -z $patch_file ]]; then
    echo "memory access check of $root/rtl"
    check_tree "$root" "$work/rtl"
    bad=$((caught + failed + no_run))
    if [[ $bad -ne 0 ]]; then
        echo "MEMORY ACCESS CHECK FAIL: $bad of ${#runs[@]} runs failed ($no_run did not run)"
        exit 1
    fi
    echo "MEMORY ACCESS CHECK PASS: all ${#runs[@]} runs pass"
    exit 0
fi

# Patched copy, which must fail. Every run is repeated on it, because the
# whole set takes seconds.
name=$(basename "$patch_file" .patch)
copy=$(patched_copy "$root" "$patch_file" "$work") || die "no patched copy of $name"

echo "memory access check of the RTL with $name, expected to fail"
check_tree "$copy" "$copy/run"
if [[ $no_run -ne 0 ]]; then
    die "$no_run runs with $name did not run, so the failure proves nothing"
fi
if [[ $caught -eq 0 ]]; then
    echo "MEMORY ACCESS CHECK FAIL: $name was not caught ($passed passed, $failed failed without a memory access error)"
    exit 1
fi
echo "MEMORY ACCESS CHECK EXPECT-FAIL: $name caught in $caught of ${#runs[@]} runs"
exit 0
