# HAND-OFF VIEWS
# The block's constraints, abstract and timing views, written by the router
# from the final layout and the hand-off parasitics, one session for each
# mode and corner
HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/placitas_xtc_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/placitas_xtc.$(mode).sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/placitas_xtc_$(mode)_$(corner).lib))
HANDOFF_VIEW_INPUTS := $(TOP)/final.odb $(HANDOFF)/placitas_xtc_ss.spef $(PARTITION_LIB) \
  $(subst _ss.lib,_tt.lib,$(PARTITION_LIB)) $(PARTITION_FAST_LIB) $(TOP_FLOW)/views.tcl $(TOP_FLOW)/settings.tcl \
  $(TOP_SDC_ALL)
HANDOFF_ENV := $(TOP_ENV) HANDOFF_DIR=$(HANDOFF) THREADS=$(THREADS)

# Run SCRIPT with the router and SETTINGS, its log kept beside the layout's
define handoff_session
	@mkdir -p $(HANDOFF) $(TOP)/logs
	$(HANDOFF_ENV) $(3) $(PNR) -exit $(TOP_FLOW)/$(1).tcl > $(TOP)/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/$(2).log; exit 1; }
endef

$(HANDOFF)/placitas_xtc.%.sdc: $(TOP)/final.odb $(HANDOFF)/placitas_xtc_ss.spef $(PARTITION_LIB) \
  $(TOP_FLOW)/handoff_sdc.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC_ALL)
	$(call handoff_session,handoff_sdc,handoff_sdc_$*,VIEW_MODE=$*)

# The abstract comes with the functional slow view
$(HANDOFF)/placitas_xtc.lef $(HANDOFF)/placitas_xtc_func_ss.lib &: $(HANDOFF_VIEW_INPUTS)
	$(call handoff_session,views,handoff_func_ss,VIEW_MODE=func VIEW_CORNER=ss)

$(HANDOFF)/placitas_xtc_%.lib: $(HANDOFF_VIEW_INPUTS)
	$(call handoff_session,views,handoff_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

# CLOCK INSERTION
# The flow's clock report on the final layout with the hand-off parasitics,
# as a table for the integration notes
.PHONY: clock-insertion
clock-insertion: $(TOP)/final.odb $(TOP)/final.def $(HANDOFF)/placitas_xtc_ss.spef $(PARTITION_LIB) $(PARTITION_FAST_LIB)
	$(call handoff_session,handoff_clocks,handoff_clocks,CLOCK_TABLE=doc/generated/clock_insertion.rst)
	@cat doc/generated/clock_insertion.rst
