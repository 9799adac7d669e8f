# ==========================================================================
# handoff_wide.mk : hand-off views of release 2.0, the wide derivative
# ==========================================================================
# Included after handoff.mk, whose checks and lists it uses. The levels
# keep the names ffu_slice and ffu_top; their settings, constraints and
# build folders are the derivative's.

.PHONY: handoff-wide handoff-wide-sdc handoff-wide-reports

WIDE_WORK        := build/views_work_wide
WIDE_HANDOFF_SDC := $(WIDE_WORK)/sdc
WIDE_CHECKS      := $(WIDE_WORK)/own_checks
HANDOFF_WIDE     := build/handoff_wide

WIDE_DIR_ffu_slice := $(SLICE_WIDE)
WIDE_DIR_ffu_top   := $(TOP_WIDE)
WIDE_VIEWS_ffu_slice := $(SLICE_WIDE)/views
WIDE_VIEWS_ffu_top   := $(TOP_WIDE)/views

WIDE_SDC_INPUTS_ffu_slice := $(SLICE_WIDE)/final.odb $(SLICE_WIDE_SETUP)
WIDE_SDC_INPUTS_ffu_top   := $(TOP_WIDE)/final.odb $(TOP_WIDE_SETUP) \
                             $(SLICE_WIDE)/views/ffu_slice_SS.lib $(SLICE_WIDE)/views/ffu_slice_FF.lib

# The derivative's constraints carry the fanout limit themselves, so no
# file is added to them.
# $(1) level, $(2) mode
define wide_sdc_rules
$(WIDE_HANDOFF_SDC)/$(1).$(2).sum: constraints/$(1)_wide.$(2).sdc $(SDC_SCRIPTS) $(WIDE_SDC_INPUTS_$(1)) FORCE
	$$(stamp)

$(WIDE_HANDOFF_SDC)/$(1).$(2).sdc: $(WIDE_HANDOFF_SDC)/$(1).$(2).sum
	@mkdir -p $$(@D)
	@FFU_BLOCK=$(1) FFU_SETUP=$(1)_wide FFU_CONSTRAINTS=constraints/$(1)_wide FFU_MODE=$(2) \
	  FFU_DATABASE=$(WIDE_DIR_$(1))/final.odb FFU_SPEF=$(WIDE_DIR_$(1))/final/$(1).spef \
	  FFU_SLICE_VIEWS=$(SLICE_WIDE)/views FFU_SDC=$$@ FFU_FIGURES=$(WIDE_HANDOFF_SDC)/$(1).$(2).figures \
	  $$(PNR_RUN) scripts/write_handoff_sdc.tcl > $(WIDE_HANDOFF_SDC)/write_$(1)_$(2).log 2>&1 \
	  || { grep -E '^(CHECK|FLOW) FAIL' $(WIDE_HANDOFF_SDC)/write_$(1)_$(2).log || tail -n 20 $(WIDE_HANDOFF_SDC)/write_$(1)_$(2).log; exit 1; }
	@tail -n 1 $(WIDE_HANDOFF_SDC)/write_$(1)_$(2).log
endef

$(foreach level_mode,$(LEVEL_MODES),$(eval $(call wide_sdc_rules,$(basename $(level_mode)),$(subst .,,$(suffix $(level_mode))))))

handoff-wide-sdc: $(foreach level_mode,$(LEVEL_MODES),$(WIDE_HANDOFF_SDC)/$(level_mode).sdc)

# Reads one hand-off constraint file alone on a level's final netlist,
# as check_handoff_sdc in handoff.mk, with the derivative's settings and
# reference slacks: $(1) level, $(2) mode, $(3) constraints, $(4) folder of
# the netlist and parasitics, $(5) folder of the slice views, $(6) log
define check_wide_handoff_sdc
	FFU_BLOCK=$(1) FFU_SETUP=$(1)_wide FFU_MODE=$(2) FFU_SDC=$(3) FFU_NETLIST=$(4)/$(1).v FFU_SPEF=$(4)/$(1).spef \
	  FFU_FIGURES=$(WIDE_HANDOFF_SDC)/$(1).$(2).figures FFU_SLICE_LEF=$(5)/ffu_slice.lef \
	  FFU_SLICE_LIBS='slow $(5)/ffu_slice_SS.lib fast $(5)/ffu_slice_FF.lib' \
	  $(PNR_RUN) scripts/check_handoff_sdc.tcl > $(6) 2>&1
endef

# Flat timing and the clock report, afresh on the routed levels
handoff-wide-reports: $(SLICE_WIDE)/final.odb $(TOP_WIDE)/final.odb $(SLICE_WIDE)/views/ffu_slice_SS.lib
	rm -rf $(WIDE_CHECKS)
	$(MAKE) --no-print-directory $(WIDE_CHECK) CHECKS=$(WIDE_CHECKS) flat-timing clock-report

WIDE_FILES_ffu_slice := $(addprefix $(SLICE_WIDE)/final/,ffu_slice.gds ffu_slice.v ffu_slice.pg.v ffu_slice.spef) \
  $(addprefix $(SLICE_WIDE)/views/,ffu_slice.lef ffu_slice_SS.lib ffu_slice_TT.lib ffu_slice_FF.lib) \
  $(WIDE_HANDOFF_SDC)/ffu_slice.func.sdc $(WIDE_HANDOFF_SDC)/ffu_slice.shift.sdc
WIDE_FILES_ffu_top := $(addprefix $(TOP_WIDE)/final/,ffu_top.gds ffu_top.v ffu_top.pg.v ffu_top.spef) \
  $(addprefix $(TOP_WIDE)/views/,ffu_top.lef ffu_top_SS.lib ffu_top_TT.lib ffu_top_FF.lib) \
  $(WIDE_HANDOFF_SDC)/ffu_top.func.sdc $(WIDE_HANDOFF_SDC)/ffu_top.shift.sdc
WIDE_REPORTS := $(addprefix $(WIDE_CHECKS)/,$(FLAT_REPORTS) $(CHECK_LOGS))

# README of the hand-off folder, with the sections that handoff.mk's
# README shares
define HANDOFF_WIDE_README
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

3 Estimates
-----------

The memories (fakeram7_256x32 and fakeregfile_128x64 in the slice,
fakeram_256x64 in the top) have a typical timing view and an abstract
layout only, and the typical view stands in at every corner. Every timing
model of both levels is therefore an estimate, which the comment of each
top library repeats. In the flat timing reports a figure whose path starts
or ends at a memory carries the word estimate, and each path report names
its paths at memories.

$(HANDOFF_README_REPORTS)
endef
export HANDOFF_WIDE_README

# The failing cases of the constraint and model checks run first, on
# release 1.1's files, so that neither check can pass unseen.
handoff-wide: slice-wide-views top-wide-views handoff-wide-sdc check-handoff-sdc-bad check-handoff-order-bad \
    check-models-bad handoff-wide-reports
	rm -rf $(HANDOFF_WIDE)
	@missing=0; \
	for file in $(WIDE_FILES_ffu_slice) $(WIDE_FILES_ffu_top) $(WIDE_REPORTS); do \
	  [ -s $$file ] || { echo "hand-off: missing $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "hand-off views of release 2.0 not collected"; exit 1; }
	mkdir -p $(HANDOFF_WIDE)/ffu_slice $(HANDOFF_WIDE)/ffu_top $(HANDOFF_WIDE)/reports/flat $(HANDOFF_WIDE)/logs
	cp $(WIDE_FILES_ffu_slice) $(HANDOFF_WIDE)/ffu_slice/
	cp $(WIDE_FILES_ffu_top) $(HANDOFF_WIDE)/ffu_top/
	cp $(addprefix $(WIDE_CHECKS)/,$(FLAT_REPORTS)) $(HANDOFF_WIDE)/reports/flat/
	cp $(addprefix $(WIDE_CHECKS)/,$(CHECK_LOGS)) $(HANDOFF_WIDE)/reports/
	printf '%s\n' "$$HANDOFF_WIDE_README" > $(HANDOFF_WIDE)/README
	@status=0; \
	for level_mode in $(LEVEL_MODES); do \
	  level=$${level_mode%.*}; mode=$${level_mode#*.}; \
	  $(call check_wide_handoff_sdc,$${level},$${mode},$(HANDOFF_WIDE)/$$level/$$level_mode.sdc,$(HANDOFF_WIDE)/$$level,$(HANDOFF_WIDE)/ffu_slice,$(HANDOFF_WIDE)/logs/check_$${level}_$${mode}.log); \
	  result=$$?; \
	  grep -hE '^handoff-check .* order difference' $(HANDOFF_WIDE)/logs/check_$${level}_$${mode}.log; \
	  tail -n 1 $(HANDOFF_WIDE)/logs/check_$${level}_$${mode}.log; \
	  grep -hE '^(CHECK|FLOW) FAIL|^handoff-check .* FAIL$$' $(HANDOFF_WIDE)/logs/check_$${level}_$${mode}.log; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	for level in ffu_slice ffu_top; do \
	  $(MODEL_CHECK) --level $$level $(foreach corner,SS TT FF,$(HANDOFF_WIDE)/$$level/$${level}_$(corner).lib) \
	    > $(HANDOFF_WIDE)/logs/models_$$level.log 2>&1 || status=1; \
	  grep -E 'FAIL|PASS' $(HANDOFF_WIDE)/logs/models_$$level.log; \
	done; \
	[ $$status -eq 0 ] || { echo "hand-off checks of release 2.0 failed, no MANIFEST written"; exit 1; }
	cd $(HANDOFF_WIDE) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views of release 2.0 in $(HANDOFF_WIDE): $$(wc -l < $(HANDOFF_WIDE)/MANIFEST) files, commit $$(git rev-parse --short HEAD)"
