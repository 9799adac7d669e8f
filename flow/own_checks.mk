# ==========================================================================
# own_checks.mk : flat timing, clock trees, cell mix and scan shift
# ==========================================================================
# Included after tools/tools.mk

include tools/own_checks.mk

.PHONY: flat-timing clock-report cell-mix scan-shift scan-shift-bad check-exports

CHECKS ?= build/own_checks

# Databases of the two levels. Until routing these are the placed ones,
# and the parasitics are estimated from placement. With routed databases
# give CHECK_PARASITICS=extract. They are never prerequisites here, so
# that a check cannot start the layout flow, and the scripts fail on one
# that is missing.
CHECK_SLICE_DB   ?= build/ffu_slice/place.odb
CHECK_TOP_DB     ?= build/ffu_top/place.odb
CHECK_PARASITICS ?= estimate

# Slice views that the top is timed with, when not those of release 1.0
CHECK_SLICE_VIEWS ?=

# Settings folders of the levels, and the top's constraints, when not
# those of release 1.x
CHECK_SLICE_SETUP     ?= ffu_slice
CHECK_TOP_SETUP       ?= ffu_top
CHECK_TOP_CONSTRAINTS ?= constraints/ffu_top

# Stitched chain order
CHECK_SLICE_CHAINS ?= build/ffu_slice/reports/scan_chains.txt
CHECK_TOP_CHAINS   ?= build/ffu_top/reports/scan_chains.txt

# Chain broken by scan-shift-bad
SCAN_BROKEN_CHAIN ?= 3

CHECK_SCRIPTS := scripts/report_common.tcl scripts/export_level.tcl

# ==========================================================================
# Netlist and parasitics of each level
# ==========================================================================

# $(1) level, $(2) database, $(3) settings folder
define export_level
	@mkdir -p $(CHECKS)/$(1)
	@FFU_BLOCK=$(1) FFU_SETUP=$(3) FFU_DATABASE=$(2) FFU_OUT=$(CHECKS)/$(1) FFU_PARASITICS=$(CHECK_PARASITICS) \
	  FFU_SLICE_VIEWS=$(CHECK_SLICE_VIEWS) $(CHECK_PNR) scripts/export_level.tcl > $(CHECKS)/$(1)/export.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/$(1)/export.log; echo "export of $(1) failed"; exit 1; }
	@grep -E '^export ' $(CHECKS)/$(1)/export.log
endef

$(CHECKS)/ffu_slice/ffu_slice.v: $(CHECK_SCRIPTS) FORCE
	$(call export_level,ffu_slice,$(CHECK_SLICE_DB),$(CHECK_SLICE_SETUP))

$(CHECKS)/ffu_top/ffu_top.v: $(CHECK_SCRIPTS) FORCE
	$(call export_level,ffu_top,$(CHECK_TOP_DB),$(CHECK_TOP_SETUP))

check-exports: $(CHECKS)/ffu_slice/ffu_slice.v $(CHECKS)/ffu_top/ffu_top.v

# Estimates come one file a corner, an extraction one file for both. A
# level's own clock report estimates in its session, or reads the
# extraction.
ifeq ($(CHECK_PARASITICS),extract)
spef_of = $(CHECKS)/$(1)/$(1).spef
level_spef = $(CHECKS)/$(1)/$(1).spef
parasitics_text = extracted from the routed databases
else
spef_of = slow $(CHECKS)/$(1)/$(1)_slow.spef fast $(CHECKS)/$(1)/$(1)_fast.spef
level_spef =
parasitics_text = estimated from placement, no routing yet
endif

CHECK_FLAT_ENV = FFU_TOP_NETLIST=$(CHECKS)/ffu_top/ffu_top.v FFU_SLICE_NETLIST=$(CHECKS)/ffu_slice/ffu_slice.v \
  FFU_TOP_SPEF='$(call spef_of,ffu_top)' FFU_SLICE_SPEF='$(call spef_of,ffu_slice)' \
  FFU_PARASITICS='$(parasitics_text)' FFU_TOP_CONSTRAINTS=$(CHECK_TOP_CONSTRAINTS) \
  FFU_SOURCES='$(patsubst build/%,%,$(CHECK_TOP_DB))+$(patsubst build/%,%,$(CHECK_SLICE_DB))'

# $(1) job, $(2) log, $(3) environment, $(4) script
define run_check
	$(3) $(CHECK_PNR) $(4) > $(2) 2>&1; result=$$?; \
	grep -E '^$(1) ' $(2) || tail -n 20 $(2); \
	grep -hE '^(CHECK|FLOW) FAIL' $(2); \
	[ $$result -eq 0 ]
endef

# ==========================================================================
# Reports
# ==========================================================================

# One session a corner
flat-timing: check-exports scripts/report_flat_timing.tcl
	@status=0; \
	$(call run_check,flat-timing,$(CHECKS)/flat_timing_slow.log,$(CHECK_FLAT_ENV) FFU_CORNER=slow FFU_OUT=$(CHECKS)/flat,\
	  scripts/report_flat_timing.tcl) || status=1; \
	$(call run_check,flat-timing,$(CHECKS)/flat_timing_fast.log,$(CHECK_FLAT_ENV) FFU_CORNER=fast FFU_OUT=$(CHECKS)/flat,\
	  scripts/report_flat_timing.tcl) || status=1; \
	exit $$status

# Both levels and the flat design
clock-report: check-exports scripts/report_clock_tree.tcl
	@status=0; \
	$(call run_check,clock-report,$(CHECKS)/clock_ffu_slice.log,FFU_SCOPE=ffu_slice FFU_SETUP=$(CHECK_SLICE_SETUP) FFU_DATABASE=$(CHECK_SLICE_DB) \
	  FFU_SPEF=$(call level_spef,ffu_slice),\
	  scripts/report_clock_tree.tcl) || status=1; \
	$(call run_check,clock-report,$(CHECKS)/clock_ffu_top.log,FFU_SCOPE=ffu_top FFU_SETUP=$(CHECK_TOP_SETUP) FFU_DATABASE=$(CHECK_TOP_DB) \
	  FFU_SPEF=$(call level_spef,ffu_top) FFU_SLICE_VIEWS=$(CHECK_SLICE_VIEWS),\
	  scripts/report_clock_tree.tcl) || status=1; \
	$(call run_check,clock-report,$(CHECKS)/clock_flat.log,FFU_SCOPE=flat $(CHECK_FLAT_ENV),\
	  scripts/report_clock_tree.tcl) || status=1; \
	exit $$status

# Slice first, its counts feed the top
cell-mix: scripts/report_cell_mix.tcl scripts/report_common.tcl
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/cell_mix_slice.txt
	@status=0; \
	$(call run_check,cell-mix,$(CHECKS)/cell_mix_ffu_slice.log,\
	  FFU_BLOCK=ffu_slice FFU_SETUP=$(CHECK_SLICE_SETUP) FFU_DATABASE=$(CHECK_SLICE_DB) FFU_FIGURES=$(CHECKS)/cell_mix_slice.txt,\
	  scripts/report_cell_mix.tcl) || status=1; \
	$(call run_check,cell-mix,$(CHECKS)/cell_mix_ffu_top.log,\
	  FFU_BLOCK=ffu_top FFU_SETUP=$(CHECK_TOP_SETUP) FFU_DATABASE=$(CHECK_TOP_DB) FFU_FIGURES=$(CHECKS)/cell_mix_slice.txt,\
	  scripts/report_cell_mix.tcl) || status=1; \
	exit $$status

# ==========================================================================
# Scan shift
# ==========================================================================

SCAN_ENV = SIM_CMD='$(SCAN_SHIFT_SIM)' SCAN_WORK=$(CHECKS)/scan_shift \
  SCAN_SLICE_NETLIST=$(CHECKS)/ffu_slice/ffu_slice.v SCAN_TOP_NETLIST=$(CHECKS)/ffu_top/ffu_top.v \
  SCAN_SLICE_REPORT=$(CHECK_SLICE_CHAINS) SCAN_TOP_REPORT=$(CHECK_TOP_CHAINS)

SCAN_SOURCES := tests/scan_shift/run.sh tests/scan_shift/scan_chains.py

scan-shift: check-exports $(SCAN_SOURCES)
	@status=0; \
	for level in ffu_slice ffu_top assembled; do \
	  $(SCAN_ENV) tests/scan_shift/run.sh $$level || status=1; \
	done; \
	exit $$status

# One slice chain skips a flop in a copy of the netlist, and the check
# must then fail on that chain alone
scan-shift-bad: $(CHECKS)/ffu_slice/ffu_slice.v $(SCAN_SOURCES) tests/cases/scan_shift_break.py
	@$(SCAN_ENV) tests/scan_shift/run.sh ffu_slice --break $(SCAN_BROKEN_CHAIN)
