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
TOOL_HOOKS := tools/hooks/estimates.tcl tools/hooks/routed_repair.tcl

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
# $(1) top, $(2) sources, $(3) constraints, $(4) black boxes
define synthesize
	mkdir -p $(@D)
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOX='$(4)' \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT='$(@D)' SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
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
EQ_LIBS := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SYNTH_LIBS) $(MACRO_LIBS))))

# $(1) top, $(2) sources, $(3) netlist, $(4) black boxes, $(5) control rule,
# $(6) folder suffix, $(7) further reference options, $(8) hints folder
define equivalence
	rm -rf $(EQ_ROOT)/$(1)$(6)
	mkdir -p $(EQ_ROOT)/$(1)$(6)/in
	cp $(3) $(EQ_ROOT)/$(1)$(6)/in/net.v
	cp -r $(or $(8),$(dir $(3))stages) $(EQ_ROOT)/$(1)$(6)/in/stages
	$(SYNTH) ref --top $(1) --threads $(TOOL_THREADS) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach module,$(4),--blackbox $(module)) $(7) \
	  -o $(EQ_ROOT)/$(1)$(6)/in/ref.v --findings $(EQ_ROOT)/$(1)$(6)/in/ref.findings $(2) \
	  > $(EQ_ROOT)/$(1)$(6)/ref.log 2>&1 || { tail -n 20 $(EQ_ROOT)/$(1)$(6)/ref.log; exit 1; }
	golden_x=free; \
	  grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_ROOT)/$(1)$(6)/in/ref.findings && golden_x=dont_care; \
	  echo "$(1): golden_x $$golden_x"; \
	  sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@CONTROL@|$(5)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	      -e "s|@WALL@|$(EQ_WALL)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	      tools/eqcheck/job.yaml.in > $(EQ_ROOT)/$(1)$(6)/job.yaml
	cd $(EQ_ROOT)/$(1)$(6) && $(EQ) --config job.yaml > eq.log 2>&1; status=$$?; \
	  grep -E 'Verdict' eq.log; exit $$status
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
# Simulation
# --------------------------------------------------------------------------
# Four-state simulation, $(1) list, $(2) top, $(3) seed, $(4) plusargs
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps $(4)
