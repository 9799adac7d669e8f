# ==========================================================================
# eco.mk : fanout ECO of release 1.1 on the routed levels of release 1.0
# ==========================================================================
# Included after the stage rules, before the hand-off's. Release 1.0 is
# built by the stages above, unchanged, and each ECO starts from its
# level's final database.

.PHONY: eco eco-slice eco-top eco-slice-views eco-top-views

SLICE_ECO := build/ffu_slice_fanout
TOP_ECO   := build/ffu_top_fanout

ECO_LIB    := flow/eco/common.tcl constraints/ffu.fanout.sdc $(TOOL_HOOKS)
ECO_SCRIPT := flow/eco/fanout.tcl
ECO_VIEWS  := flow/eco/views.tcl

# $(1) level, $(2) ECO folder, $(3) step (fanout or views_NAME), $(4) script
define run_eco
	@mkdir -p $(2)/logs
	@echo "$(1) $(3) (ECO) started"
	@start=$$(date +%s); \
	FFU_BLOCK=$(1) FFU_STAGE=$(3) FFU_BUILD=$(2) FFU_START=$(DIR_$(1))/final.odb \
	  FFU_SLICE_VIEWS=$(SLICE_ECO)/views \
	  $(PNR) -exit -no_init -threads $(TOOL_THREADS) $(4) > $(2)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(2)/logs/$(3).log; echo "$(1) $(3) (ECO) failed"; exit 1; }; \
	echo "$(1) $(3) (ECO) done in $$(( $$(date +%s) - start )) s"; \
	grep -hE '^(fanout|timing final|  (slow|fast) setup|route fanout|area final)' $(2)/logs/$(3).log || true
endef

# --------------------------------------------------------------------------
# Slice
# --------------------------------------------------------------------------

$(SLICE_ECO)/final.sum: $(ECO_SCRIPT) $(ECO_LIB) $(SLICE)/final.odb $(SLICE_SDC) $(SLICE_SETUP) FORCE
	$(stamp)

$(SLICE_ECO)/final.odb: $(SLICE_ECO)/final.sum
	$(call run_eco,ffu_slice,$(SLICE_ECO),fanout,$(ECO_SCRIPT))

$(eval $(call gds_rule,ffu_slice,$(SLICE_LEFS),,$(SLICE_ECO)))

$(SLICE_ECO)/views/views.sum: $(ECO_VIEWS) $(ECO_LIB) $(SLICE_ECO)/final.odb $(SLICE_SDC) $(SLICE_SETUP) FORCE
	$(stamp)

$(SLICE_ECO)/views/ffu_slice.lef: $(SLICE_ECO)/views/views.sum
	$(call run_eco,ffu_slice,$(SLICE_ECO),views_lef,$(ECO_VIEWS))

$(SLICE_ECO)/views/ffu_slice_%.lib: $(SLICE_ECO)/views/views.sum
	$(call run_eco,ffu_slice,$(SLICE_ECO),views_$*,$(ECO_VIEWS))

SLICE_ECO_VIEWS := $(addprefix $(SLICE_ECO)/views/,ffu_slice.lef ffu_slice_SS.lib ffu_slice_TT.lib ffu_slice_FF.lib)

eco-slice: $(SLICE_ECO)/final.odb $(SLICE_ECO)/final/ffu_slice.gds
eco-slice-views: $(SLICE_ECO_VIEWS)

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

# The top's database holds the slice abstract of release 1.0, so the ECO
# stops unless the slice's new abstract is the same.
$(TOP_ECO)/final.sum: $(ECO_SCRIPT) $(ECO_LIB) $(TOP)/final.odb $(TOP_SDC) $(TOP_SETUP) $(SLICE_ECO_VIEWS) FORCE
	$(stamp)

$(TOP_ECO)/final.odb: $(TOP_ECO)/final.sum
	@cmp -s $(VIEWS)/ffu_slice.lef $(SLICE_ECO)/views/ffu_slice.lef \
	  || { echo "the slice abstract changed in its ECO, so the top's database no longer matches it"; exit 1; }
	$(call run_eco,ffu_top,$(TOP_ECO),fanout,$(ECO_SCRIPT))

$(eval $(call gds_rule,ffu_top,$(TOP_LEFS),$(SLICE_ECO)/final/ffu_slice.gds,$(TOP_ECO)))

$(TOP_ECO)/views/views.sum: $(ECO_VIEWS) $(ECO_LIB) $(TOP_ECO)/final.odb $(TOP_SDC) $(TOP_SETUP) $(SLICE_ECO_VIEWS) FORCE
	$(stamp)

$(TOP_ECO)/views/ffu_top.lef: $(TOP_ECO)/views/views.sum
	$(call run_eco,ffu_top,$(TOP_ECO),views_lef,$(ECO_VIEWS))

$(TOP_ECO)/views/ffu_top_%.lib: $(TOP_ECO)/views/views.sum
	$(call run_eco,ffu_top,$(TOP_ECO),views_$*,$(ECO_VIEWS))

TOP_ECO_VIEWS := $(addprefix $(TOP_ECO)/views/,ffu_top.lef ffu_top_SS.lib ffu_top_TT.lib ffu_top_FF.lib)

eco-top: $(TOP_ECO)/final.odb $(TOP_ECO)/final/ffu_top.gds
eco-top-views: $(TOP_ECO_VIEWS)

eco: eco-slice eco-slice-views eco-top eco-top-views
