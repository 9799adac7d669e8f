#!/usr/bin/env bash
# ==========================================================================
# run.sh : lint and smoke tests of the top-level RTL
# ==========================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/top_unit
work=${TOP_UNIT_WORK:-$root/build/top_unit}
jobs=${JOBS:-4}

die() {
    echo "top unit: $*" >&2
    exit 1
}

# Four-state simulator command
if [[ -z ${SIM_CMD:-} ]]; then
    SIM_CMD=$(make --no-print-directory -s -C "$root" -f tools/reset_check.mk reset-check-command) \
        || die "no simulator command from tools/reset_check.mk"
fi
[[ -n $SIM_CMD ]] || die "empty simulator command"
read -r -a sim <<< "$SIM_CMD"

mkdir -p "$work"
cd "$root" || die "no project root"

# File lists
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
[[ -d $cells ]] || die "no cell models in $cells"
grep -v -e '^#' -e '^$' "$here/ffu_top_smoke.f" \
    | sed -e "s|\$FLOW_HOME|$FLOW_HOME|" -e "s|^\([a-z]\)|$root/\1|" > "$work/smoke.f"
grep -v -e '^-v' -e '_tb.v$' "$work/smoke.f" > "$work/rtl.f"
grep '^-v' "$work/smoke.f" > "$work/cells.f"

failed=0
step() {
    local name=$1 status=$2
    if [[ $status -eq 0 ]]; then
        echo "$name: pass"
    else
        echo "$name: FAIL (see $work)"
        failed=$((failed + 1))
    fi
}

# Lint
verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module ffu_top "$here/lint.vlt" \
    -f "$work/rtl.f" -f "$work/cells.f" > "$work/lint_verilator.log" 2>&1
step "lint, Verilator -Wall" $?

libs=$FLOW_HOME/platforms/asap7/lib/NLDM
{
    echo "read_verilog -sv $(grep -v '/models/' "$work/rtl.f" | tr '\n' ' ')"
    echo "read_verilog -lib $(grep '/models/' "$work/rtl.f" | tr '\n' ' ')"
    for lib in asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
               asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz; do
        echo "read_liberty -lib $libs/$lib"
    done
    echo "hierarchy -check -top ffu_top"
    echo "proc"
    echo "check -assert"
} > "$work/check.ys"
TMPDIR=/tmp yosys -q -l "$work/lint_yosys.log" "$work/check.ys" > /dev/null 2>&1
step "lint, Yosys hierarchy and check" $?

# Smoke test, two-state
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module ffu_top_smoke_tb -Mdir "$work/vl" -f "$work/smoke.f" > "$work/smoke_build.log" 2>&1 \
    && "$work/vl/Vffu_top_smoke_tb" > "$work/smoke_verilator.log" 2>&1
status=$?
grep -q '^SMOKE PASS' "$work/smoke_verilator.log" 2> /dev/null && ! grep -q 'FAIL' "$work/smoke_verilator.log" \
    || status=1
step "smoke, Verilator" $status

# Smoke test from all X
(cd "$work" && "${sim[@]}" -f "$work/smoke.f" --top ffu_top_smoke_tb) > "$work/smoke_sim.log" 2>&1
status=$?
grep -q '^SMOKE PASS' "$work/smoke_sim.log" && ! grep -q 'FAIL' "$work/smoke_sim.log" || status=1
step "smoke, four-state simulator" $status

grep -h -E '^(reset|power-up|core reset|AXI reset|forward|backward)' "$work/smoke_sim.log" 2> /dev/null

echo "top unit: $((4 - failed)) passed, $failed failed"
[[ $failed -eq 0 ]]
