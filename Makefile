# ==========================================================================
# Makefile : physical design flow of the slice and the top
# ==========================================================================
# Run from the project root.  Tool commands and synthesis come from
# tools/tools.mk.

# A stage reruns when the contents of its inputs change, not their dates.
# Its .sum file holds their hashes and is rewritten only when one differs.
# Further text given to stamp, such as a setting, is hashed with them.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); $(if $(1),echo '$(1)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk

PNR_RUN  = $(PNR) -exit -no_init -threads $(TOOL_THREADS)
IMAGE    = openroad -exit -no_init
PLATFORM = $(FLOW_HOME)/platforms/asap7

FLOW_LIB    := flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/checks.tcl $(TOOL_HOOKS)
SLICE_SETUP := $(FLOW_LIB) flow/ffu_slice/setup.tcl
TOP_SETUP   := $(FLOW_LIB) flow/ffu_top/setup.tcl
SLICE_SDC   := constraints/ffu_slice.func.sdc
TOP_SDC     := constraints/ffu_top.func.sdc

SLICE := build/ffu_slice
VIEWS := $(SLICE)/views

# The top may be placed in another folder with another plan of its
# segment-table memories (west or split, see flow/ffu_top/floorplan.tcl)
TOP          ?= build/ffu_top
TOP_MEMORIES ?= west

DIR_ffu_slice := $(SLICE)
DIR_ffu_top   := $(TOP)

# LEF files of each level's macros
SLICE_LEFS := $(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
TOP_LEFS   := $(PLATFORM)/lef/fakeram7_2048x39.lef $(VIEWS)/ffu_slice.lef

.PHONY: all ci ci-flow ci-wide ci-fast FORCE
.PHONY: slice-floorplan slice-scan slice-gplace slice-stitch slice-dplace slice-place
.PHONY: slice-cts slice-groute slice-droute slice-eco slice-final
.PHONY: slice-views slice-check slice-image
.PHONY: top-floorplan top-scan top-gplace top-stitch top-dplace top-place
.PHONY: top-cts top-groute top-droute top-eco top-final
.PHONY: top-views handoff signoff
.PHONY: top-check top-image check-floorplan-bad check-flow-guards slice-trials top-trials top-trial-turned clean-flow

all: slice-final slice-views top-final

# One tool run at a time, each on the thread count of tools.mk
.NOTPARALLEL:

# A stage that fails leaves no result behind
.DELETE_ON_ERROR:

FORCE:

# ==========================================================================
# Stage machinery
# ==========================================================================

# Detailed routing runs alone, on more threads
ROUTE_THREADS ?= 8
threads_droute := $(ROUTE_THREADS)

# $(1) level, $(2) stage, $(3) script
define run_stage
	@mkdir -p $(DIR_$(1))/logs
	@echo "$(1) $(2) started"
	@start=$$(date +%s); \
	FFU_BLOCK=$(1) FFU_STAGE=$(2) FFU_BUILD=$(DIR_$(1)) FFU_MEMORY_PLAN=$(TOP_MEMORIES) \
	  $(PNR) -exit -no_init -threads $(or $(threads_$(2)),$(TOOL_THREADS)) $(3) > $(DIR_$(1))/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(DIR_$(1))/logs/$(2).log; echo "$(1) $(2) failed"; exit 1; }; \
	echo "$(1) $(2) done in $$(( $$(date +%s) - start )) s"
endef

# $(1) level, $(2) stage, $(3) script, $(4) further inputs, $(5) setup
# files, $(6) settings hashed with the inputs
define stage_rules
$(DIR_$(1))/$(2).sum: $(3) $(4) $(5) FORCE
	$$(call stamp,$(6))

$(DIR_$(1))/$(2).odb: $(DIR_$(1))/$(2).sum
	$$(call run_stage,$(1),$(2),$(3))
endef

# Clock tree, hold repair in scan shift, global route, detailed route, the
# routed repair in each mode and fill of a level
# $(1) level, $(2) constraints, $(3) setup files, $(4) shift constraints
define backend_rules
$(call stage_rules,$(1),cts,flow/lib/cts.tcl,$(DIR_$(1))/place.odb $(2),$(3))
$(call stage_rules,$(1),shift,flow/lib/route.tcl,$(DIR_$(1))/cts.odb $(2) $(4),$(3))
$(call stage_rules,$(1),groute,flow/lib/route.tcl,$(DIR_$(1))/shift.odb $(2),$(3))
$(call stage_rules,$(1),droute,flow/lib/route.tcl,$(DIR_$(1))/groute.odb $(2),$(3))
$(call stage_rules,$(1),eco_shift,flow/lib/eco.tcl,$(DIR_$(1))/droute.odb $(2) $(4),$(3))
$(call stage_rules,$(1),eco,flow/lib/eco.tcl,$(DIR_$(1))/eco_shift.odb $(2),$(3))
$(call stage_rules,$(1),final,flow/lib/final.tcl,$(DIR_$(1))/eco.odb $(2),$(3))
endef

# --------------------------------------------------------------------------
# GDS from the final DEF and the cell layouts
# --------------------------------------------------------------------------

# The kit's memories have no layout and stay empty cells.  The technology
# file is made afresh beside the DEF, since its LEF paths count from the
# DEF's folder.
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
CELL_GDS  := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds

# $(1) level, $(2) LEF files of its macros, $(3) GDS files of its blocks,
# $(4) build folder when not the level's own
define gds_rule
$(or $(4),$(DIR_$(1)))/final/$(1).gds: $(or $(4),$(DIR_$(1)))/final.odb $(3)
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM)/KLayout/asap7.lyt \
	  --output $$(@D)/klayout.lyt --lef-files $$(CELL_LEFS) $(2) --reference-dir $$(@D) \
	  > $(or $(4),$(DIR_$(1)))/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$$(@D)/$(1).def \
	  -rd in_files="$$(CELL_GDS) $(3)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=$$(@D)/klayout.lyt \
	  -rd layer_map="" -r $$(FLOW_HOME)/util/def2stream.py >> $(or $(4),$(DIR_$(1)))/logs/gds.log 2>&1 \
	  || { tail -n 20 $(or $(4),$(DIR_$(1)))/logs/gds.log; exit 1; }
	grep -E '^\[(ERROR|WARNING)\]' $(or $(4),$(DIR_$(1)))/logs/gds.log || true
endef

# ==========================================================================
# Slice
# ==========================================================================

$(eval $(call stage_rules,ffu_slice,floorplan,flow/ffu_slice/floorplan.tcl,\
    flow/ffu_slice/pdn.tcl $(SLICE_NETLIST) $(SLICE_SDC),$(SLICE_SETUP)))
$(eval $(call stage_rules,ffu_slice,scan,scripts/scan_swap.tcl,\
    $(SLICE)/floorplan.odb,$(SLICE_SETUP)))
$(eval $(call stage_rules,ffu_slice,gplace,flow/lib/place.tcl,\
    $(SLICE)/scan.odb $(SLICE_SDC),$(SLICE_SETUP)))
$(eval $(call stage_rules,ffu_slice,stitch,scripts/scan_stitch.tcl,\
    $(SLICE)/gplace.odb $(SLICE_SDC),$(SLICE_SETUP)))
$(eval $(call stage_rules,ffu_slice,dplace,flow/lib/place.tcl,\
    $(SLICE)/stitch.odb $(SLICE_SDC),$(SLICE_SETUP)))
$(eval $(call stage_rules,ffu_slice,place,flow/lib/repair.tcl,\
    $(SLICE)/dplace.odb $(SLICE_SDC) flow/lib/clock.tcl,$(SLICE_SETUP)))

$(eval $(call backend_rules,ffu_slice,$(SLICE_SDC) flow/lib/clock.tcl,$(SLICE_SETUP),constraints/ffu_slice.shift.sdc))

slice-floorplan: $(SLICE)/floorplan.odb
slice-scan:      $(SLICE)/scan.odb
slice-gplace:    $(SLICE)/gplace.odb
slice-stitch:    $(SLICE)/stitch.odb
slice-dplace:    $(SLICE)/dplace.odb
slice-place:     $(SLICE)/place.odb
slice-cts:       $(SLICE)/cts.odb
slice-groute:    $(SLICE)/groute.odb
slice-droute:    $(SLICE)/droute.odb
slice-eco:       $(SLICE)/eco.odb
slice-final:     $(SLICE)/final.odb $(SLICE)/final/ffu_slice.gds

$(eval $(call gds_rule,ffu_slice,$(SLICE_LEFS),))

# --------------------------------------------------------------------------
# Slice abstract and timing models
# --------------------------------------------------------------------------

$(VIEWS)/views.sum: flow/ffu_slice/views.tcl $(SLICE)/final.odb $(SLICE_SDC) $(SLICE_SETUP) FORCE
	$(stamp)

$(VIEWS)/ffu_slice.lef: $(VIEWS)/views.sum
	$(call run_stage,ffu_slice,views_lef,flow/ffu_slice/views.tcl)

$(VIEWS)/ffu_slice_%.lib: $(VIEWS)/views.sum
	$(call run_stage,ffu_slice,views_$*,flow/ffu_slice/views.tcl)

slice-views: $(VIEWS)/ffu_slice.lef $(VIEWS)/ffu_slice_SS.lib $(VIEWS)/ffu_slice_TT.lib $(VIEWS)/ffu_slice_FF.lib

# ==========================================================================
# Top
# ==========================================================================

TOP_VIEWS := $(VIEWS)/ffu_slice.lef $(VIEWS)/ffu_slice_SS.lib $(VIEWS)/ffu_slice_FF.lib

$(eval $(call stage_rules,ffu_top,floorplan,flow/ffu_top/floorplan.tcl,\
    flow/ffu_top/pdn.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS),$(TOP_SETUP),memories $(TOP_MEMORIES)))
$(eval $(call stage_rules,ffu_top,scan,scripts/scan_swap.tcl,\
    $(TOP)/floorplan.odb,$(TOP_SETUP)))
$(eval $(call stage_rules,ffu_top,gplace,flow/lib/place.tcl,\
    $(TOP)/scan.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_SETUP)))
$(eval $(call stage_rules,ffu_top,stitch,scripts/scan_stitch.tcl,\
    $(TOP)/gplace.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_SETUP)))
$(eval $(call stage_rules,ffu_top,dplace,flow/lib/place.tcl,\
    $(TOP)/stitch.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_SETUP)))
$(eval $(call stage_rules,ffu_top,place,flow/lib/repair.tcl,\
    $(TOP)/dplace.odb $(TOP_SDC) $(TOP_VIEWS) flow/lib/clock.tcl,$(TOP_SETUP)))

$(eval $(call backend_rules,ffu_top,$(TOP_SDC) $(TOP_VIEWS) flow/lib/clock.tcl,$(TOP_SETUP),constraints/ffu_top.shift.sdc))
$(eval $(call gds_rule,ffu_top,$(TOP_LEFS),$(SLICE)/final/ffu_slice.gds))

top-floorplan: $(TOP)/floorplan.odb
top-scan:      $(TOP)/scan.odb
top-gplace:    $(TOP)/gplace.odb
top-stitch:    $(TOP)/stitch.odb
top-dplace:    $(TOP)/dplace.odb
top-place:     $(TOP)/place.odb
top-cts:       $(TOP)/cts.odb
top-groute:    $(TOP)/groute.odb
top-droute:    $(TOP)/droute.odb
top-eco:       $(TOP)/eco.odb
top-final:     $(TOP)/final.odb $(TOP)/final/ffu_top.gds

include flow/eco.mk
include flow/wide.mk
include flow/fast.mk
include flow/handoff.mk
include flow/handoff_release.mk

# ==========================================================================
# Floorplan checks
# ==========================================================================

# $(1) level, $(2) stage, $(3) edit script or nothing
define check_floorplan
	FFU_BLOCK=$(1) FFU_BUILD=$(DIR_$(1)) FFU_CHECK_STAGE=$(2) FFU_CHECK_EDIT=$(3) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(DIR_$(1))/logs/check_$(2)$(if $(3),_bad).log 2>&1
endef

slice-check: $(SLICE)/place.odb scripts/check_floorplan.tcl
	@$(call check_floorplan,ffu_slice,place,) \
	  || { grep -E '^(FAIL|ERROR)' $(SLICE)/logs/check_place.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SLICE)/logs/check_place.log

top-check: $(TOP)/place.odb scripts/check_floorplan.tcl
	@$(call check_floorplan,ffu_top,place,) \
	  || { grep -E '^(FAIL|ERROR)' $(TOP)/logs/check_place.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(TOP)/logs/check_place.log

# The bad case turns a macro, moves a pin to the north edge and drops a
# halo. The check must fail on exactly those three counts.
check-floorplan-bad: $(SLICE)/place.odb scripts/check_floorplan.tcl tests/cases/ffu_slice_bad_floorplan.tcl
	@if $(call check_floorplan,ffu_slice,place,tests/cases/ffu_slice_bad_floorplan.tcl); then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep -E '^FAIL' $(SLICE)/logs/check_place_bad.log
	@for item in orientation pin_sides halos; do \
	  grep -q "^FAIL $$item" $(SLICE)/logs/check_place_bad.log \
	    || { echo "the bad floorplan did not fail $$item"; exit 1; }; \
	done
	@echo "the floorplan check failed the bad floorplan, as it should"

# Each stage check must stop a broken input: a constraint that matches
# nothing, an unconstrained endpoint, an open supply pin, overlapping macros.
check-flow-guards: $(SLICE)/stitch.odb tests/cases/ffu_slice_guards.tcl
	@for guard in unmatched unconstrained supply macros; do \
	  if FFU_BLOCK=ffu_slice FFU_GUARD=$$guard $(PNR_RUN) tests/cases/ffu_slice_guards.tcl \
	       > $(SLICE)/logs/guard_$$guard.log 2>&1; then \
	    echo "the $$guard guard let a broken input through"; exit 1; fi; \
	  grep -q '^FLOW FAIL' $(SLICE)/logs/guard_$$guard.log \
	    || { echo "the $$guard case failed without its guard"; tail -n 5 $(SLICE)/logs/guard_$$guard.log; exit 1; }; \
	  echo "$$guard: $$(grep '^FLOW FAIL' $(SLICE)/logs/guard_$$guard.log)"; \
	done

# ==========================================================================
# Routed trials of the floorplans
# ==========================================================================

# Grid with cells, pin access, global route and macro nets routed alone.
# Each prints "trial" lines, with details in build/<level>/reports.
slice-trials: $(SLICE)/place.odb flow/ffu_slice/trial.tcl flow/lib/trials.tcl
	$(call run_stage,ffu_slice,trial,flow/ffu_slice/trial.tcl)
	@grep -E '^trial' $(SLICE)/logs/trial.log

top-trials: $(TOP)/place.odb flow/ffu_top/trial.tcl flow/lib/trials.tcl
	$(call run_stage,ffu_top,trial,flow/ffu_top/trial.tcl)
	@grep -E '^trial' $(TOP)/logs/trial.log

# Segment-table memories on their side, memory nets routed alone.
# Attempt a puts a via inside each pin, attempt b draws a stub from each
# pin out of the memory's obstruction.
top-trial-turned: $(TOP)/place.odb flow/ffu_top/trial_turned.tcl flow/lib/trials.tcl
	$(call run_stage,ffu_top,trial_turned_a,flow/ffu_top/trial_turned.tcl)
	$(call run_stage,ffu_top,trial_turned_b,flow/ffu_top/trial_turned.tcl)
	@grep -hE '^trial' $(TOP)/logs/trial_turned_a.log $(TOP)/logs/trial_turned_b.log

# ==========================================================================
# Pictures
# ==========================================================================

# $(1) level, $(2) LEF files of its macros, $(3) stage
define picture
	@mkdir -p $(@D) $(DIR_$(1))/reports
	QT_QPA_PLATFORM=offscreen FFU_IMAGE_DEF=$(DIR_$(1))/$(3).def FFU_IMAGE_LEFS="$(2)" \
	  FFU_IMAGE_PNG=$(DIR_$(1))/reports/$(3)_full.png $(IMAGE) scripts/image.tcl > $(DIR_$(1))/logs/image_$(3).log 2>&1
	magick $(DIR_$(1))/reports/$(3)_full.png -resize 800x -colors 64 $@
endef

doc/images/ffu_slice_placed.png: $(SLICE)/place.odb scripts/image.tcl
	$(call picture,ffu_slice,$(SLICE_LEFS),place)

doc/images/ffu_top_placed.png: $(TOP)/place.odb scripts/image.tcl
	$(call picture,ffu_top,$(TOP_LEFS),place)

doc/images/ffu_slice_routed.png: $(SLICE)/final.odb scripts/image.tcl
	$(call picture,ffu_slice,$(SLICE_LEFS),final)

doc/images/ffu_top_routed.png: $(TOP)/final.odb scripts/image.tcl
	$(call picture,ffu_top,$(TOP_LEFS),final)

slice-image: doc/images/ffu_slice_placed.png doc/images/ffu_slice_routed.png
top-image: doc/images/ffu_top_placed.png doc/images/ffu_top_routed.png

# ==========================================================================
# Continuous integration
# ==========================================================================

include tools/reset_check.mk
include tools/memory_check.mk
include flow/own_checks.mk
include tools/bank_check.mk

SIGNOFF_RUN = signoff run
CI_OUT      = build/signoff/ci

# Macro accesses of the slice bench, on the RTL and on three RTL copies
# with extra reads
MEMORY_ACCESS := SIM_CMD='$(MEMORY_CHECK_SIM)' tests/memory_access/run.sh

.PHONY: memory-access bank-table

memory-access:
	$(MEMORY_ACCESS)
	$(MEMORY_ACCESS) --expect-fail tests/cases/memory_access_time_low_read.patch
	$(MEMORY_ACCESS) --expect-fail tests/cases/memory_access_action_low_read.patch
	$(MEMORY_ACCESS) --expect-fail tests/cases/memory_access_drain_read.patch

# The wide derivative's segment-table wrapper alone, on the RTL and on two
# copies with a wrong bank decode
BANK_TABLE := SIM_CMD='$(BANK_CHECK_SIM)' tests/bank_table/run.sh

bank-table:
	$(BANK_TABLE)
	$(BANK_TABLE) --expect-fail tests/cases/bank_table_wrong_decode.patch
	$(BANK_TABLE) --expect-fail tests/cases/bank_table_unregistered_select.patch

# The slice from synthesis through placement, the floorplan check on it,
# and the failing cases of that check and of the stage checks
ci-flow: slice-place
	$(MAKE) slice-check
	$(MAKE) check-floorplan-bad
	$(MAKE) check-flow-guards

# Constraints and taps of each level, on the slice's placement and on the
# top's synthesized netlist
ci-early: slice-place synth-top
	$(SIGNOFF_RUN) signoff/ffu_slice.toml --early $(SLICE)/place.def --out $(CI_OUT)/slice_early
	$(SIGNOFF_RUN) signoff/ffu_top.toml --early $(TOP_NETLIST) --out $(CI_OUT)/top_early

# The wide derivative: its slice through placement with the floorplan
# check, the early sign-off of both its levels, and the own bench of its
# banked segment table
ci-wide: slice-wide-place synth-top-wide
	$(MAKE) slice-wide-check
	$(SIGNOFF_RUN) signoff/ffu_slice_wide.toml --early $(SLICE_WIDE)/place.def --out $(CI_OUT)/slice_wide_early
	$(SIGNOFF_RUN) signoff/ffu_top_wide.toml --early $(TOP_WIDE_NETLIST) --out $(CI_OUT)/top_wide_early
	$(MAKE) bank-table

# The 900 MHz grade: its slice through placement with the floorplan check,
# and the early sign-off of both its levels
ci-fast: slice-fast-place synth-top-fast
	$(MAKE) slice-fast-check
	$(SIGNOFF_RUN) signoff/ffu_slice_fast.toml --early $(SLICE_FAST)/place.def --out $(CI_OUT)/slice_fast_early
	$(SIGNOFF_RUN) signoff/ffu_top_fast.toml --early $(TOP_FAST_NETLIST) --out $(CI_OUT)/top_fast_early

# The bench on the RTL at both levels, its coverage since the RTL freeze,
# and its mutants
ci-bench:
	$(SIGNOFF_RUN) signoff/ffu_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_bench
	$(SIGNOFF_RUN) signoff/ffu_slice.toml --only lock,design,bench,coverage --out $(CI_OUT)/slice_bench

ci:
	$(MAKE) ci-flow
	$(MAKE) eq-slice
	$(MAKE) eq-slice-placed
	$(MAKE) ci-early
	$(MAKE) ci-wide
	$(MAKE) ci-fast
	$(MAKE) reset-check
	tests/reset_check/run.sh --expect-fail tests/cases/reset_check_no_divider_clear.patch
	$(MAKE) memory-access
	$(MAKE) ci-bench

# ==========================================================================
# Sign-off
# ==========================================================================

# Feed points of the top's IR-drop analysis, from the assumed bump array
signoff/ffu_top.bumps.toml: scripts/bump_sources.py
	python3 $< > $@

# The same array over the wide derivative's die
signoff/ffu_top_wide.bumps.toml: scripts/bump_sources.py
	python3 $< --die 482.544 166.32 > $@


# Every level to GDS, release 1.0 and its ECO, the wide release 2.0 and
# the 900 MHz release 1.2, the sign-off command on each, the project's own
# checks on the routed levels of releases 1.1, 2.0 and 1.2, and the
# hand-off views of all three. The configurations run one at a time,
# releases 2.0, 1.2 and 1.1 first, each slice before its top, whose levels
# check reads the slice's run. Nothing else runs beside them, since the
# slice's mutant proofs work against a fixed CPU limit (record R15). Every
# step runs, and the target fails unless all eight give SIGNOFF PASS and
# every own check passes. Flat timing and the clock report run once a
# release, inside the release's hand-off target, which fails with them.
SIGNOFF_OUT  := build/signoff
SIGNOFF_1_0  := ffu_slice ffu_top
SIGNOFF_1_1  := ffu_slice_fanout ffu_top_fanout
SIGNOFF_2_0  := ffu_slice_wide ffu_top_wide
SIGNOFF_1_2  := ffu_slice_fast ffu_top_fast
ROUTED_CHECK := CHECK_SLICE_DB=$(SLICE_ECO)/final.odb CHECK_TOP_DB=$(TOP_ECO)/final.odb CHECK_PARASITICS=extract \
                CHECK_SLICE_VIEWS=$(SLICE_ECO)/views EQ_SLICE_DB=$(SLICE_ECO)/final.odb EQ_TOP_DB=$(TOP_ECO)/final.odb \
                EQ_WALL=600
OWN_CHECKS   := cell-mix scan-shift scan-shift-bad reset-check memory-access eq-slice-final eq-top-final \
                eq-top-final-bad

.PHONY: signoff-checks signoff-fast

# Sign-off runs of the configurations $(1), one at a time, each with its
# own folder; status is set to 1 unless each gives SIGNOFF PASS
define signoff_configs
	for config in $(1); do \
	  $(SIGNOFF_RUN) signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config > $(SIGNOFF_OUT)/$$config.log 2>&1; \
	  tail -n 1 $(SIGNOFF_OUT)/$$config.log; \
	  tail -n 1 $(SIGNOFF_OUT)/$$config.log | grep -q '^SIGNOFF PASS' || status=1; \
	done
endef

# Own checks and hand-off views of release 1.2
define fast_signoff_checks
	$(MAKE) --no-print-directory fast-checks FAST_OWN_CHECKS='$(FAST_ROUTED_CHECKS)' || status=1; \
	$(MAKE) --no-print-directory handoff-fast || { echo "hand-off views of release 1.2 failed"; status=1; }
endef

signoff: signoff/ffu_top.bumps.toml signoff/ffu_top_wide.bumps.toml
	$(MAKE) all top-views eco wide fast
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(call signoff_configs,$(SIGNOFF_2_0) $(SIGNOFF_1_2) $(SIGNOFF_1_1) $(SIGNOFF_1_0)); \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory wide-checks WIDE_OWN_CHECKS='$(WIDE_ROUTED_CHECKS)' || status=1; \
	$(MAKE) --no-print-directory handoff-wide || { echo "hand-off views of release 2.0 failed"; status=1; }; \
	$(call fast_signoff_checks); \
	exit $$status

# Release 1.2 alone: its levels and what they read (release 1.0's
# floorplans, release 1.1's routed levels for the slot check), its two
# sign-off runs, own checks and hand-off views, as in make signoff
signoff-fast: signoff/ffu_top.bumps.toml
	$(MAKE) eco fast
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(call signoff_configs,$(SIGNOFF_1_2)); \
	$(call fast_signoff_checks); \
	exit $$status

# Own checks and hand-off views of the routed levels of release 1.1
signoff-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(ROUTED_CHECK) $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory handoff || { echo "flat timing, clock report or hand-off views failed"; status=1; }; \
	exit $$status

# Release bars, after make signoff, and the drc check alone on two more
# draws of windows of each level. Release 1.2's configurations by default;
# release 1.1's ran so in record R20 (RELEASE_CONFIGS="ffu_slice_fanout
# ffu_top_fanout") and release 2.0's in record R26.
RELEASE_OUT     := $(SIGNOFF_OUT)/release
RELEASE_CONFIGS ?= $(SIGNOFF_1_2)
DRC_SEEDS       := 2 3

.PHONY: release drc-draws

release:
	@mkdir -p $(RELEASE_OUT)
	@status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  $(SIGNOFF_RUN) signoff/$$config.toml --release --out $(RELEASE_OUT)/$$config \
	    > $(RELEASE_OUT)/$$config.log 2>&1; \
	  tail -n 1 $(RELEASE_OUT)/$$config.log; \
	  tail -n 1 $(RELEASE_OUT)/$$config.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) --no-print-directory drc-draws || status=1; \
	exit $$status

drc-draws:
	@mkdir -p $(RELEASE_OUT)
	@status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  for seed in $(DRC_SEEDS); do \
	    $(SIGNOFF_RUN) signoff/$$config.toml --only drc --seed $$seed -v --out $(RELEASE_OUT)/drc_$${config}_$$seed \
	      > $(RELEASE_OUT)/drc_$${config}_$$seed.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) +drc|windows' $(RELEASE_OUT)/drc_$${config}_$$seed.log; \
	    grep -qE '^PASS +drc' $(RELEASE_OUT)/drc_$${config}_$$seed.log || status=1; \
	  done; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(SLICE)/*.odb $(SLICE)/*.def $(SLICE)/*.sum $(SLICE)/logs $(SLICE)/reports $(SLICE)/final $(VIEWS)
	rm -rf $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.sum $(TOP)/logs $(TOP)/reports $(TOP)/final
