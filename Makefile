# ==========================================================================
# Makefile : physical design flow of the slice and the top
# ==========================================================================
# Run from the project root.  Tool commands and synthesis come from
# tools/tools.mk.

include tools/tools.mk

PNR_RUN  = $(PNR) -exit -no_init -threads $(TOOL_THREADS)
IMAGE    = openroad -exit -no_init
PLATFORM = $(FLOW_HOME)/platforms/asap7

FLOW_LIB    := flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/checks.tcl
SLICE_SETUP := $(FLOW_LIB) flow/ffu_slice/setup.tcl
TOP_SETUP   := $(FLOW_LIB) flow/ffu_top/setup.tcl
SLICE_SDC   := constraints/ffu_slice.func.sdc
TOP_SDC     := constraints/ffu_top.func.sdc

SLICE := build/ffu_slice
TOP   := build/ffu_top
VIEWS := $(SLICE)/views

.PHONY: all ci ci-flow FORCE
.PHONY: slice-floorplan slice-scan slice-gplace slice-stitch slice-dplace slice-place
.PHONY: slice-views slice-check slice-image
.PHONY: top-floorplan top-scan top-gplace top-stitch top-dplace top-place
.PHONY: top-check top-image check-floorplan-bad check-flow-guards slice-trials top-trials clean-flow

all: slice-place slice-views top-place

# One tool run at a time, each on the thread count of tools.mk
.NOTPARALLEL:

FORCE:

# ==========================================================================
# Stage machinery
# ==========================================================================

# A stage reruns when the contents of its inputs change, not their dates.
# Its .sum file holds their hashes and is rewritten only when one differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) level, $(2) stage, $(3) script
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1) $(2) started"
	@start=$$(date +%s); \
	FFU_BLOCK=$(1) FFU_STAGE=$(2) $(PNR_RUN) $(3) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; echo "$(1) $(2) failed"; exit 1; }; \
	echo "$(1) $(2) done in $$(( $$(date +%s) - start )) s"
endef

# $(1) level, $(2) stage, $(3) script, $(4) further inputs, $(5) setup files
define stage_rules
build/$(1)/$(2).sum: $(3) $(4) $(5) FORCE
	$$(stamp)

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	$$(call run_stage,$(1),$(2),$(3))
endef

# ==========================================================================
# Slice
# ==========================================================================

$(eval $(call stage_rules,ffu_slice,floorplan,flow/ffu_slice/floorplan.tcl,\
    flow/ffu_slice/pdn.tcl $(SLICE_NETLIST) $(SLICE_SDC),$(SLICE_SETUP)))
$(eval $(call stage_rules,ffu_slice,scan,scripts/scan_swap.tcl,\
    $(SLICE)/floorplan.odb,$(SLICE_SETUP)))
$(eval $(call stage_rules,ffu_slice,gplace,flow/ffu_slice/place.tcl,\
    $(SLICE)/scan.odb $(SLICE_SDC),$(SLICE_SETUP)))
$(eval $(call stage_rules,ffu_slice,stitch,scripts/scan_stitch.tcl,\
    $(SLICE)/gplace.odb $(SLICE_SDC),$(SLICE_SETUP)))
$(eval $(call stage_rules,ffu_slice,dplace,flow/ffu_slice/place.tcl,\
    $(SLICE)/stitch.odb $(SLICE_SDC),$(SLICE_SETUP)))
$(eval $(call stage_rules,ffu_slice,place,flow/ffu_slice/eco.tcl,\
    $(SLICE)/dplace.odb $(SLICE_SDC) flow/ffu_slice/clock.tcl,$(SLICE_SETUP)))

slice-floorplan: $(SLICE)/floorplan.odb
slice-scan:      $(SLICE)/scan.odb
slice-gplace:    $(SLICE)/gplace.odb
slice-stitch:    $(SLICE)/stitch.odb
slice-dplace:    $(SLICE)/dplace.odb
slice-place:     $(SLICE)/place.odb

# --------------------------------------------------------------------------
# Slice views for the top: abstract and one timing model per corner
# --------------------------------------------------------------------------

$(VIEWS)/views.sum: flow/ffu_slice/views.tcl $(SLICE)/place.odb $(SLICE_SDC) $(SLICE_SETUP) FORCE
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
    flow/ffu_top/pdn.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS),$(TOP_SETUP)))
$(eval $(call stage_rules,ffu_top,scan,scripts/scan_swap.tcl,\
    $(TOP)/floorplan.odb,$(TOP_SETUP)))
$(eval $(call stage_rules,ffu_top,gplace,flow/ffu_top/place.tcl,\
    $(TOP)/scan.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_SETUP)))
$(eval $(call stage_rules,ffu_top,stitch,scripts/scan_stitch.tcl,\
    $(TOP)/gplace.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_SETUP)))
$(eval $(call stage_rules,ffu_top,dplace,flow/ffu_top/place.tcl,\
    $(TOP)/stitch.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_SETUP)))
$(eval $(call stage_rules,ffu_top,place,flow/ffu_top/eco.tcl,\
    $(TOP)/dplace.odb $(TOP_SDC) $(TOP_VIEWS) flow/ffu_top/clock.tcl,$(TOP_SETUP)))

top-floorplan: $(TOP)/floorplan.odb
top-scan:      $(TOP)/scan.odb
top-gplace:    $(TOP)/gplace.odb
top-stitch:    $(TOP)/stitch.odb
top-dplace:    $(TOP)/dplace.odb
top-place:     $(TOP)/place.odb

# ==========================================================================
# Floorplan checks
# ==========================================================================

# $(1) level, $(2) stage, $(3) edit script or nothing
define check_floorplan
	FFU_BLOCK=$(1) FFU_CHECK_STAGE=$(2) FFU_CHECK_EDIT=$(3) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > build/$(1)/logs/check_$(2)$(if $(3),_bad).log 2>&1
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
# halo; the check must fail on exactly those three counts.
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

# Grid with cells, pin access, global route and the macro nets routed alone;
# each prints "trial" lines, and details go to build/<level>/reports.
slice-trials: $(SLICE)/place.odb flow/ffu_slice/trial.tcl flow/lib/trials.tcl
	$(call run_stage,ffu_slice,trial,flow/ffu_slice/trial.tcl)
	@grep -E '^trial' $(SLICE)/logs/trial.log

top-trials: $(TOP)/place.odb flow/ffu_top/trial.tcl flow/lib/trials.tcl
	$(call run_stage,ffu_top,trial,flow/ffu_top/trial.tcl)
	@grep -E '^trial' $(TOP)/logs/trial.log

# ==========================================================================
# Pictures
# ==========================================================================

SLICE_LEFS := $(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
TOP_LEFS   := $(PLATFORM)/lef/fakeram7_2048x39.lef $(VIEWS)/ffu_slice.lef

# $(1) level, $(2) LEF files of its macros
define picture
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FFU_IMAGE_DEF=build/$(1)/place.def FFU_IMAGE_LEFS="$(2)" \
	  FFU_IMAGE_PNG=build/$(1)/reports/placed_full.png $(IMAGE) scripts/image.tcl > build/$(1)/logs/image.log 2>&1
	magick build/$(1)/reports/placed_full.png -resize 800x $@
endef

doc/images/ffu_slice_placed.png: $(SLICE)/place.odb scripts/image.tcl
	$(call picture,ffu_slice,$(SLICE_LEFS))

doc/images/ffu_top_placed.png: $(TOP)/place.odb scripts/image.tcl
	$(call picture,ffu_top,$(TOP_LEFS))

slice-image: doc/images/ffu_slice_placed.png
top-image: doc/images/ffu_top_placed.png

# ==========================================================================
# Continuous integration
# ==========================================================================

# The slice from synthesis through placement, the floorplan check on the
# result, and the failing cases of that check and of the stage checks
ci-flow: slice-place
	$(MAKE) slice-check
	$(MAKE) check-floorplan-bad
	$(MAKE) check-flow-guards

ci: ci-flow

clean-flow:
	rm -rf $(SLICE)/*.odb $(SLICE)/*.def $(SLICE)/*.sum $(SLICE)/logs $(SLICE)/reports $(VIEWS)
	rm -rf $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.sum $(TOP)/logs $(TOP)/reports
