# ==========================================================================
# wide.mk : layout of the wide derivative, release 2.0
# ==========================================================================
# Included after the stage rules of release 1.x. Both levels keep their
# module names and take build folders of their own. The slice is the
# netlist of release 1.x in a lower, wider outline. The top holds the
# segment table in 256x64 banks and reads the wide slice's views.

SLICE_WIDE := build/ffu_slice_wide
TOP_WIDE   := build/ffu_top_wide

DIR_ffu_slice_wide := $(SLICE_WIDE)
DIR_ffu_top_wide   := $(TOP_WIDE)

WIDE_LIB         := flow/wide/checks.tcl
SLICE_WIDE_SETUP := $(SLICE_SETUP) flow/ffu_slice_wide/setup.tcl $(WIDE_LIB)
SLICE_WIDE_SDC   := constraints/ffu_slice_wide.func.sdc
SLICE_WIDE_SHIFT := constraints/ffu_slice_wide.shift.sdc

.PHONY: wide slice-wide-floorplan slice-wide-place slice-wide-cts slice-wide-groute slice-wide-final
.PHONY: slice-wide-views slice-wide-check slice-wide-image

wide: slice-wide-final slice-wide-views top-wide-final top-wide-views

# Clock and scan-enable trees within the fanout limit, then as in 1.x.
# $(1) level, $(2) constraints, $(3) setup files, $(4) shift constraints
define wide_backend_rules
$(call stage_rules,$(1),cts,flow/lib/cts.tcl,$(DIR_$(1))/place.odb $(2),$(3))
$(call stage_rules,$(1),shift,flow/lib/route.tcl,$(DIR_$(1))/cts.odb $(2) $(4),$(3))
$(call stage_rules,$(1),groute,flow/lib/route.tcl,$(DIR_$(1))/shift.odb $(2),$(3))
$(call stage_rules,$(1),droute,flow/lib/route.tcl,$(DIR_$(1))/groute.odb $(2),$(3))
$(call stage_rules,$(1),eco_shift,flow/lib/eco.tcl,$(DIR_$(1))/droute.odb $(2) $(4),$(3))
$(call stage_rules,$(1),eco,flow/lib/eco.tcl,$(DIR_$(1))/eco_shift.odb $(2),$(3))
$(call stage_rules,$(1),final,flow/lib/final.tcl,$(DIR_$(1))/eco.odb $(2),$(3))
endef

# ==========================================================================
# Slice
# ==========================================================================

$(eval $(call stage_rules,ffu_slice_wide,floorplan,flow/ffu_slice_wide/floorplan.tcl,\
    flow/ffu_slice/pdn.tcl $(SLICE_NETLIST) $(SLICE_WIDE_SDC),$(SLICE_WIDE_SETUP)))
$(eval $(call stage_rules,ffu_slice_wide,scan,scripts/scan_swap.tcl,\
    $(SLICE_WIDE)/floorplan.odb,$(SLICE_WIDE_SETUP)))
$(eval $(call stage_rules,ffu_slice_wide,gplace,flow/lib/place.tcl,\
    $(SLICE_WIDE)/scan.odb $(SLICE_WIDE_SDC),$(SLICE_WIDE_SETUP)))
$(eval $(call stage_rules,ffu_slice_wide,stitch,scripts/scan_stitch.tcl,\
    $(SLICE_WIDE)/gplace.odb $(SLICE_WIDE_SDC),$(SLICE_WIDE_SETUP)))
$(eval $(call stage_rules,ffu_slice_wide,dplace,flow/lib/place.tcl,\
    $(SLICE_WIDE)/stitch.odb $(SLICE_WIDE_SDC),$(SLICE_WIDE_SETUP)))
$(eval $(call stage_rules,ffu_slice_wide,place,flow/lib/repair.tcl,\
    $(SLICE_WIDE)/dplace.odb $(SLICE_WIDE_SDC) flow/lib/clock.tcl,$(SLICE_WIDE_SETUP)))

$(eval $(call wide_backend_rules,ffu_slice_wide,$(SLICE_WIDE_SDC) flow/lib/clock.tcl,$(SLICE_WIDE_SETUP),$(SLICE_WIDE_SHIFT)))
$(eval $(call gds_rule,ffu_slice,$(SLICE_LEFS),,$(SLICE_WIDE)))

slice-wide-floorplan: $(SLICE_WIDE)/floorplan.odb
slice-wide-gplace:    $(SLICE_WIDE)/gplace.odb
slice-wide-place:     $(SLICE_WIDE)/place.odb
slice-wide-cts:       $(SLICE_WIDE)/cts.odb
slice-wide-groute:    $(SLICE_WIDE)/groute.odb
slice-wide-final:     $(SLICE_WIDE)/final.odb $(SLICE_WIDE)/final/ffu_slice.gds

# Abstract and one timing model a session, as for the ECO levels
WIDE_VIEWS_SCRIPT := flow/eco/views.tcl flow/eco/common.tcl

$(SLICE_WIDE)/views/views.sum: $(WIDE_VIEWS_SCRIPT) $(SLICE_WIDE)/final.odb $(SLICE_WIDE_SDC) $(SLICE_WIDE_SETUP) FORCE
	$(stamp)

$(SLICE_WIDE)/views/ffu_slice.lef: $(SLICE_WIDE)/views/views.sum
	$(call run_stage,ffu_slice_wide,views_lef,flow/eco/views.tcl)

$(SLICE_WIDE)/views/ffu_slice_%.lib: $(SLICE_WIDE)/views/views.sum
	$(call run_stage,ffu_slice_wide,views_$*,flow/eco/views.tcl)

SLICE_WIDE_VIEWS := $(addprefix $(SLICE_WIDE)/views/,ffu_slice.lef ffu_slice_SS.lib ffu_slice_TT.lib ffu_slice_FF.lib)

slice-wide-views: $(SLICE_WIDE_VIEWS)

# ==========================================================================
# Top
# ==========================================================================

TOP_WIDE_SETUP := $(TOP_SETUP) flow/ffu_top_wide/setup.tcl $(WIDE_LIB)
TOP_WIDE_SDC   := constraints/ffu_top_wide.func.sdc
TOP_WIDE_SHIFT := constraints/ffu_top_wide.shift.sdc
TOP_WIDE_VIEWS := $(SLICE_WIDE)/views/ffu_slice.lef $(SLICE_WIDE)/views/ffu_slice_SS.lib $(SLICE_WIDE)/views/ffu_slice_FF.lib
TOP_WIDE_LEFS  := $(PLATFORM)/lef/fakeram_256x64.lef $(SLICE_WIDE)/views/ffu_slice.lef

.PHONY: top-wide-floorplan top-wide-place top-wide-cts top-wide-groute top-wide-final
.PHONY: top-wide-views top-wide-check top-wide-image

$(eval $(call stage_rules,ffu_top_wide,floorplan,flow/ffu_top_wide/floorplan.tcl,\
    flow/ffu_top_wide/pdn.tcl $(TOP_WIDE_NETLIST) $(TOP_WIDE_SDC) $(TOP_WIDE_VIEWS),$(TOP_WIDE_SETUP)))
$(eval $(call stage_rules,ffu_top_wide,scan,scripts/scan_swap.tcl,\
    $(TOP_WIDE)/floorplan.odb,$(TOP_WIDE_SETUP)))
$(eval $(call stage_rules,ffu_top_wide,gplace,flow/lib/place.tcl,\
    $(TOP_WIDE)/scan.odb $(TOP_WIDE_SDC) $(TOP_WIDE_VIEWS),$(TOP_WIDE_SETUP)))
$(eval $(call stage_rules,ffu_top_wide,stitch,scripts/scan_stitch.tcl,\
    $(TOP_WIDE)/gplace.odb $(TOP_WIDE_SDC) $(TOP_WIDE_VIEWS),$(TOP_WIDE_SETUP)))
$(eval $(call stage_rules,ffu_top_wide,dplace,flow/lib/place.tcl,\
    $(TOP_WIDE)/stitch.odb $(TOP_WIDE_SDC) $(TOP_WIDE_VIEWS),$(TOP_WIDE_SETUP)))
$(eval $(call stage_rules,ffu_top_wide,place,flow/lib/repair.tcl,\
    $(TOP_WIDE)/dplace.odb $(TOP_WIDE_SDC) $(TOP_WIDE_VIEWS) flow/lib/clock.tcl,$(TOP_WIDE_SETUP)))

$(eval $(call wide_backend_rules,ffu_top_wide,$(TOP_WIDE_SDC) $(TOP_WIDE_VIEWS) flow/lib/clock.tcl,$(TOP_WIDE_SETUP),$(TOP_WIDE_SHIFT)))
$(eval $(call gds_rule,ffu_top,$(TOP_WIDE_LEFS),$(SLICE_WIDE)/final/ffu_slice.gds,$(TOP_WIDE)))

top-wide-floorplan: $(TOP_WIDE)/floorplan.odb
top-wide-gplace:    $(TOP_WIDE)/gplace.odb
top-wide-place:     $(TOP_WIDE)/place.odb
top-wide-cts:       $(TOP_WIDE)/cts.odb
top-wide-groute:    $(TOP_WIDE)/groute.odb
top-wide-final:     $(TOP_WIDE)/final.odb $(TOP_WIDE)/final/ffu_top.gds

TOP_WIDE_MODELS := $(addprefix $(TOP_WIDE)/views/,ffu_top.lef ffu_top_SS.lib ffu_top_TT.lib ffu_top_FF.lib)

# Timing models of the top, each corner in a session of its own, from the
# wide slice's model of the same corner
$(TOP_WIDE)/views/views.sum: $(WIDE_VIEWS_SCRIPT) $(TOP_WIDE)/final.odb $(TOP_WIDE_SDC) $(TOP_WIDE_SETUP) $(SLICE_WIDE_VIEWS) FORCE
	$(stamp)

$(TOP_WIDE)/views/ffu_top.lef: $(TOP_WIDE)/views/views.sum
	$(call run_stage,ffu_top_wide,views_lef,flow/eco/views.tcl)

$(TOP_WIDE)/views/ffu_top_%.lib: $(TOP_WIDE)/views/views.sum
	$(call run_stage,ffu_top_wide,views_$*,flow/eco/views.tcl)

# The views script takes the slice views from the environment
$(TOP_WIDE_MODELS): export FFU_SLICE_VIEWS := $(SLICE_WIDE)/views

top-wide-views: $(TOP_WIDE_MODELS)

# ==========================================================================
# Pictures and floorplan checks
# ==========================================================================

doc/images/ffu_slice_wide_placed.png: $(SLICE_WIDE)/place.odb scripts/image.tcl
	$(call picture,ffu_slice_wide,$(SLICE_LEFS),place)

doc/images/ffu_slice_wide_routed.png: $(SLICE_WIDE)/final.odb scripts/image.tcl
	$(call picture,ffu_slice_wide,$(SLICE_LEFS),final)

doc/images/ffu_top_wide_placed.png: $(TOP_WIDE)/place.odb scripts/image.tcl
	$(call picture,ffu_top_wide,$(TOP_WIDE_LEFS),place)

doc/images/ffu_top_wide_routed.png: $(TOP_WIDE)/final.odb scripts/image.tcl
	$(call picture,ffu_top_wide,$(TOP_WIDE_LEFS),final)

slice-wide-image: doc/images/ffu_slice_wide_placed.png doc/images/ffu_slice_wide_routed.png
top-wide-image: doc/images/ffu_top_wide_placed.png doc/images/ffu_top_wide_routed.png

# $(1) level
define check_wide_floorplan
	@$(call check_floorplan,$(1),place,) \
	  || { grep -E '^(FAIL|ERROR)' $(DIR_$(1))/logs/check_place.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(DIR_$(1))/logs/check_place.log
endef

slice-wide-check: $(SLICE_WIDE)/place.odb scripts/check_floorplan.tcl
	$(call check_wide_floorplan,ffu_slice_wide)

top-wide-check: $(TOP_WIDE)/place.odb scripts/check_floorplan.tcl
	$(call check_wide_floorplan,ffu_top_wide)

# ==========================================================================
# Own checks of the routed wide levels
# ==========================================================================

WIDE_CHECK := CHECKS=build/own_checks_wide CHECK_PARASITICS=extract \
              CHECK_SLICE_DB=$(SLICE_WIDE)/final.odb CHECK_TOP_DB=$(TOP_WIDE)/final.odb \
              CHECK_SLICE_VIEWS=$(SLICE_WIDE)/views CHECK_SLICE_SETUP=ffu_slice_wide CHECK_TOP_SETUP=ffu_top_wide \
              CHECK_TOP_CONSTRAINTS=constraints/ffu_top_wide \
              CHECK_SLICE_CHAINS=$(SLICE_WIDE)/reports/scan_chains.txt CHECK_TOP_CHAINS=$(TOP_WIDE)/reports/scan_chains.txt
# make signoff runs the routed checks alone, since handoff-wide runs flat
# timing and the clock report afresh and fails with them.
WIDE_ROUTED_CHECKS := cell-mix scan-shift scan-shift-bad
WIDE_OWN_CHECKS    := flat-timing clock-report $(WIDE_ROUTED_CHECKS)

# Four-state reset check of the derivative's top RTL, and its failing case
.PHONY: reset-check-wide

reset-check-wide:
	tests/reset_check/run.sh --wide
	tests/reset_check/run.sh --wide --expect-fail tests/cases/reset_check_no_divider_clear.patch

.PHONY: wide-checks

wide-checks:
	@status=0; \
	for check in $(WIDE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(WIDE_CHECK) $$check || { echo "own check $$check of release 2.0 failed"; status=1; }; \
	done; \
	for check in eq-top-wide eq-top-wide-final eq-slice-wide-final bank-table reset-check-wide; do \
	  $(MAKE) --no-print-directory EQ_WALL=600 $$check || { echo "own check $$check of release 2.0 failed"; status=1; }; \
	done; \
	exit $$status
