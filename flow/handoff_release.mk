# ==========================================================================
# handoff_release.mk : hand-off views of releases 2.0 and 1.2
# ==========================================================================
# Included after handoff.mk, whose checks and lists it uses, and after
# wide.mk and fast.mk. The levels keep the names ffu_slice and ffu_top;
# their settings, constraints and build folders are the release's own.

# Each release's constraints carry the fanout limit themselves, so no file
# is added to them.
# $(1) release tag, $(2) level, $(3) mode
define release_sdc_rules
$($(1)_HANDOFF_SDC)/$(2).$(3).sum: constraints/$(2)_$(1).$(3).sdc $(SDC_SCRIPTS) $($(1)_SDC_INPUTS_$(2)) FORCE
	$$(stamp)

$($(1)_HANDOFF_SDC)/$(2).$(3).sdc: $($(1)_HANDOFF_SDC)/$(2).$(3).sum
	@mkdir -p $$(@D)
	@FFU_BLOCK=$(2) FFU_SETUP=$(2)_$(1) FFU_CONSTRAINTS=constraints/$(2)_$(1) FFU_MODE=$(3) \
	  FFU_DATABASE=$($(1)_DIR_$(2))/final.odb FFU_SPEF=$($(1)_DIR_$(2))/final/$(2).spef \
	  FFU_SLICE_VIEWS=$($(1)_DIR_ffu_slice)/views FFU_SDC=$$@ FFU_FIGURES=$($(1)_HANDOFF_SDC)/$(2).$(3).figures \
	  $$(PNR_RUN) scripts/write_handoff_sdc.tcl > $($(1)_HANDOFF_SDC)/write_$(2)_$(3).log 2>&1 \
	  || { grep -E '^(CHECK|FLOW) FAIL' $($(1)_HANDOFF_SDC)/write_$(2)_$(3).log || tail -n 20 $($(1)_HANDOFF_SDC)/write_$(2)_$(3).log; exit 1; }
	@tail -n 1 $($(1)_HANDOFF_SDC)/write_$(2)_$(3).log
endef

# Reads one hand-off constraint file alone on a level's final netlist,
# as check_handoff_sdc in handoff.mk, with the release's settings and
# reference slacks: $(1) release tag, $(2) level, $(3) mode, $(4)
# constraints, $(5) folder of the netlist and parasitics, $(6) folder of
# the slice views, $(7) log
define check_release_handoff_sdc
	FFU_BLOCK=$(2) FFU_SETUP=$(2)_$(1) FFU_MODE=$(3) FFU_SDC=$(4) FFU_NETLIST=$(5)/$(2).v FFU_SPEF=$(5)/$(2).spef \
	  FFU_FIGURES=$($(1)_HANDOFF_SDC)/$(2).$(3).figures FFU_SLICE_LEF=$(6)/ffu_slice.lef \
	  FFU_SLICE_LIBS='slow $(6)/ffu_slice_SS.lib fast $(6)/ffu_slice_FF.lib' \
	  $(PNR_RUN) scripts/check_handoff_sdc.tcl > $(7) 2>&1
endef

# Views and reports of a level
# $(1) release tag, $(2) level
release_files = $(addprefix $($(1)_DIR_$(2))/final/,$(2).gds $(2).v $(2).pg.v $(2).spef) \
  $(addprefix $($(1)_DIR_$(2))/views/,$(2).lef $(2)_SS.lib $(2)_TT.lib $(2)_FF.lib) \
  $($(1)_HANDOFF_SDC)/$(2).func.sdc $($(1)_HANDOFF_SDC)/$(2).shift.sdc

# The failing cases of the constraint and model checks run first, on
# release 1.1's files, so that neither check can pass unseen. Flat timing
# and the clock report run afresh on the routed levels.
# $(1) release tag, $(2) release, $(3) view targets
define release_handoff_rules
$(foreach level_mode,$(LEVEL_MODES),$(eval $(call release_sdc_rules,$(1),$(basename $(level_mode)),$(subst .,,$(suffix $(level_mode))))))

.PHONY: handoff-$(1) handoff-$(1)-sdc handoff-$(1)-reports

handoff-$(1)-sdc: $(foreach level_mode,$(LEVEL_MODES),$($(1)_HANDOFF_SDC)/$(level_mode).sdc)

# A release that is not signed off is still handed off from its routed
# databases: a failing flat timing or clock report leaves a mark, and the
# hand-off target collects the views and fails at its end.
handoff-$(1)-reports: $($(1)_DIR_ffu_slice)/final.odb $($(1)_DIR_ffu_top)/final.odb $($(1)_DIR_ffu_slice)/views/ffu_slice_SS.lib
	rm -rf $($(1)_CHECKS)
	$$(MAKE) --no-print-directory --keep-going $$($(1)_CHECK) CHECKS=$($(1)_CHECKS) flat-timing clock-report \
	  || { mkdir -p $($(1)_CHECKS); echo "flat timing or clock report of release $(2) failed" > $($(1)_CHECKS)/FAILED; }

handoff-$(1): $(3) handoff-$(1)-sdc check-handoff-sdc-bad check-handoff-order-bad check-models-bad handoff-$(1)-reports
	rm -rf $($(1)_HANDOFF)
	@missing=0; \
	for file in $(call release_files,$(1),ffu_slice) $(call release_files,$(1),ffu_top) \
	    $(addprefix $($(1)_CHECKS)/,$(FLAT_REPORTS) $(CHECK_LOGS)); do \
	  [ -s $$$$file ] || { echo "hand-off: missing $$$$file"; missing=1; }; \
	done; \
	[ $$$$missing -eq 0 ] || { echo "hand-off views of release $(2) not collected"; exit 1; }
	mkdir -p $($(1)_HANDOFF)/ffu_slice $($(1)_HANDOFF)/ffu_top $($(1)_HANDOFF)/reports/flat $($(1)_HANDOFF)/logs
	cp $(call release_files,$(1),ffu_slice) $($(1)_HANDOFF)/ffu_slice/
	cp $(call release_files,$(1),ffu_top) $($(1)_HANDOFF)/ffu_top/
	cp $(addprefix $($(1)_CHECKS)/,$(FLAT_REPORTS)) $($(1)_HANDOFF)/reports/flat/
	cp $(addprefix $($(1)_CHECKS)/,$(CHECK_LOGS)) $($(1)_HANDOFF)/reports/
	printf '%s\n' "$$$$HANDOFF_README_$(1)" > $($(1)_HANDOFF)/README
	@status=0; \
	for level_mode in $(LEVEL_MODES); do \
	  level=$$$${level_mode%.*}; mode=$$$${level_mode#*.}; \
	  $(call check_release_handoff_sdc,$(1),$$$${level},$$$${mode},$($(1)_HANDOFF)/$$$$level/$$$$level_mode.sdc,$($(1)_HANDOFF)/$$$$level,$($(1)_HANDOFF)/ffu_slice,$($(1)_HANDOFF)/logs/check_$$$${level}_$$$${mode}.log); \
	  result=$$$$?; \
	  grep -hE '^handoff-check .* order difference' $($(1)_HANDOFF)/logs/check_$$$${level}_$$$${mode}.log; \
	  tail -n 1 $($(1)_HANDOFF)/logs/check_$$$${level}_$$$${mode}.log; \
	  grep -hE '^(CHECK|FLOW) FAIL|^handoff-check .* FAIL$$$$' $($(1)_HANDOFF)/logs/check_$$$${level}_$$$${mode}.log; \
	  [ $$$$result -eq 0 ] || status=1; \
	done; \
	for level in ffu_slice ffu_top; do \
	  $(MODEL_CHECK) --level $$$$level $(foreach corner,SS TT FF,$($(1)_HANDOFF)/$$$$level/$$$${level}_$(corner).lib) \
	    > $($(1)_HANDOFF)/logs/models_$$$$level.log 2>&1 || status=1; \
	  grep -E 'FAIL|PASS' $($(1)_HANDOFF)/logs/models_$$$$level.log; \
	done; \
	[ $$$$status -eq 0 ] || { echo "hand-off checks of release $(2) failed, no MANIFEST written"; exit 1; }
	cd $($(1)_HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views of release $(2) in $($(1)_HANDOFF): $$$$(wc -l < $($(1)_HANDOFF)/MANIFEST) files, commit $$$$(git rev-parse --short HEAD)"
	@if [ -f $($(1)_CHECKS)/FAILED ]; then cat $($(1)_CHECKS)/FAILED; echo "release $(2) is handed off not signed off"; exit 1; fi
endef

# Estimates section of a README, $(1) the top's memory
define handoff_estimates
3 Estimates
-----------

The memories (fakeram7_256x32 and fakeregfile_128x64 in the slice,
$(1) in the top) have a typical timing view and an abstract
layout only, and the typical view stands in at every corner. Every timing
model of both levels is therefore an estimate, which the comment of each
top library repeats. In the flat timing reports a figure whose path starts
or ends at a memory carries the word estimate, and each path report names
its paths at memories.
endef

# ==========================================================================
# Release 2.0, the wide derivative
# ==========================================================================

wide_HANDOFF_SDC := build/views_work_wide/sdc
wide_CHECKS      := build/views_work_wide/own_checks
wide_HANDOFF     := build/handoff_wide
wide_CHECK        = $(WIDE_CHECK)
wide_DIR_ffu_slice := $(SLICE_WIDE)
wide_DIR_ffu_top   := $(TOP_WIDE)
wide_SDC_INPUTS_ffu_slice := $(SLICE_WIDE)/final.odb $(SLICE_WIDE_SETUP)
wide_SDC_INPUTS_ffu_top   := $(TOP_WIDE)/final.odb $(TOP_WIDE_SETUP) \
                             $(SLICE_WIDE)/views/ffu_slice_SS.lib $(SLICE_WIDE)/views/ffu_slice_FF.lib

# README of the hand-off folder, with the sections that handoff.mk's
# README shares
define HANDOFF_README_wide
Polegate-FFU hand-off views, release 2.0
========================================

This folder holds release 2.0, the wide derivative, of the hard block
ffu_top and of its partition ffu_slice, as the flow wrote the views from
the routed databases. The top holds its segment table in sixteen
fakeram_256x64 banks in place of the 2048x39 memories of release 1.x, and
the slice is release 1.x's RTL in an outline of its own. MANIFEST gives
the SHA-256 checksum of every other file, in the form that sha256sum -c
reads.

$(HANDOFF_README_VIEWS)

$(call handoff_estimates,fakeram_256x64)

$(HANDOFF_README_REPORTS)
endef
export HANDOFF_README_wide

$(eval $(call release_handoff_rules,wide,2.0,slice-wide-views top-wide-views))

# ==========================================================================
# Release 1.2, the 900 MHz grade
# ==========================================================================

fast_HANDOFF_SDC := build/views_work_fast/sdc
fast_CHECKS      := build/views_work_fast/own_checks
fast_HANDOFF     := build/handoff_fast
fast_CHECK        = $(FAST_CHECK)
fast_DIR_ffu_slice := $(SLICE_FAST)
fast_DIR_ffu_top   := $(TOP_FAST)
fast_SDC_INPUTS_ffu_slice := $(SLICE_FAST)/final.odb $(SLICE_FAST_SETUP)
fast_SDC_INPUTS_ffu_top   := $(TOP_FAST)/final.odb $(TOP_FAST_SETUP) \
                             $(SLICE_FAST)/views/ffu_slice_SS.lib $(SLICE_FAST)/views/ffu_slice_FF.lib

define HANDOFF_README_fast
Polegate-FFU hand-off views, release 1.2
========================================

This folder holds release 1.2, the 900 MHz grade of release 1.1, of the
hard block ffu_top and of its partition ffu_slice, as the flow wrote the
views from the routed databases. It has release 1.1's function, memories,
die, pins and slice placements, so it drops into release 1.1's slot, and
is closed at a core clock of 1.111 ns with an AXI4-Lite clock of 2.222 ns.
Its cells include LVT and SLVT flavours. MANIFEST gives the SHA-256
checksum of every other file, in the form that sha256sum -c reads.

$(HANDOFF_README_VIEWS)

$(call handoff_estimates,fakeram7_2048x39)

$(HANDOFF_README_REPORTS)
endef
export HANDOFF_README_fast

$(eval $(call release_handoff_rules,fast,1.2,slice-fast-views top-fast-views))
