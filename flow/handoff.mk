# ==========================================================================
# handoff.mk : top views, hand-off constraints and the hand-off folder
# ==========================================================================
# Included after the stage rules and the ECO's

.PHONY: top-views handoff handoff-sdc handoff-reports check-handoff-sdc-bad check-handoff-order-bad
.PHONY: check-models-bad

# Views and checks work folder
VIEWS_WORK := build/views_work

# --------------------------------------------------------------------------
# Release handed off
# --------------------------------------------------------------------------

# Release 1.1, the fanout ECO on 1.0, whose rules come before this file
HANDOFF_SLICE_DIR   := $(SLICE_ECO)
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE_DIR)/views
HANDOFF_TOP_DIR     := $(TOP_ECO)
HANDOFF_TOP_VIEWS   := $(HANDOFF_TOP_DIR)/views

HANDOFF_DIR_ffu_slice := $(HANDOFF_SLICE_DIR)
HANDOFF_DIR_ffu_top   := $(HANDOFF_TOP_DIR)

# --------------------------------------------------------------------------
# Top abstract and timing models
# --------------------------------------------------------------------------

TOP_VIEWS_DIR ?= $(VIEWS_WORK)/$(notdir $(TOP))

# $(1) view: lef, SS, TT or FF
define top_view
	@mkdir -p $(TOP_VIEWS_DIR)/logs
	@echo "ffu_top views_$(1) started"
	@start=$$(date +%s); \
	FFU_BLOCK=ffu_top FFU_STAGE=views_$(1) FFU_BUILD=$(TOP) FFU_VIEWS=$(TOP_VIEWS_DIR) \
	  $(PNR_RUN) flow/ffu_top/views.tcl > $(TOP_VIEWS_DIR)/logs/views_$(1).log 2>&1 \
	  || { tail -n 30 $(TOP_VIEWS_DIR)/logs/views_$(1).log; echo "ffu_top views_$(1) failed"; exit 1; }; \
	echo "ffu_top views_$(1) done in $$(( $$(date +%s) - start )) s"
endef

$(TOP_VIEWS_DIR)/views.sum: flow/ffu_top/views.tcl $(TOP)/final.odb $(TOP_SDC) $(TOP_SETUP) \
    $(VIEWS)/ffu_slice_SS.lib $(VIEWS)/ffu_slice_TT.lib $(VIEWS)/ffu_slice_FF.lib FORCE
	$(stamp)

$(TOP_VIEWS_DIR)/ffu_top.lef: $(TOP_VIEWS_DIR)/views.sum
	$(call top_view,lef)

$(TOP_VIEWS_DIR)/ffu_top_%.lib: $(TOP_VIEWS_DIR)/views.sum
	$(call top_view,$*)

TOP_MODELS := $(TOP_VIEWS_DIR)/ffu_top_SS.lib $(TOP_VIEWS_DIR)/ffu_top_TT.lib $(TOP_VIEWS_DIR)/ffu_top_FF.lib

top-views: $(TOP_VIEWS_DIR)/ffu_top.lef $(TOP_MODELS)

# ==========================================================================
# Hand-off constraints
# ==========================================================================

# Each level and mode is read as the flow reads it on the routed database,
# with extracted wires and propagated clocks, and written out with every
# value resolved. The slacks of that session go beside it, for the check.
# The top is timed with the slice views of the same release.
HANDOFF_SDC := $(VIEWS_WORK)/sdc
SDC_SCRIPTS := scripts/write_handoff_sdc.tcl scripts/handoff_common.tcl scripts/report_common.tcl

# The release's fanout limit joins every mode
HANDOFF_EXTRA_SDC := constraints/ffu.fanout.sdc

SDC_INPUTS_ffu_slice := $(HANDOFF_SLICE_DIR)/final.odb $(SLICE_SETUP)
SDC_INPUTS_ffu_top   := $(HANDOFF_TOP_DIR)/final.odb $(TOP_SETUP) \
                        $(HANDOFF_SLICE_VIEWS)/ffu_slice_SS.lib $(HANDOFF_SLICE_VIEWS)/ffu_slice_FF.lib

# $(1) level, $(2) mode
define handoff_sdc_rules
$(HANDOFF_SDC)/$(1).$(2).sum: constraints/$(1).$(2).sdc $(HANDOFF_EXTRA_SDC) $(SDC_SCRIPTS) $(SDC_INPUTS_$(1)) FORCE
	$$(stamp)

$(HANDOFF_SDC)/$(1).$(2).sdc: $(HANDOFF_SDC)/$(1).$(2).sum
	@mkdir -p $$(@D)
	@FFU_BLOCK=$(1) FFU_MODE=$(2) FFU_DATABASE=$(HANDOFF_DIR_$(1))/final.odb \
	  FFU_SPEF=$(HANDOFF_DIR_$(1))/final/$(1).spef FFU_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	  FFU_SDC=$$@ FFU_EXTRA_SDC='$(HANDOFF_EXTRA_SDC)' FFU_FIGURES=$(HANDOFF_SDC)/$(1).$(2).figures \
	  $$(PNR_RUN) scripts/write_handoff_sdc.tcl > $(HANDOFF_SDC)/write_$(1)_$(2).log 2>&1 \
	  || { grep -E '^(CHECK|FLOW) FAIL' $(HANDOFF_SDC)/write_$(1)_$(2).log || tail -n 20 $(HANDOFF_SDC)/write_$(1)_$(2).log; exit 1; }
	@tail -n 1 $(HANDOFF_SDC)/write_$(1)_$(2).log
endef

LEVEL_MODES := ffu_slice.func ffu_slice.shift ffu_top.func ffu_top.shift

$(foreach level_mode,$(LEVEL_MODES),$(eval $(call handoff_sdc_rules,$(basename $(level_mode)),$(subst .,,$(suffix $(level_mode))))))

handoff-sdc: $(foreach level_mode,$(LEVEL_MODES),$(HANDOFF_SDC)/$(level_mode).sdc)

# Reads one hand-off constraint file alone on a level's final netlist,
# once after the parasitics and once before them: $(1) level, $(2) mode,
# $(3) constraints, $(4) folder of the netlist and parasitics, $(5) folder
# of the slice views, $(6) log
define check_handoff_sdc
	FFU_BLOCK=$(1) FFU_MODE=$(2) FFU_SDC=$(3) FFU_NETLIST=$(4)/$(1).v FFU_SPEF=$(4)/$(1).spef \
	  FFU_FIGURES=$(HANDOFF_SDC)/$(1).$(2).figures FFU_SLICE_LEF=$(5)/ffu_slice.lef \
	  FFU_SLICE_LIBS='slow $(5)/ffu_slice_SS.lib fast $(5)/ffu_slice_FF.lib' \
	  $(PNR_RUN) scripts/check_handoff_sdc.tcl > $(6) 2>&1
endef

# A constraint file with a port and a register that the slice lacks must
# fail the check on exactly those two names.
check-handoff-sdc-bad: $(HANDOFF_SDC)/ffu_slice.func.sdc $(HANDOFF_SLICE_DIR)/final.odb tests/cases/ffu_slice_handoff_unmatched.sdc
	@if $(call check_handoff_sdc,ffu_slice,func,tests/cases/ffu_slice_handoff_unmatched.sdc,$(HANDOFF_SLICE_DIR)/final,$(HANDOFF_SLICE_VIEWS),$(HANDOFF_SDC)/check_bad.log); then \
	  echo "the hand-off constraint check passed a file with unmatched names"; exit 1; fi
	@grep -E '^handoff-check .*(not found|FAIL)' $(HANDOFF_SDC)/check_bad.log
	@grep -qE '^handoff-check .* objects not found +2 .*FAIL' $(HANDOFF_SDC)/check_bad.log \
	  || { echo "the bad constraints did not fail on two objects not found"; exit 1; }
	@for name in "port 'beat_count'" "pin 'u_gains.bank\[3\].gain\[40\]"; do \
	  grep -q "note: while reading: .*$$name" $(HANDOFF_SDC)/check_bad.log \
	    || { echo "the check did not name $$name"; exit 1; }; \
	done
	@echo "the hand-off constraint check failed the bad constraints, as it should"

# Budgets that pick their register while the file is read must fail the
# check on a port slack that moves with the read order.
check-handoff-order-bad: $(HANDOFF_SDC)/ffu_slice.func.sdc $(HANDOFF_SLICE_DIR)/final.odb \
    tests/cases/ffu_slice_handoff_mean_arrival.sdc
	@if $(call check_handoff_sdc,ffu_slice,func,tests/cases/ffu_slice_handoff_mean_arrival.sdc,$(HANDOFF_SLICE_DIR)/final,$(HANDOFF_SLICE_VIEWS),$(HANDOFF_SDC)/check_order_bad.log); then \
	  echo "the hand-off constraint check passed a file whose budgets move with the read order"; exit 1; fi
	@grep -E '^handoff-check .*order difference' $(HANDOFF_SDC)/check_order_bad.log
	@grep -qE '^handoff-check .*order difference, (setup|hold) .*FAIL$$' $(HANDOFF_SDC)/check_order_bad.log \
	  || { echo "the bad constraints did not fail on a port slack difference"; exit 1; }
	@echo "the hand-off constraint check failed the order-dependent constraints, as it should"

# ==========================================================================
# Timing models
# ==========================================================================

MODEL_CHECK := python3 scripts/check_timing_models.py

# With both corners loaded the fast model takes the slow minimum period,
# which the model check must find.
check-models-bad: $(HANDOFF_SLICE_DIR)/final.odb $(HANDOFF_SLICE_VIEWS)/ffu_slice_SS.lib \
    tests/cases/ffu_slice_model_two_corners.tcl
	@mkdir -p $(VIEWS_WORK)/models_bad
	@FFU_BLOCK=ffu_slice FFU_BUILD=$(HANDOFF_SLICE_DIR) FFU_MODEL=$(VIEWS_WORK)/models_bad/ffu_slice_FF.lib \
	  $(PNR_RUN) tests/cases/ffu_slice_model_two_corners.tcl > $(VIEWS_WORK)/models_bad/write.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/models_bad/write.log; exit 1; }
	@if $(MODEL_CHECK) --level ffu_slice $(HANDOFF_SLICE_VIEWS)/ffu_slice_SS.lib $(VIEWS_WORK)/models_bad/ffu_slice_FF.lib \
	     > $(VIEWS_WORK)/models_bad/check.log 2>&1; then \
	  echo "the model check passed a fast model written with both corners loaded"; exit 1; fi
	@grep -E 'FAIL' $(VIEWS_WORK)/models_bad/check.log
	@grep -q 'minimum_period' $(VIEWS_WORK)/models_bad/check.log \
	  || { echo "the model check did not name the minimum period"; exit 1; }
	@echo "the model check failed the two-corner model, as it should"

# ==========================================================================
# Reports
# ==========================================================================

# The flat timing and clock checks run afresh on the routed levels, into
# a folder of their own, so that no report of an earlier layout is taken.
HANDOFF_CHECKS := $(VIEWS_WORK)/own_checks

FLAT_PARTS_func  := all into out_of fused_ready axil_phase
FLAT_PARTS_shift := all into out_of
FLAT_REPORTS := $(foreach mode,func shift,$(foreach check,slow_setup slow_hold fast_hold,\
                  $(foreach part,$(FLAT_PARTS_$(mode)),flat/$(mode)_$(check)_$(part).rpt)))
CHECK_LOGS   := flat_timing_slow.log flat_timing_fast.log clock_ffu_slice.log clock_ffu_top.log clock_flat.log

handoff-reports: $(HANDOFF_SLICE_DIR)/final.odb $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_SLICE_VIEWS)/ffu_slice_SS.lib
	rm -rf $(HANDOFF_CHECKS)
	$(MAKE) --no-print-directory CHECKS=$(HANDOFF_CHECKS) CHECK_SLICE_DB=$(HANDOFF_SLICE_DIR)/final.odb \
	  CHECK_TOP_DB=$(HANDOFF_TOP_DIR)/final.odb CHECK_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	  CHECK_PARASITICS=extract flat-timing clock-report

# ==========================================================================
# Hand-off views
# ==========================================================================

# Collected files
HANDOFF := build/handoff

HANDOFF_SLICE := $(addprefix $(HANDOFF_SLICE_DIR)/final/,ffu_slice.gds ffu_slice.v ffu_slice.pg.v ffu_slice.spef) \
  $(addprefix $(HANDOFF_SLICE_VIEWS)/,ffu_slice.lef ffu_slice_SS.lib ffu_slice_TT.lib ffu_slice_FF.lib) \
  $(HANDOFF_SDC)/ffu_slice.func.sdc $(HANDOFF_SDC)/ffu_slice.shift.sdc
HANDOFF_TOP := $(addprefix $(HANDOFF_TOP_DIR)/final/,ffu_top.gds ffu_top.v ffu_top.pg.v ffu_top.spef) \
  $(addprefix $(HANDOFF_TOP_VIEWS)/,ffu_top.lef ffu_top_SS.lib ffu_top_TT.lib ffu_top_FF.lib) \
  $(HANDOFF_SDC)/ffu_top.func.sdc $(HANDOFF_SDC)/ffu_top.shift.sdc
HANDOFF_REPORTS := $(addprefix $(HANDOFF_CHECKS)/,$(FLAT_REPORTS) $(CHECK_LOGS))

# README of the hand-off folder. Sections 1, 2, 4 and 5 are the same in
# every release, and handoff_wide.mk uses them too; the title, the
# opening and section 3 (the memories) are the release's own.
define HANDOFF_README_VIEWS
1 Views
-------

Each level has a folder of its own, which holds the files below.

  =========================  ================================================
  File                       Content
  =========================  ================================================
  LEVEL.gds                  layout, the top's with its four slices
  LEVEL.lef                  abstract
  LEVEL_SS.lib               timing model at SS, TT and FF, one corner a
  LEVEL_TT.lib               session, from constraints without the driving
  LEVEL_FF.lib               cell, on the extracted wires
  LEVEL.v                    final netlist, fill and decap cells left out
  LEVEL.pg.v                 final netlist with supply connections
  LEVEL.spef                 extracted parasitics, for every corner
  LEVEL.func.sdc             constraints of functional mode, port budgets,
                             for every corner
  LEVEL.shift.sdc            constraints of scan shift mode, port budgets,
                             for every corner
  =========================  ================================================

The kit has one set of extraction rules, so one SPEF of each level serves
the SS, TT and FF corners alike.

2 Constraints
-------------

The constraints were written by the timer from the routed database with its
parasitics and propagated clocks, with every value resolved. Times are in
ps and loads in fF, which a set_units line states. One file of each mode
serves every corner. The port budgets count from the clock arrival at one
register of the level, the one nearest the mean arrival of its clock tree
at SS and FF, which each set_input_delay and set_output_delay names by
-reference_pin. The timer takes that register's arrival when it times the
design, not when it reads the file, so the parasitics can be read before
or after the constraints with the same result. Every file also carries
the release's fanout limit of 32 (set_max_fanout).

Each file was read alone on the final netlist of this folder, with the
slice's abstract and SS and FF models at the top, once after the
parasitics and once before them. Neither read gave a warning or error, no
port slack differed between the two by more than 0.1 ps, setup or hold, at
SS or FF, and the slacks matched those of the flow's own constraints on
the routed database.
endef

define HANDOFF_README_REPORTS
4 Reports
---------

The folder reports holds the flat timing of the top and its slices together
(flat_timing_slow.log, flat_timing_fast.log and the path reports in flat)
and the arrival, skew and insertion of each clock at each level and in the
flat design (clock_*.log). Each figure is a line that starts with the name
of its check.

5 Checks
--------

The folder logs holds the checks that were run on the files of this folder:
each constraint file read alone on its netlist in both orders with the
parasitics (check_LEVEL_MODE.log), and the timing models of each level
compared corner by corner (models_LEVEL.log). In every model the
clock-to-output delays, clock insertion, minimum period and pulse width
fall from SS to TT to FF, and so do setup plus the latest clock insertion
and that insertion less hold.
endef

define HANDOFF_README
Polegate-FFU hand-off views
===========================

This folder holds release 1.1 of the hard block ffu_top and of its
partition ffu_slice, as the flow wrote the views from the routed databases.
Release 1.1 is release 1.0 after a fanout ECO at both levels, which copies
the drivers of nets over 32 loads, buffers the rest and routes the changed
nets incrementally. MANIFEST gives the SHA-256 checksum of every other
file, in the form that sha256sum -c reads.

$(HANDOFF_README_VIEWS)

3 Estimates
-----------

The memories (fakeram7_256x32, fakeregfile_128x64 and fakeram7_2048x39) have
a typical timing view and an abstract layout only, and the typical view
stands in at every corner. Every timing model of both levels is therefore
an estimate, which the comment of each top library repeats. In the flat
timing reports a figure whose path starts or ends at a memory carries the
word estimate, and each path report names its paths at memories.

$(HANDOFF_README_REPORTS)
endef
export HANDOFF_README

# The failing cases of the constraint and model checks run first, so that
# neither check can pass unseen.
handoff: eco-slice eco-slice-views eco-top eco-top-views handoff-sdc check-handoff-sdc-bad check-handoff-order-bad \
    check-models-bad handoff-reports
	rm -rf $(HANDOFF)
	@missing=0; \
	for file in $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_REPORTS); do \
	  [ -s $$file ] || { echo "hand-off: missing $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "hand-off views not collected"; exit 1; }
	mkdir -p $(HANDOFF)/ffu_slice $(HANDOFF)/ffu_top $(HANDOFF)/reports/flat $(HANDOFF)/logs
	cp $(HANDOFF_SLICE) $(HANDOFF)/ffu_slice/
	cp $(HANDOFF_TOP) $(HANDOFF)/ffu_top/
	cp $(addprefix $(HANDOFF_CHECKS)/,$(FLAT_REPORTS)) $(HANDOFF)/reports/flat/
	cp $(addprefix $(HANDOFF_CHECKS)/,$(CHECK_LOGS)) $(HANDOFF)/reports/
	printf '%s\n' "$$HANDOFF_README" > $(HANDOFF)/README
	@status=0; \
	for level_mode in $(LEVEL_MODES); do \
	  level=$${level_mode%.*}; mode=$${level_mode#*.}; \
	  $(call check_handoff_sdc,$$level,$$mode,$(HANDOFF)/$$level/$$level_mode.sdc,$(HANDOFF)/$$level,$(HANDOFF)/ffu_slice,$(HANDOFF)/logs/check_$${level}_$${mode}.log); \
	  result=$$?; \
	  grep -hE '^handoff-check .* order difference' $(HANDOFF)/logs/check_$${level}_$${mode}.log; \
	  tail -n 1 $(HANDOFF)/logs/check_$${level}_$${mode}.log; \
	  grep -hE '^(CHECK|FLOW) FAIL|^handoff-check .* FAIL$$' $(HANDOFF)/logs/check_$${level}_$${mode}.log; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	for level in ffu_slice ffu_top; do \
	  $(MODEL_CHECK) --level $$level $(foreach corner,SS TT FF,$(HANDOFF)/$$level/$${level}_$(corner).lib) \
	    > $(HANDOFF)/logs/models_$$level.log 2>&1 || status=1; \
	  grep -E 'FAIL|PASS' $(HANDOFF)/logs/models_$$level.log; \
	done; \
	[ $$status -eq 0 ] || { echo "hand-off checks failed, no MANIFEST written"; exit 1; }
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views in $(HANDOFF): $$(wc -l < $(HANDOFF)/MANIFEST) files, commit $$(git rev-parse --short HEAD)"
