#!/usr/bin/env bash
# ==========================================================================
# run.sh : scan shift simulation of a level or both assembled
# ==========================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift

die() {
    echo "scan shift: FAIL: $*"
    exit 1
}

usage="usage: run.sh ffu_slice|ffu_top|assembled [--break CHAIN]"
[[ $# -ge 1 ]] || die "$usage"
level=$1
shift
broken_chain=
case $# in
    0) ;;
    2) [[ $1 == --break ]] || die "$usage"
       broken_chain=$2 ;;
    *) die "$usage" ;;
esac

# Inputs, from the make fragment
for name in SIM_CMD SCAN_WORK SCAN_SLICE_NETLIST SCAN_SLICE_REPORT SCAN_TOP_NETLIST SCAN_TOP_REPORT; do
    [[ -n ${!name:-} ]] || die "$name is not set"
done
read -r -a sim <<< "$SIM_CMD"
work=$root/$SCAN_WORK/$level${broken_chain:+_broken}
rm -rf "$work"
mkdir -p "$work"

# ==========================================================================
# Cell models
# ==========================================================================

# The kit models its cells in the RVT flavour only. The LVT and SLVT
# cells have the same functions, so their models are copies renamed at
# run time.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    model=$cells/asap7sc7p5t_$group.v
    [[ -f $model ]] || die "missing cell model $model"
    models+=("$model")
    for flavour in L SL; do
        copy=$work/cells/${group}_$flavour.v
        mkdir -p "$work/cells"
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
        models+=("$copy")
    done
done
[[ -f $cells/empty.v ]] || die "missing cell model $cells/empty.v"
models+=("$cells/empty.v")

# ==========================================================================
# Netlists and chains
# ==========================================================================

netlist_for() {
    [[ -f $root/$1 ]] || die "missing netlist $1"
    echo "$root/$1"
}

report_for() {
    [[ -f $root/$1 ]] || die "missing stitch report $1"
    echo "$root/$1"
}

case $level in
    ffu_slice)
        netlists=("$(netlist_for "$SCAN_SLICE_NETLIST")") || exit 1
        reports=("=$(report_for "$SCAN_SLICE_REPORT")") || exit 1
        holds=(scan_en=1 rst=0) ;;
    ffu_top)
        netlists=("$(netlist_for "$SCAN_TOP_NETLIST")") || exit 1
        reports=("=$(report_for "$SCAN_TOP_REPORT")") || exit 1
        holds=(scan_en=1 test_mode=1 rst_n=1 axil_aresetn=1) ;;
    assembled)
        netlists=("$(netlist_for "$SCAN_TOP_NETLIST")" "$(netlist_for "$SCAN_SLICE_NETLIST")") || exit 1
        reports=("=$(report_for "$SCAN_TOP_REPORT")" "u_slice*=$(report_for "$SCAN_SLICE_REPORT")") || exit 1
        holds=(scan_en=1 test_mode=1 rst_n=1 axil_aresetn=1) ;;
    *)
        die "$usage" ;;
esac
top=$level
[[ $level == assembled ]] && top=ffu_top

trace=(python3 "$here/scan_chains.py" trace --top "$top" -o "$work/chains.json")
for report in "${reports[@]}"; do
    trace+=(--report "$report")
done
"${trace[@]}" "${netlists[@]}" > "$work/trace.log" 2>&1 \
    || { cat "$work/trace.log"; die "the chains of $level do not trace"; }
grep -E '^scan_in|^FAULT|chains of the top' "$work/trace.log"

# Slice stub for the top alone
sources=("${netlists[@]}")
if [[ $level == ffu_top ]]; then
    python3 "$here/scan_chains.py" stub "$(netlist_for "$SCAN_SLICE_NETLIST")" --module ffu_slice \
        -o "$work/ffu_slice_stub.v" || die "no stub of ffu_slice"
    sources+=("$work/ffu_slice_stub.v")
fi

# A broken chain is simulated against the chains of the intact netlist
if [[ -n $broken_chain ]]; then
    python3 "$root/tests/cases/scan_shift_break.py" "${sources[0]}" "$work/chains.json" "$broken_chain" \
        "$work/broken.v" || die "could not break chain $broken_chain"
    sources[0]=$work/broken.v
fi

holding=()
for hold in "${holds[@]}"; do
    holding+=(--hold "$hold")
done
python3 "$here/scan_chains.py" bench "$work/chains.json" "${holding[@]}" -o "$work/scan_shift_tb.v" \
    || die "no testbench"

# ==========================================================================
# Simulation
# ==========================================================================

{
    printf '%s\n' "${sources[@]}"
    ls "$root"/models/*.v
    echo "$work/scan_shift_tb.v"
    printf -- '-v %s\n' "${models[@]}"
} > "$work/sources.f"

echo "simulating $level in shift mode: ${holds[*]}, clk at 10 ns"
(cd "$work" && "${sim[@]}" -f "$work/sources.f" --top scan_shift_tb) > "$work/simulation.log" 2>&1
status=$?
grep -E '^CHAIN .* FAIL' "$work/simulation.log" | head -n 20
grep -E '^SCAN SHIFT' "$work/simulation.log"

if ! grep -q '^SCAN SHIFT' "$work/simulation.log"; then
    tail -n 20 "$work/simulation.log"
    die "the simulation of $level did not finish (exit $status), see $SCAN_WORK/$level/simulation.log"
fi
if grep -q '^FAULT' "$work/trace.log"; then
    die "the chains of $level disagree with the stitch reports"
fi

if [[ -z $broken_chain ]]; then
    if [[ $status -eq 0 ]] && grep -q '^SCAN SHIFT PASS' "$work/simulation.log" \
        && ! grep -q 'FAIL' "$work/simulation.log"; then
        echo "scan shift $level: PASS"
        exit 0
    fi
    die "scan shift of $level"
fi

# The broken netlist must fail on the broken chain and on no other
failing=$(grep -E '^CHAIN [0-9]+ FAIL' "$work/simulation.log" | awk '{print $2}' | tr '\n' ' ')
expected=$(python3 -c "import json,sys; chains=json.load(open(sys.argv[1]))['chains']; \
print([i for i, c in enumerate(chains) if c['in'] == int(sys.argv[2])][0])" "$work/chains.json" "$broken_chain") \
    || die "no chain on scan_in[$broken_chain]"
if [[ $failing == "$expected " ]]; then
    echo "scan shift $level: the broken chain on scan_in[$broken_chain] failed, and only that one, as it should"
    exit 0
fi
die "with chain scan_in[$broken_chain] broken, the failing chains are: ${failing:-none}"
