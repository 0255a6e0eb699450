# FUNCTIONAL ECO
# The patched RTL is synthesized from its copy under build/eco/src, and the
# partition's ECO stage edits release 1.2's routed database with the router.
ECO_PART := $(ECO)/xtc_partition
ECO_TOP := $(ECO)/placitas_xtc
ECO_PART_VIEWS := $(ECO_PART)/views/xtc_partition.lef \
  $(foreach corner,$(PART_CORNERS),$(ECO_PART)/views/xtc_partition_$(corner).lib)

ECO_PART_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_PART) PYTHON_EXE=$(PYTHON_EXE) \
  SYNTH_NETLIST_FILES=$(ECO_PART)/synth.v SDC_FILE=$(PART_SDC) SDC_SHIFT_FILE=$(PART_SHIFT_SDC) \
  ECO_START_DB=$(PART)/final.odb NUM_CORES=$(THREADS)

.PHONY: eco-synth eco-partition eco-gds-partition eco-views-partition
eco-synth: $(ECO_PART)/synth.v
eco-partition: $(ECO_PART)/final.odb
eco-gds-partition: $(ECO_PART)/final.gds
eco-views-partition: $(ECO_PART_VIEWS)

define eco_checksums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The synthesis script reads rtl/ and constraints/ from where it runs
$(ECO_PART)/synth.sum: $(ECO_SRC)/applied tools/synth.tcl FORCE
	$(eco_checksums)

$(ECO_PART)/synth.v: $(ECO_PART)/synth.sum
	rm -rf $(ECO_PART)/synth.v $(ECO_PART)/stages
	cd $(ECO_SRC) && $(SYNTH) $(CURDIR)/tools/synth.tcl partition $(CURDIR)/$(ECO_PART) \
	  > $(CURDIR)/$(ECO_PART)/synth.log 2>&1 || { tail -n 20 $(CURDIR)/$(ECO_PART)/synth.log; exit 1; }

$(ECO_PART)/8_function_eco.sum: $(PART)/final.odb $(ECO_PART)/synth.v $(PART_FLOW)/8_function_eco.tcl \
  flow/eco_patch.py flow/eco.tcl flow/gates.tcl $(PART_FLOW)/settings.tcl $(PART_SDC_ALL) FORCE
	$(eco_checksums)
$(ECO_PART)/7_finish.sum: $(ECO_PART)/6_eco.odb $(PART_FLOW)/7_finish.tcl $(PART_FLOW)/clock_report.tcl \
  $(PART_FLOW)/settings.tcl $(PART_SDC_ALL) FORCE
	$(eco_checksums)
$(ECO_PART)/gds.sum: $(ECO_PART)/final.def flow/gds_merge.py FORCE
	$(eco_checksums)
$(ECO_PART)/views.sum: $(ECO_PART)/final.odb $(ECO_PART)/final.spef $(PART_FLOW)/views.tcl \
  $(PART_FLOW)/settings.tcl $(PART_SDC_ALL) FORCE
	$(eco_checksums)

define eco_part_stage
	@mkdir -p $(ECO_PART)/logs
	$(ECO_PART_ENV) $(2) $(PNR) -exit $(PART_FLOW)/$(1).tcl > $(ECO_PART)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(ECO_PART)/logs/$(3).log; exit 1; }
endef

# The ECO stage writes 6_eco.odb, which the release's finishing stage fills,
# writes out and extracts
$(ECO_PART)/6_eco.odb $(ECO_PART)/6_eco.def &: $(ECO_PART)/8_function_eco.sum
	$(call eco_part_stage,8_function_eco,,8_function_eco)
	@sed -n '/^scene/,$$p' $(ECO_PART)/reports/eco.txt

$(ECO_PART)/final.odb $(ECO_PART)/final.def $(ECO_PART)/final.v $(ECO_PART)/final.spef &: $(ECO_PART)/7_finish.sum
	$(call eco_part_stage,7_finish,,7_finish)
	@grep -E "^worst slack|^tns|^Design area" $(ECO_PART)/logs/7_finish.log

$(ECO_PART)/final.gds: $(ECO_PART)/gds.sum
	$(PYTHON_EXE) flow/gds_merge.py $(ECO_PART)/final.def $@ > $(ECO_PART)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_PART)/logs/gds.log; exit 1; }

$(ECO_PART)/views/xtc_partition.lef $(ECO_PART)/views/xtc_partition_ss.lib &: $(ECO_PART)/views.sum
	@mkdir -p $(ECO_PART)/views
	$(call eco_part_stage,views,VIEW_CORNER=ss,views_ss)

$(ECO_PART)/views/xtc_partition_%.lib: $(ECO_PART)/views.sum
	@mkdir -p $(ECO_PART)/views
	$(call eco_part_stage,views,VIEW_CORNER=$*,views_$*)

# TOP
# The partition's new views need no change of the top's layout, so release
# 1.2's final DEF is carried over as it is. Its GDS is merged again with the
# ECO'd partition.
.PHONY: eco-top eco-gds-top
eco-top: $(ECO_TOP)/final.def
eco-gds-top: $(ECO_TOP)/final.gds

$(ECO_TOP)/final.def: $(TOP)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/gds.sum: $(ECO_TOP)/final.def $(ECO_PART)/final.gds $(ECO_PART)/views/xtc_partition.lef flow/gds_merge.py FORCE
	$(eco_checksums)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.sum
	@mkdir -p $(ECO_TOP)/logs
	$(PYTHON_EXE) flow/gds_merge.py $(ECO_TOP)/final.def $@ --macro-lef $(BANK_LEF) $(ECO_PART)/views/xtc_partition.lef \
	  --block-gds xtc_partition=$(ECO_PART)/final.gds --black-box fakeram_256x128 > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/logs/gds.log; exit 1; }

# FLOORPLAN AND SCAN CHECK
# The release's check on the ECO'd partition: the new register must be on a chain
.PHONY: eco-check-partition
eco-check-partition: $(ECO_PART)/check_floorplan.log

$(ECO_PART)/check.sum: $(ECO_PART)/final.def flow/check_floorplan.tcl $(PART_FLOW)/settings.tcl FORCE
	$(eco_checksums)

$(ECO_PART)/check_floorplan.log: $(ECO_PART)/check.sum
	LEVEL=partition STAGE=final DEF_FILE=$(ECO_PART)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -no_splash -threads 8 flow/check_floorplan.tcl > $@.run 2>&1 \
	  || { grep -E "^FAIL|Error" $@.run; exit 1; }
	@grep -E "utilization|passed|chains" $@.run
	@mv $@.run $@

# HAND-OFF
# The release's scripts on the top's unchanged layout, with the ECO'd
# partition's abstract and timing views; the partition's views and the GDS
# are the ECO'd ones
ECO_HANDOFF := $(ECO)/handoff
ECO_HANDOFF_SPEF := $(subst $(HANDOFF)/,$(ECO_HANDOFF)/,$(HANDOFF_SPEF))
ECO_HANDOFF_SDC := $(subst $(HANDOFF)/,$(ECO_HANDOFF)/,$(HANDOFF_SDC))
ECO_HANDOFF_LIBS := $(subst $(HANDOFF)/,$(ECO_HANDOFF)/,$(HANDOFF_LIBS))
ECO_HANDOFF_FILES := $(ECO_HANDOFF_SPEF) $(ECO_HANDOFF_SDC) $(ECO_HANDOFF_LIBS) \
  $(addprefix $(ECO_HANDOFF)/,placitas_xtc.lef placitas_xtc.gds placitas_xtc.v) \
  $(addprefix $(ECO_HANDOFF)/,xtc_partition.lef xtc_partition_ss.lib xtc_partition_tt.lib xtc_partition_ff.lib)
ECO_HANDOFF_ENV := $(subst build/xtc_partition/views/,$(ECO_PART)/views/,$(TOP_ENV)) \
  HANDOFF_DIR=$(ECO_HANDOFF) THREADS=$(THREADS)
ECO_HANDOFF_INPUTS := $(TOP)/final.odb $(ECO_HANDOFF)/placitas_xtc_ss.spef $(ECO_PART_VIEWS) \
  $(TOP_FLOW)/views.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC_ALL)

define eco_handoff_session
	@mkdir -p $(ECO_HANDOFF) $(ECO_TOP)/logs
	$(ECO_HANDOFF_ENV) $(3) $(PNR) -exit $(TOP_FLOW)/$(1).tcl > $(ECO_TOP)/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/logs/$(2).log; exit 1; }
endef

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_FILES)
	$(call handoff_checks,$(ECO_HANDOFF),$(ECO_HANDOFF_SDC))

$(ECO_HANDOFF_SPEF) &: $(TOP)/final.def $(ECO_PART)/views/xtc_partition.lef flow/top/handoff_spef.tcl flow/top/settings.tcl
	@mkdir -p $(ECO_HANDOFF) $(ECO_TOP)/logs
	$(ECO_HANDOFF_ENV) openroad -exit -no_init -no_splash flow/top/handoff_spef.tcl > $(ECO_TOP)/logs/handoff_spef.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/logs/handoff_spef.log; exit 1; }

$(ECO_HANDOFF)/placitas_xtc.%.sdc: $(TOP)/final.odb $(ECO_HANDOFF)/placitas_xtc_ss.spef $(ECO_PART_VIEWS) \
  $(TOP_FLOW)/handoff_sdc.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC_ALL)
	$(call eco_handoff_session,handoff_sdc,handoff_sdc_$*,VIEW_MODE=$*)

$(ECO_HANDOFF)/placitas_xtc.lef $(ECO_HANDOFF)/placitas_xtc_func_ss.lib &: $(ECO_HANDOFF_INPUTS)
	$(call eco_handoff_session,views,handoff_func_ss,VIEW_MODE=func VIEW_CORNER=ss)

$(ECO_HANDOFF)/placitas_xtc_%.lib: $(ECO_HANDOFF_INPUTS)
	$(call eco_handoff_session,views,handoff_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

$(ECO_HANDOFF)/placitas_xtc.gds: $(ECO_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/placitas_xtc.v: $(TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/xtc_partition%: $(ECO_PART)/views/xtc_partition%
	@mkdir -p $(@D)
	cp $< $@
