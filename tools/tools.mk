# ==========================================================================
# tools.mk : tool commands, synthesis and equivalence rules
# ==========================================================================
# Included by the root Makefile, which runs from the project root.

# --------------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------------
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQ    ?= eqcheck

SYNTH_THREADS ?= 8
TOOL_THREADS  ?= 4

# Router-only flow steps
TOOL_HOOKS := tools/hooks/estimates.tcl tools/hooks/routed_repair.tcl tools/hooks/hold_options.tcl

# --------------------------------------------------------------------------
# Libraries, slow corner
# --------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# RVT and LVT, no SLVT
SYNTH_VTS  := RVT LVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

MACRO_NAMES := fakeram7_256x32 fakeregfile_128x64 fakeram7_2048x39
MACRO_LIBS  := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# The platform's congestion list (*x1p*, *xp*) and the scan flops, plus every
# flop or latch that has no scan twin (DFFHQx4, falling edge, set and clear).
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
rtl_files = $(sort $(filter %_pkg.sv,$(wildcard $(1)/*.sv))) \
            $(sort $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv $(1)/*.v)))

COMMON_SOURCES := $(call rtl_files,rtl/common)
SLICE_SOURCES  := $(COMMON_SOURCES) $(call rtl_files,rtl/slice)
TOP_SOURCES    := $(SLICE_SOURCES) $(call rtl_files,rtl/top)

SLICE_NETLIST := build/ffu_slice/synth/ffu_slice.v
TOP_NETLIST   := build/ffu_top/synth/ffu_top.v

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# Like the layout stages, synthesis reruns when the contents of its inputs
# change. synth.sum holds their hashes (stamp, in the root Makefile) and is
# rewritten only when one differs. A source edited during a run changes
# the hashes again, so the next make synthesizes anew.
# $(1) top, $(2) sources, $(3) constraints, $(4) black boxes, $(5) macro
# libraries when not those of release 1.x
define synthesize
	mkdir -p $(@D)
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOX='$(4)' \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT='$(@D)' SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(or $(5),$(MACRO_LIBS))' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log || true
endef

.PHONY: synth-slice synth-top

synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk

build/ffu_slice/synth/synth.sum: $(SLICE_SOURCES) constraints/ffu_slice.func.sdc $(SYNTH_INPUTS) FORCE
	$(stamp)

$(SLICE_NETLIST): build/ffu_slice/synth/synth.sum
	$(call synthesize,ffu_slice,$(SLICE_SOURCES),constraints/ffu_slice.func.sdc,)

build/ffu_top/synth/synth.sum: $(TOP_SOURCES) constraints/ffu_top.func.sdc $(SYNTH_INPUTS) FORCE
	$(stamp)

# Slice as a black box
$(TOP_NETLIST): build/ffu_top/synth/synth.sum
	$(call synthesize,ffu_top,$(TOP_SOURCES),constraints/ffu_top.func.sdc,ffu_slice)

# Wide derivative: the segment table in 256x64 banks, the slice as in 1.x.
# A file in rtl/wide takes the place of the file of the same name in rtl/top.
WIDE_MACRO_NAMES := fakeram7_256x32 fakeregfile_128x64 fakeram_256x64
WIDE_MACRO_LIBS  := $(foreach macro,$(WIDE_MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
TOP_WIDE_SOURCES := $(filter-out $(patsubst rtl/wide/%,rtl/top/%,$(call rtl_files,rtl/wide)),$(TOP_SOURCES)) \
                    $(call rtl_files,rtl/wide)
TOP_WIDE_NETLIST := build/ffu_top_wide/synth/ffu_top.v

.PHONY: synth-top-wide

synth-top-wide: $(TOP_WIDE_NETLIST)

build/ffu_top_wide/synth/synth.sum: $(TOP_WIDE_SOURCES) constraints/ffu_top_wide.func.sdc $(SYNTH_INPUTS) FORCE
	$(stamp)

$(TOP_WIDE_NETLIST): build/ffu_top_wide/synth/synth.sum
	$(call synthesize,ffu_top,$(TOP_WIDE_SOURCES),constraints/ffu_top_wide.func.sdc,ffu_slice,$(WIDE_MACRO_LIBS))

# 900 MHz grade: release 1.1's RTL, resynthesized against the grade's
# constraints. A file in rtl/fast takes the place of the file of the same
# name in rtl/common, rtl/slice or rtl/top.
FAST_RTL           := $(call rtl_files,rtl/fast)
fast_sources        = $(filter-out $(foreach file,$(FAST_RTL),%/$(notdir $(file))),$(1)) $(FAST_RTL)
SLICE_FAST_SOURCES := $(call fast_sources,$(SLICE_SOURCES))
TOP_FAST_SOURCES   := $(call fast_sources,$(TOP_SOURCES))
SLICE_FAST_NETLIST := build/ffu_slice_fast/synth/ffu_slice.v
TOP_FAST_NETLIST   := build/ffu_top_fast/synth/ffu_top.v

.PHONY: synth-slice-fast synth-top-fast

synth-slice-fast: $(SLICE_FAST_NETLIST)
synth-top-fast: $(TOP_FAST_NETLIST)

build/ffu_slice_fast/synth/synth.sum: $(SLICE_FAST_SOURCES) constraints/ffu_slice_fast.func.sdc $(SYNTH_INPUTS) FORCE
	$(stamp)

$(SLICE_FAST_NETLIST): build/ffu_slice_fast/synth/synth.sum
	$(call synthesize,ffu_slice,$(SLICE_FAST_SOURCES),constraints/ffu_slice_fast.func.sdc,)

build/ffu_top_fast/synth/synth.sum: $(TOP_FAST_SOURCES) constraints/ffu_top_fast.func.sdc $(SYNTH_INPUTS) FORCE
	$(stamp)

$(TOP_FAST_NETLIST): build/ffu_top_fast/synth/synth.sum
	$(call synthesize,ffu_top,$(TOP_FAST_SOURCES),constraints/ffu_top_fast.func.sdc,ffu_slice)

# --------------------------------------------------------------------------
# Equivalence, synthesized netlist against the RTL
# --------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its working folder, so
# each check runs in the real build folder with its inputs in in/. Where the
# RTL leaves values open (x, undriven nets, full_case), the netlist may take
# any value there, so the job then treats an x of the RTL as don't care.
EQ_ROOT := $(shell realpath -m build)/eq
EQ_WALL ?= 3600

empty :=
space := $(empty) $(empty)
comma := ,
EQ_MACRO_LIBS = $(MACRO_LIBS)
EQ_LIBS = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SYNTH_LIBS) $(EQ_MACRO_LIBS))))

# $(1) top, $(2) sources, $(3) netlist, $(4) black boxes, $(5) control rule,
# $(6) folder suffix, $(7) further reference options, $(8) hints folder
define equivalence_job
	rm -rf $(EQ_ROOT)/$(1)$(6)
	mkdir -p $(EQ_ROOT)/$(1)$(6)/in
	cp $(3) $(EQ_ROOT)/$(1)$(6)/in/net.v
	cp -r $(or $(8),$(dir $(3))stages) $(EQ_ROOT)/$(1)$(6)/in/stages
	$(SYNTH) ref --top $(1) --threads $(TOOL_THREADS) $(foreach lib,$(SYNTH_LIBS) $(EQ_MACRO_LIBS),--lib $(lib)) \
	  $(foreach module,$(4),--blackbox $(module)) $(7) \
	  -o $(EQ_ROOT)/$(1)$(6)/in/ref.v --findings $(EQ_ROOT)/$(1)$(6)/in/ref.findings $(2) \
	  > $(EQ_ROOT)/$(1)$(6)/ref.log 2>&1 || { tail -n 20 $(EQ_ROOT)/$(1)$(6)/ref.log; exit 1; }
	golden_x=free; \
	  grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_ROOT)/$(1)$(6)/in/ref.findings && golden_x=dont_care; \
	  echo "$(1): golden_x $$golden_x"; \
	  sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@CONTROL@|$(5)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	      -e "s|@WALL@|$(EQ_WALL)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	      tools/eqcheck/job.yaml.in > $(EQ_ROOT)/$(1)$(6)/job.yaml
endef

# Runs the job in folder $(1) and prints its verdict, counts and unproved
# points. status keeps the checker's exit code, or is 1 where the report is
# missing, disagrees with it, leaves points of a pass unproved or drops
# cells that have pins.
run_equivalence = (cd $(1) && $(EQ) --config job.yaml > eq.log 2>&1); status=$$?; \
  python3 tools/eqcheck/summary.py --status $$status $(1) || { [ $$status -ne 0 ] || status=1; }

# Arguments as for equivalence_job. Only exit code 0 passes.
define equivalence
$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))
	$(call run_equivalence,$(EQ_ROOT)/$(1)$(6)); exit $$status
endef

.PHONY: eq-slice eq-top

eq-slice: $(SLICE_NETLIST)
	$(call equivalence,ffu_slice,$(SLICE_SOURCES),$(SLICE_NETLIST),,on)

eq-top: $(TOP_NETLIST)
	$(call equivalence,ffu_top,$(TOP_SOURCES),$(TOP_NETLIST),ffu_slice,off)

# The placed slice, scan flops and repair buffers in, against the RTL. Scan
# outputs exist only in the layout, so they leave both designs, and scan_en
# is held at 0 by the job.
SLICE_PLACED_NETLIST := build/ffu_slice/eq/ffu_slice_placed.v

$(SLICE_PLACED_NETLIST): build/ffu_slice/place.odb scripts/write_netlist.tcl scripts/strip_ports.py
	mkdir -p $(@D)
	FFU_DATABASE=$< FFU_NETLIST=$(@D)/written.v $(PNR) -exit -no_init -threads $(TOOL_THREADS) scripts/write_netlist.tcl \
	  > $(@D)/write.log 2>&1 || { tail -n 20 $(@D)/write.log; exit 1; }
	python3 scripts/strip_ports.py --port scan_out $(@D)/written.v $@

.PHONY: eq-slice-placed

eq-slice-placed: $(SLICE_PLACED_NETLIST) $(SLICE_NETLIST)
	$(call equivalence,ffu_slice,$(SLICE_SOURCES),$(SLICE_PLACED_NETLIST),,on,_placed,--remove-port scan_out,$(dir $(SLICE_NETLIST))stages)

# --------------------------------------------------------------------------
# Equivalence, routed netlists against the RTL
# --------------------------------------------------------------------------
# As for the placed slice, with the netlist written from a routed database
# into a folder of its own beside it. The databases are never
# prerequisites, so that a check cannot start the layout flow, and a
# missing one fails the write. Nor is synthesis, whose inputs include this
# file. The stages of its last run only guide the search, and the checker
# believes nothing in them.
EQ_SLICE_DB ?= build/ffu_slice/final.odb
EQ_TOP_DB   ?= build/ffu_top/final.odb

# Folder of the written netlist, eq_final beside final.odb
eq_netlist_dir = $(dir $(1))eq_$(basename $(notdir $(1)))

# Work folder suffix, _final for build/ffu_top/final.odb and _fanout_final
# for build/ffu_top_fanout/final.odb. $(1) top, $(2) database
eq_suffix = $(patsubst $(1)%,%,$(notdir $(patsubst %/,%,$(dir $(2)))))_$(basename $(notdir $(2)))

EQ_SLICE_FINAL  = $(call eq_netlist_dir,$(EQ_SLICE_DB))
EQ_TOP_FINAL    = $(call eq_netlist_dir,$(EQ_TOP_DB))
EQ_SLICE_SUFFIX = $(call eq_suffix,ffu_slice,$(EQ_SLICE_DB))
EQ_TOP_SUFFIX   = $(call eq_suffix,ffu_top,$(EQ_TOP_DB))
SLICE_STAGES    = $(dir $(SLICE_NETLIST))stages
TOP_STAGES      = $(dir $(TOP_NETLIST))stages

# $(1) top, $(2) database
define write_routed_netlist
	rm -rf $(call eq_netlist_dir,$(2))
	mkdir -p $(call eq_netlist_dir,$(2))
	FFU_DATABASE=$(2) FFU_NETLIST=$(call eq_netlist_dir,$(2))/written.v \
	  $(PNR) -exit -no_init -threads $(TOOL_THREADS) scripts/write_netlist.tcl \
	  > $(call eq_netlist_dir,$(2))/write.log 2>&1 || { tail -n 20 $(call eq_netlist_dir,$(2))/write.log; exit 1; }
	grep -E '^(read|wrote) ' $(call eq_netlist_dir,$(2))/write.log
	python3 scripts/strip_ports.py --port scan_out $(call eq_netlist_dir,$(2))/written.v $(call eq_netlist_dir,$(2))/$(1).v
endef

.PHONY: eq-slice-final eq-top-final eq-top-final-bad

eq-slice-final: scripts/write_netlist.tcl scripts/strip_ports.py
	$(call write_routed_netlist,ffu_slice,$(EQ_SLICE_DB))
	$(call equivalence,ffu_slice,$(SLICE_SOURCES),$(EQ_SLICE_FINAL)/ffu_slice.v,,on,$(EQ_SLICE_SUFFIX),--remove-port scan_out,$(SLICE_STAGES))

eq-top-final: scripts/write_netlist.tcl scripts/strip_ports.py
	$(call write_routed_netlist,ffu_top,$(EQ_TOP_DB))
	$(call equivalence,ffu_top,$(TOP_SOURCES),$(EQ_TOP_FINAL)/ffu_top.v,ffu_slice,off,$(EQ_TOP_SUFFIX),--remove-port scan_out,$(TOP_STAGES))

# The bad case turns one gate of the bounds' write data from AND into OR in
# a copy of the routed top. The check must find a difference (exit 1). A
# pass, a refusal or no answer fails the target.
EQ_TOP_BAD_CASE := tests/cases/ffu_top_bound_and_or.sed

eq-top-final-bad: scripts/write_netlist.tcl scripts/strip_ports.py $(EQ_TOP_BAD_CASE)
	$(call write_routed_netlist,ffu_top,$(EQ_TOP_DB))
	sed -f $(EQ_TOP_BAD_CASE) $(EQ_TOP_FINAL)/ffu_top.v > $(EQ_TOP_FINAL)/ffu_top_bad.v
	@changed=$$(diff $(EQ_TOP_FINAL)/ffu_top.v $(EQ_TOP_FINAL)/ffu_top_bad.v | grep -c '^>'); \
	  [ $$changed -eq 1 ] || { echo "the bad case changed $$changed lines of the netlist, not one"; exit 1; }
	$(call equivalence_job,ffu_top,$(TOP_SOURCES),$(EQ_TOP_FINAL)/ffu_top_bad.v,ffu_slice,off,$(EQ_TOP_SUFFIX)_bad,--remove-port scan_out,$(TOP_STAGES))
	@$(call run_equivalence,$(EQ_ROOT)/ffu_top$(EQ_TOP_SUFFIX)_bad); \
	  case $$status in \
	    0) echo "the equivalence check passed a bad netlist"; exit 1 ;; \
	    1) echo "the equivalence check failed the bad netlist, as it should" ;; \
	    *) echo "the equivalence check gave no verdict on the bad netlist (exit $$status)"; exit 1 ;; \
	  esac

# --------------------------------------------------------------------------
# Equivalence of the wide derivative
# --------------------------------------------------------------------------
# The synthesized top, and the placed and routed netlists of both wide
# levels, each written from its database as for release 1.1. The wide
# slice's synthesized netlist is release 1.x's, which eq-slice proves.
# $(1) top, $(2) sources, $(3) database, $(4) black boxes, $(5) control
# rule, $(6) stages of synthesis
define equivalence_layout
	$(call write_routed_netlist,$(1),$(3))
	$(call equivalence,$(1),$(2),$(call eq_netlist_dir,$(3))/$(1).v,$(4),$(5),$(call eq_suffix,$(1),$(3)),--remove-port scan_out,$(6))
endef

TOP_WIDE_STAGES := $(dir $(TOP_WIDE_NETLIST))stages
WIDE_EQ_TARGETS := eq-top-wide eq-top-wide-placed eq-top-wide-final eq-slice-wide-placed eq-slice-wide-final

.PHONY: $(WIDE_EQ_TARGETS)

$(WIDE_EQ_TARGETS): EQ_MACRO_LIBS = $(WIDE_MACRO_LIBS)

eq-top-wide: $(TOP_WIDE_NETLIST)
	$(call equivalence,ffu_top,$(TOP_WIDE_SOURCES),$(TOP_WIDE_NETLIST),ffu_slice,off,_wide)

eq-top-wide-placed: scripts/write_netlist.tcl scripts/strip_ports.py
	$(call equivalence_layout,ffu_top,$(TOP_WIDE_SOURCES),build/ffu_top_wide/place.odb,ffu_slice,off,$(TOP_WIDE_STAGES))

eq-top-wide-final: scripts/write_netlist.tcl scripts/strip_ports.py
	$(call equivalence_layout,ffu_top,$(TOP_WIDE_SOURCES),build/ffu_top_wide/final.odb,ffu_slice,off,$(TOP_WIDE_STAGES))

eq-slice-wide-placed: scripts/write_netlist.tcl scripts/strip_ports.py
	$(call equivalence_layout,ffu_slice,$(SLICE_SOURCES),build/ffu_slice_wide/place.odb,,on,$(SLICE_STAGES))

eq-slice-wide-final: scripts/write_netlist.tcl scripts/strip_ports.py
	$(call equivalence_layout,ffu_slice,$(SLICE_SOURCES),build/ffu_slice_wide/final.odb,,on,$(SLICE_STAGES))

# --------------------------------------------------------------------------
# Equivalence of the 900 MHz grade
# --------------------------------------------------------------------------
# Both synthesized netlists, and the placed and routed netlists of both
# fast levels, each written from its database.
SLICE_FAST_STAGES := $(dir $(SLICE_FAST_NETLIST))stages
TOP_FAST_STAGES   := $(dir $(TOP_FAST_NETLIST))stages
FAST_EQ_TARGETS   := eq-slice-fast eq-top-fast eq-slice-fast-placed eq-top-fast-placed eq-slice-fast-final eq-top-fast-final

.PHONY: $(FAST_EQ_TARGETS)

# The grade's threshold stages place SLVT cells, whose slow libraries the
# checker reads beside the synthesis libraries
FAST_SLVT_LIBS := $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

$(FAST_EQ_TARGETS): EQ_MACRO_LIBS = $(FAST_SLVT_LIBS) $(MACRO_LIBS)

eq-slice-fast: $(SLICE_FAST_NETLIST)
	$(call equivalence,ffu_slice,$(SLICE_FAST_SOURCES),$(SLICE_FAST_NETLIST),,on,_fast)

eq-top-fast: $(TOP_FAST_NETLIST)
	$(call equivalence,ffu_top,$(TOP_FAST_SOURCES),$(TOP_FAST_NETLIST),ffu_slice,off,_fast)

eq-slice-fast-placed: scripts/write_netlist.tcl scripts/strip_ports.py
	$(call equivalence_layout,ffu_slice,$(SLICE_FAST_SOURCES),build/ffu_slice_fast/place.odb,,on,$(SLICE_FAST_STAGES))

eq-top-fast-placed: scripts/write_netlist.tcl scripts/strip_ports.py
	$(call equivalence_layout,ffu_top,$(TOP_FAST_SOURCES),build/ffu_top_fast/place.odb,ffu_slice,off,$(TOP_FAST_STAGES))

eq-slice-fast-final: scripts/write_netlist.tcl scripts/strip_ports.py
	$(call equivalence_layout,ffu_slice,$(SLICE_FAST_SOURCES),build/ffu_slice_fast/final.odb,,on,$(SLICE_FAST_STAGES))

eq-top-fast-final: scripts/write_netlist.tcl scripts/strip_ports.py
	$(call equivalence_layout,ffu_top,$(TOP_FAST_SOURCES),build/ffu_top_fast/final.odb,ffu_slice,off,$(TOP_FAST_STAGES))

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
# Four-state simulation, $(1) list, $(2) top, $(3) seed, $(4) plusargs
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps $(4)
