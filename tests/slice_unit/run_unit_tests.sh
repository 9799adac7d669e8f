#!/usr/bin/env bash
# ==========================================================================
# run_unit_tests.sh : lint the slice, run its unit and smoke tests
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/rtl_slice/unit}
here=$root/tests/slice_unit
jobs=${JOBS:-4}
mkdir -p "$work"

rtl=("$root"/rtl/common/ffu_clock_gate.v "$root"/rtl/slice/*.v)
models=("$root"/models/fakeram7_256x32.v "$root"/models/fakeregfile_128x64.v "$here"/icg_model.v)
bench_flags=(--binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style)

# Lint, only unused bits waived
echo "== lint"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module ffu_slice "${rtl[@]}" "${models[@]}"

# FP32 adder, multiplier and BF16 rounding
echo "== fp units"
python3 "$here"/gen_fp_vectors.py --specials "$root"/tests/cases/fp32_special_values.txt \
    --count 200000 --seed 1 --out "$work"/fp_vectors.txt
verilator "${bench_flags[@]}" --top-module tb_fp_units -Mdir "$work"/fp_obj \
    "$here"/tb_fp_units.v "$root"/rtl/common/ffu_clock_gate.v \
    "$root"/rtl/slice/ffu_fp32_add.v "$root"/rtl/slice/ffu_fp32_mul.v \
    "$root"/rtl/slice/ffu_bf16_round.v "$root"/rtl/slice/ffu_lzc32.v "$here"/icg_model.v > "$work"/fp_build.log
"$work"/fp_obj/Vtb_fp_units +vectors="$work"/fp_vectors.txt

# Slice forward, scatter-add, drains and reads
echo "== slice"
python3 "$here"/gen_slice_case.py --seed 1 --stim "$work"/slice_stim.hex --expect "$work"/slice_expect.hex
verilator "${bench_flags[@]}" --x-assign unique --x-initial unique --top-module tb_slice_scatter \
    -Mdir "$work"/slice_obj "$here"/tb_slice_scatter.v "${rtl[@]}" "${models[@]}" > "$work"/slice_build.log
for seed in 1 2 3; do
    "$work"/slice_obj/Vtb_slice_scatter +stim="$work"/slice_stim.hex +expect="$work"/slice_expect.hex \
        +verilator+rand+reset+2 +verilator+seed+$seed
done

# Slice again, four states
echo "== slice, four states"
iverilog -g2005 -o "$work"/slice.vvp "$here"/tb_slice_scatter.v "${rtl[@]}" "${models[@]}"
vvp -n "$work"/slice.vvp +stim="$work"/slice_stim.hex +expect="$work"/slice_expect.hex
