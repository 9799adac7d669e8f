# ==========================================================================
# fast.mk : layout of the 900 MHz grade, release 1.2
# ==========================================================================
# Included after the stage rules of release 1.x. Both levels keep their
# module names and take build folders of their own. Each starts from the
# floorplan of release 1.x, so that the die, pins, macros and slice row
# stay as released, and adds threshold stages after placement repair and
# after detailed routing.

SLICE_FAST := build/ffu_slice_fast
TOP_FAST   := build/ffu_top_fast

DIR_ffu_slice_fast := $(SLICE_FAST)
DIR_ffu_top_fast   := $(TOP_FAST)

FAST_LIB         := flow/wide/checks.tcl flow/fast/common.tcl
SLICE_FAST_SETUP := $(SLICE_SETUP) flow/ffu_slice_fast/setup.tcl $(FAST_LIB)
SLICE_FAST_SDC   := constraints/ffu_slice_fast.func.sdc
SLICE_FAST_SHIFT := constraints/ffu_slice_fast.shift.sdc

.PHONY: fast slice-fast-floorplan slice-fast-place slice-fast-vt-place slice-fast-cts slice-fast-groute
.PHONY: slice-fast-droute slice-fast-final slice-fast-views slice-fast-check slice-fast-image

fast: slice-fast-final slice-fast-views top-fast-final top-fast-views

# The floorplans of release 1.0, which release 1.1 keeps, are written with
# their databases
$(SLICE)/floorplan.def: $(SLICE)/floorplan.odb ;
$(TOP)/floorplan.def: $(TOP)/floorplan.odb ;

# Threshold stage after placement repair, clock and scan-enable trees
# within the fanout limit, early clocks for the registers that a level
# names, threshold stage after detailed routing, then the routed repair
# and fill as in 1.x.
# $(1) level, $(2) constraints, $(3) setup files, $(4) shift constraints
define fast_backend_rules
$(call stage_rules,$(1),vt_place,flow/fast/vt.tcl,$(DIR_$(1))/place.odb $(2),$(3))
$(call stage_rules,$(1),cts,flow/lib/cts.tcl,$(DIR_$(1))/vt_place.odb $(2),$(3))
$(call stage_rules,$(1),skew,flow/fast/skew.tcl,$(DIR_$(1))/cts.odb $(2),$(3))
$(call stage_rules,$(1),shift,flow/lib/route.tcl,$(DIR_$(1))/skew.odb $(2) $(4),$(3))
$(call stage_rules,$(1),groute,flow/lib/route.tcl,$(DIR_$(1))/shift.odb $(2),$(3))
$(call stage_rules,$(1),droute,flow/lib/route.tcl,$(DIR_$(1))/groute.odb $(2),$(3))
$(call stage_rules,$(1),vt_route,flow/fast/vt.tcl,$(DIR_$(1))/droute.odb $(2),$(3))
$(call stage_rules,$(1),eco_shift,flow/lib/eco.tcl,$(DIR_$(1))/vt_route.odb $(2) $(4),$(3))
$(call stage_rules,$(1),eco,flow/lib/eco.tcl,$(DIR_$(1))/eco_shift.odb $(2),$(3))
$(call stage_rules,$(1),final,flow/lib/final.tcl,$(DIR_$(1))/eco.odb $(2),$(3))
endef

# GDS of a fast level, SLVT cells included
FAST_CELL_GDS := $(CELL_GDS) $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
FAST_LEFS     := $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ==========================================================================
# Slice
# ==========================================================================

$(eval $(call stage_rules,ffu_slice_fast,floorplan,flow/ffu_slice_fast/floorplan.tcl,\
    flow/ffu_slice/pdn.tcl $(SLICE_FAST_NETLIST) $(SLICE_FAST_SDC) $(SLICE)/floorplan.def,$(SLICE_FAST_SETUP)))
$(eval $(call stage_rules,ffu_slice_fast,scan,scripts/scan_swap.tcl,\
    $(SLICE_FAST)/floorplan.odb,$(SLICE_FAST_SETUP)))
$(eval $(call stage_rules,ffu_slice_fast,gplace,flow/lib/place.tcl,\
    $(SLICE_FAST)/scan.odb $(SLICE_FAST_SDC),$(SLICE_FAST_SETUP)))
$(eval $(call stage_rules,ffu_slice_fast,stitch,scripts/scan_stitch.tcl,\
    $(SLICE_FAST)/gplace.odb $(SLICE_FAST_SDC),$(SLICE_FAST_SETUP)))
$(eval $(call stage_rules,ffu_slice_fast,dplace,flow/lib/place.tcl,\
    $(SLICE_FAST)/stitch.odb $(SLICE_FAST_SDC),$(SLICE_FAST_SETUP)))
$(eval $(call stage_rules,ffu_slice_fast,place,flow/lib/repair.tcl,\
    $(SLICE_FAST)/dplace.odb $(SLICE_FAST_SDC) flow/lib/clock.tcl,$(SLICE_FAST_SETUP)))

$(eval $(call fast_backend_rules,ffu_slice_fast,$(SLICE_FAST_SDC) flow/lib/clock.tcl,$(SLICE_FAST_SETUP),$(SLICE_FAST_SHIFT)))

slice-fast-floorplan: $(SLICE_FAST)/floorplan.odb
slice-fast-gplace:    $(SLICE_FAST)/gplace.odb
slice-fast-place:     $(SLICE_FAST)/place.odb
slice-fast-vt-place:  $(SLICE_FAST)/vt_place.odb
slice-fast-cts:       $(SLICE_FAST)/cts.odb
slice-fast-groute:    $(SLICE_FAST)/groute.odb
slice-fast-droute:    $(SLICE_FAST)/droute.odb
slice-fast-final:     $(SLICE_FAST)/final.odb $(SLICE_FAST)/final/ffu_slice.gds

$(SLICE_FAST)/final/ffu_slice.gds: CELL_GDS := $(FAST_CELL_GDS)
$(SLICE_FAST)/final/ffu_slice.gds: CELL_LEFS += $(FAST_LEFS)
$(eval $(call gds_rule,ffu_slice,$(SLICE_LEFS),,$(SLICE_FAST)))

# Abstract and one timing model a session, as for the wide levels
$(SLICE_FAST)/views/views.sum: $(WIDE_VIEWS_SCRIPT) $(SLICE_FAST)/final.odb $(SLICE_FAST_SDC) $(SLICE_FAST_SETUP) FORCE
	$(stamp)

$(SLICE_FAST)/views/ffu_slice.lef: $(SLICE_FAST)/views/views.sum
	$(call run_stage,ffu_slice_fast,views_lef,flow/eco/views.tcl)

$(SLICE_FAST)/views/ffu_slice_%.lib: $(SLICE_FAST)/views/views.sum
	$(call run_stage,ffu_slice_fast,views_$*,flow/eco/views.tcl)

SLICE_FAST_VIEWS := $(addprefix $(SLICE_FAST)/views/,ffu_slice.lef ffu_slice_SS.lib ffu_slice_TT.lib ffu_slice_FF.lib)

slice-fast-views: $(SLICE_FAST_VIEWS)

# ==========================================================================
# Top
# ==========================================================================

TOP_FAST_SETUP := $(TOP_SETUP) flow/ffu_top_fast/setup.tcl $(FAST_LIB)
TOP_FAST_SDC   := constraints/ffu_top_fast.func.sdc
TOP_FAST_SHIFT := constraints/ffu_top_fast.shift.sdc
TOP_FAST_VIEWS := $(SLICE_FAST)/views/ffu_slice.lef $(SLICE_FAST)/views/ffu_slice_SS.lib $(SLICE_FAST)/views/ffu_slice_FF.lib
TOP_FAST_LEFS  := $(PLATFORM)/lef/fakeram7_2048x39.lef $(SLICE_FAST)/views/ffu_slice.lef

.PHONY: top-fast-floorplan top-fast-place top-fast-vt-place top-fast-cts top-fast-groute top-fast-droute
.PHONY: top-fast-final top-fast-views top-fast-check top-fast-image

$(eval $(call stage_rules,ffu_top_fast,floorplan,flow/ffu_top_fast/floorplan.tcl,\
    flow/ffu_top/pdn.tcl $(TOP_FAST_NETLIST) $(TOP_FAST_SDC) $(TOP_FAST_VIEWS) $(TOP)/floorplan.def,$(TOP_FAST_SETUP)))
$(eval $(call stage_rules,ffu_top_fast,scan,scripts/scan_swap.tcl,\
    $(TOP_FAST)/floorplan.odb,$(TOP_FAST_SETUP)))
$(eval $(call stage_rules,ffu_top_fast,gplace,flow/lib/place.tcl,\
    $(TOP_FAST)/scan.odb $(TOP_FAST_SDC) $(TOP_FAST_VIEWS),$(TOP_FAST_SETUP)))
$(eval $(call stage_rules,ffu_top_fast,stitch,scripts/scan_stitch.tcl,\
    $(TOP_FAST)/gplace.odb $(TOP_FAST_SDC) $(TOP_FAST_VIEWS),$(TOP_FAST_SETUP)))
$(eval $(call stage_rules,ffu_top_fast,dplace,flow/lib/place.tcl,\
    $(TOP_FAST)/stitch.odb $(TOP_FAST_SDC) $(TOP_FAST_VIEWS),$(TOP_FAST_SETUP)))
$(eval $(call stage_rules,ffu_top_fast,place,flow/lib/repair.tcl,\
    $(TOP_FAST)/dplace.odb $(TOP_FAST_SDC) $(TOP_FAST_VIEWS) flow/lib/clock.tcl,$(TOP_FAST_SETUP)))

$(eval $(call fast_backend_rules,ffu_top_fast,$(TOP_FAST_SDC) $(TOP_FAST_VIEWS) flow/lib/clock.tcl,$(TOP_FAST_SETUP),$(TOP_FAST_SHIFT)))

$(TOP_FAST)/final/ffu_top.gds: CELL_GDS := $(FAST_CELL_GDS)
$(TOP_FAST)/final/ffu_top.gds: CELL_LEFS += $(FAST_LEFS)
$(eval $(call gds_rule,ffu_top,$(TOP_FAST_LEFS),$(SLICE_FAST)/final/ffu_slice.gds,$(TOP_FAST)))

top-fast-floorplan: $(TOP_FAST)/floorplan.odb
top-fast-gplace:    $(TOP_FAST)/gplace.odb
top-fast-place:     $(TOP_FAST)/place.odb
top-fast-vt-place:  $(TOP_FAST)/vt_place.odb
top-fast-cts:       $(TOP_FAST)/cts.odb
top-fast-groute:    $(TOP_FAST)/groute.odb
top-fast-droute:    $(TOP_FAST)/droute.odb
top-fast-final:     $(TOP_FAST)/final.odb $(TOP_FAST)/final/ffu_top.gds

TOP_FAST_MODELS := $(addprefix $(TOP_FAST)/views/,ffu_top.lef ffu_top_SS.lib ffu_top_TT.lib ffu_top_FF.lib)

# Timing models of the top, each corner in a session of its own, from the
# fast slice's model of the same corner
$(TOP_FAST)/views/views.sum: $(WIDE_VIEWS_SCRIPT) $(TOP_FAST)/final.odb $(TOP_FAST_SDC) $(TOP_FAST_SETUP) $(SLICE_FAST_VIEWS) FORCE
	$(stamp)

$(TOP_FAST)/views/ffu_top.lef: $(TOP_FAST)/views/views.sum
	$(call run_stage,ffu_top_fast,views_lef,flow/eco/views.tcl)

$(TOP_FAST)/views/ffu_top_%.lib: $(TOP_FAST)/views/views.sum
	$(call run_stage,ffu_top_fast,views_$*,flow/eco/views.tcl)

$(TOP_FAST_MODELS): export FFU_SLICE_VIEWS := $(SLICE_FAST)/views

top-fast-views: $(TOP_FAST_MODELS)

# ==========================================================================
# Pictures and floorplan checks
# ==========================================================================

doc/images/ffu_slice_fast_placed.png: $(SLICE_FAST)/place.odb scripts/image.tcl
	$(call picture,ffu_slice_fast,$(SLICE_LEFS) $(FAST_LEFS),place)

doc/images/ffu_slice_fast_routed.png: $(SLICE_FAST)/final.odb scripts/image.tcl
	$(call picture,ffu_slice_fast,$(SLICE_LEFS) $(FAST_LEFS),final)

doc/images/ffu_top_fast_placed.png: $(TOP_FAST)/place.odb scripts/image.tcl
	$(call picture,ffu_top_fast,$(TOP_FAST_LEFS) $(FAST_LEFS),place)

doc/images/ffu_top_fast_routed.png: $(TOP_FAST)/final.odb scripts/image.tcl
	$(call picture,ffu_top_fast,$(TOP_FAST_LEFS) $(FAST_LEFS),final)

slice-fast-image: doc/images/ffu_slice_fast_placed.png doc/images/ffu_slice_fast_routed.png
top-fast-image: doc/images/ffu_top_fast_placed.png doc/images/ffu_top_fast_routed.png

slice-fast-check: $(SLICE_FAST)/place.odb scripts/check_floorplan.tcl
	$(call check_wide_floorplan,ffu_slice_fast)

top-fast-check: $(TOP_FAST)/place.odb scripts/check_floorplan.tcl
	$(call check_wide_floorplan,ffu_top_fast)

# ==========================================================================
# Slot of release 1.1
# ==========================================================================

# Both fast levels against release 1.1's routed DEFs: die, every pin's
# layer and position, the memories and the slice row, and the slice
# abstract's outline and pin order. The bad case moves one slice pin by
# one track in a copy, which the check must fail.
SLOT_CHECK := python3 scripts/check_slot.py
SLOT_BAD   := tests/cases/ffu_slice_moved_pin.sed

.PHONY: slot-check slot-check-bad

slot-check: scripts/check_slot.py
	@status=0; \
	$(SLOT_CHECK) --level ffu_slice --reference $(SLICE_ECO)/final/ffu_slice.def --design $(SLICE_FAST)/final/ffu_slice.def \
	  --reference-lef $(SLICE_ECO)/views/ffu_slice.lef --design-lef $(SLICE_FAST)/views/ffu_slice.lef || status=1; \
	$(SLOT_CHECK) --level ffu_top --reference $(TOP_ECO)/final/ffu_top.def --design $(TOP_FAST)/final/ffu_top.def || status=1; \
	exit $$status

slot-check-bad: scripts/check_slot.py $(SLOT_BAD)
	@mkdir -p build/slot_check
	sed -f $(SLOT_BAD) $(SLICE_FAST)/final/ffu_slice.def > build/slot_check/ffu_slice_moved_pin.def
	@changed=$$(diff $(SLICE_FAST)/final/ffu_slice.def build/slot_check/ffu_slice_moved_pin.def | grep -c '^>'); \
	  [ $$changed -eq 1 ] || { echo "the bad case changed $$changed lines of the DEF, not one"; exit 1; }
	@if $(SLOT_CHECK) --level ffu_slice --reference $(SLICE_ECO)/final/ffu_slice.def \
	     --design build/slot_check/ffu_slice_moved_pin.def > build/slot_check/moved_pin.log 2>&1; then \
	  cat build/slot_check/moved_pin.log; echo "the slot check passed a moved pin"; exit 1; fi
	@cat build/slot_check/moved_pin.log
	@grep -q 'pin clk at' build/slot_check/moved_pin.log \
	  || { echo "the slot check did not name the moved pin"; exit 1; }
	@echo "the slot check failed the moved pin, as it should"

# ==========================================================================
# Own checks of the routed fast levels
# ==========================================================================

FAST_CHECK := CHECKS=build/own_checks_fast CHECK_PARASITICS=extract \
              CHECK_SLICE_DB=$(SLICE_FAST)/final.odb CHECK_TOP_DB=$(TOP_FAST)/final.odb \
              CHECK_SLICE_VIEWS=$(SLICE_FAST)/views CHECK_SLICE_SETUP=ffu_slice_fast CHECK_TOP_SETUP=ffu_top_fast \
              CHECK_TOP_CONSTRAINTS=constraints/ffu_top_fast \
              CHECK_SLICE_CHAINS=$(SLICE_FAST)/reports/scan_chains.txt CHECK_TOP_CHAINS=$(TOP_FAST)/reports/scan_chains.txt
FAST_ROUTED_CHECKS := cell-mix scan-shift scan-shift-bad
FAST_OWN_CHECKS    := flat-timing clock-report $(FAST_ROUTED_CHECKS)

# The grade's RTL is release 1.1's while rtl/fast is empty, so the
# four-state reset check and the memory access check of release 1.1 are
# its own; they run in make signoff-checks.
.PHONY: fast-checks

fast-checks:
	@status=0; \
	for check in $(FAST_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(FAST_CHECK) $$check || { echo "own check $$check of release 1.2 failed"; status=1; }; \
	done; \
	for check in slot-check slot-check-bad eq-slice-fast eq-top-fast eq-slice-fast-final eq-top-fast-final; do \
	  $(MAKE) --no-print-directory EQ_WALL=600 $$check || { echo "own check $$check of release 1.2 failed"; status=1; }; \
	done; \
	exit $$status
