# ==========================================================================
# bench.mk : build and run the testbenches
# ==========================================================================
# make -f tb/bench.mk TARGET, from the project root.

include tools/tools.mk

.DEFAULT_GOAL := all

OUT     := build/tb
CELLS   := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MODELS  := $(wildcard models/*.v)
JOBS    ?= 4
SEED    ?= 1
PERIOD  ?= 1.176

BENCH_FILES := tb/ffu_model_pkg.sv tb/ffu_tb_pkg.sv tb/ffu_tb_source.sv tb/ffu_tb.sv
SLICE_FILES := tb/ffu_model_pkg.sv tb/ffu_tb_pkg.sv tb/slice_latency_tb.sv
MODEL_FILES := tb/ffu_model_pkg.sv tb/ffu_model_check_tb.sv

# runs and RTL files as sign-off reads them
design_field = $(shell python3 -c "import json; d = json.load(open('$(1)')); print(' '.join($(2)))")
RTL_TOP   := $(call design_field,design.json,d['files'])
RTL_SLICE := $(call design_field,designs/ffu_slice.json,d['files'])
RUNS      := $(call design_field,design.json,a.replace(' ', '') for a in d['bench']['plusargs'])

# Verilator options and C++ optimization exactly as sign-off builds the bench
VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                   --cc --main --exe --x-initial unique --x-assign unique \
                   --output-groups 4 --output-split-cfuncs 1000
VERILATOR_OPT   := OPT_FAST=-O1 OPT_GLOBAL=-O1

# extra plusargs of every run, such as a start state for the simulator's
# variables: make -f tb/bench.mk runs PLUSARGS='+verilator+rand+reset+2 +verilator+seed+7'
PLUSARGS ?=

# $(1) top module, $(2) file list, $(3) object folder, $(4) build log
define verilate
	rm -rf $(3)
	verilator $(VERILATOR_FLAGS) --prefix V$(1) --top-module $(1) -Mdir $(3) -f $(2) > $(4) 2>&1 \
	  && $(MAKE) -s -C $(3) -f V$(1).mk -j $(JOBS) $(VERILATOR_OPT) >> $(4) 2>&1 \
	  || { grep -E '%Error|error:' $(4) | head -n 20; exit 1; }
endef

# the four-state simulator's command line comes from tools/tools.mk
check_sim = $(if $(value sim_run),,$(error tools/tools.mk defines no sim_run))

# seconds between two date stamps
seconds = $$(awk -v a=$$start -v b=$$end 'BEGIN { printf "%.2f", b - a }')

.PHONY: all vectors model model-sim bench runs runs-sim slice slice-sim clean

all: model runs slice

# ==========================================================================
# File lists
# ==========================================================================

$(OUT)/ffu_tb.f: design.json tb/bench.mk
	@mkdir -p $(@D)
	@printf -- '-v %s\n' $(CELLS) > $@
	@printf '%s\n' $(MODELS) $(RTL_TOP) $(BENCH_FILES) >> $@

$(OUT)/slice.f: designs/ffu_slice.json tb/bench.mk
	@mkdir -p $(@D)
	@printf -- '-v %s\n' $(CELLS) > $@
	@printf '%s\n' $(MODELS) $(RTL_SLICE) $(SLICE_FILES) >> $@

$(OUT)/model.f: tb/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(MODEL_FILES) > $@

# ==========================================================================
# Reference model against exact-arithmetic vectors
# ==========================================================================

vectors:
	python3 tests/cases/gen_fp_vectors.py

model: $(OUT)/model.f
	$(call verilate,ffu_model_check_tb,$<,$(OUT)/model,$(OUT)/model.build.log)
	$(OUT)/model/Vffu_model_check_tb $(PLUSARGS) | tee $(OUT)/model.log | grep -E 'ERROR|BENCH|checks'
	@grep -v '^- ' $(OUT)/model.log | tail -n 1 | grep -qx 'BENCH PASS'

model-sim: $(OUT)/model.f
	$(check_sim)
	$(call sim_run,$<,ffu_model_check_tb,$(SEED),) | tee $(OUT)/model.sim.log | grep -E 'ERROR|BENCH'
	@tail -n 1 $(OUT)/model.sim.log | grep -qx 'BENCH PASS'

# ==========================================================================
# Top-level bench, every run of design.json
# ==========================================================================

$(OUT)/vl/Vffu_tb: $(OUT)/ffu_tb.f $(BENCH_FILES) $(RTL_TOP) $(MODELS)
	$(call verilate,ffu_tb,$<,$(OUT)/vl,$(OUT)/bench.build.log)

bench: $(OUT)/vl/Vffu_tb

# one line per run, failing if any run fails
runs: $(OUT)/vl/Vffu_tb
	@mkdir -p $(OUT)/runs
	@failed=0; for run in $(RUNS); do \
	  name=$$(echo $$run | sed 's/^+//; s/+/,/g'); \
	  start=$$(date +%s.%N); \
	  $(OUT)/vl/Vffu_tb $$(echo $$run | tr '+' ' ' | sed 's/ / +/g') $(PLUSARGS) +period_ns=$(PERIOD) \
	    > $(OUT)/runs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(OUT)/runs/$$name.log | tail -n 1); \
	  grep -q 'BENCH FAIL' $(OUT)/runs/$$name.log && verdict="BENCH FAIL"; \
	  printf '%-28s %6s s  %s\n' $$name $(seconds) "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

runs-sim: $(OUT)/ffu_tb.f
	$(check_sim)
	@mkdir -p $(OUT)/runs-sim
	@failed=0; for run in $(RUNS); do \
	  name=$$(echo $$run | sed 's/^+//; s/+/,/g'); \
	  start=$$(date +%s.%N); \
	  $(call sim_run,$(OUT)/ffu_tb.f,ffu_tb,$(SEED),$$(echo $$run | tr '+' ' ' | sed 's/ / +/g') +period_ns=$(PERIOD)) \
	    > $(OUT)/runs-sim/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(tail -n 1 $(OUT)/runs-sim/$$name.log); \
	  grep -q 'BENCH FAIL' $(OUT)/runs-sim/$$name.log && verdict="BENCH FAIL"; \
	  printf '%-28s %6s s  %s\n' $$name $(seconds) "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# ==========================================================================
# Slice latency bench
# ==========================================================================

slice: $(OUT)/slice.f
	$(call verilate,slice_latency_tb,$<,$(OUT)/slice,$(OUT)/slice.build.log)
	$(OUT)/slice/Vslice_latency_tb $(PLUSARGS) +period_ns=$(PERIOD) | tee $(OUT)/slice.log | grep -E 'ERROR|BENCH|cycles|checked'
	@grep -v '^- ' $(OUT)/slice.log | tail -n 1 | grep -qx 'BENCH PASS'

slice-sim: $(OUT)/slice.f
	$(check_sim)
	$(call sim_run,$<,slice_latency_tb,$(SEED),+period_ns=$(PERIOD)) | tee $(OUT)/slice.sim.log \
	  | grep -E 'ERROR|BENCH|cycles|checked'
	@tail -n 1 $(OUT)/slice.sim.log | grep -qx 'BENCH PASS'

clean:
	rm -rf $(OUT)/vl $(OUT)/slice $(OUT)/model $(OUT)/runs $(OUT)/runs-sim $(OUT)/*.f $(OUT)/*.log
