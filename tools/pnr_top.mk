TOP := build/placitas_xtc
TOP_FLOW := flow/top
TOP_SDC := constraints/placitas_xtc.func.sdc
TOP_SDC_ALL := $(wildcard constraints/placitas_xtc.*.sdc)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BANK_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
BANK_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
PARTITION_LEF ?= build/xtc_partition/views/xtc_partition.lef
PARTITION_LIB ?= build/xtc_partition/views/xtc_partition_ss.lib

TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports \
  SYNTH_NETLIST_FILES=$(TOP)/synth.v SDC_FILE=$(TOP_SDC) \
  ADDITIONAL_LEFS="$(BANK_LEF) $(PARTITION_LEF)" ADDITIONAL_LIBS="$(BANK_LIB) $(PARTITION_LIB)"

.PHONY: floorplan-top place-top picture-top check-top FORCE

floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/4_place.odb
picture-top: $(TOP)/4_place.png
check-top: $(TOP)/check_floorplan.log

# INPUT CONTENT
# Each stage depends on a list of its inputs' checksums, which is rewritten
# only when one of them changes, so that a new timestamp alone redoes nothing
define top_checksums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run STAGE with the router, its log kept beside the results
define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(PNR) -exit $(TOP_FLOW)/$(1).tcl > $(TOP)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/$(1).log; exit 1; }
endef

$(TOP)/1_floorplan.sum: $(TOP)/synth.v $(PARTITION_LEF) $(PARTITION_LIB) \
  $(TOP_FLOW)/1_floorplan.tcl $(TOP_FLOW)/settings.tcl FORCE
	$(top_checksums)
$(TOP)/2_pdn.sum: $(TOP)/1_floorplan.odb $(TOP_FLOW)/2_pdn.tcl $(TOP_FLOW)/settings.tcl FORCE
	$(top_checksums)
$(TOP)/3_scan_swap.sum: $(TOP)/2_pdn.odb $(TOP_FLOW)/3_scan_swap.tcl $(TOP_FLOW)/settings.tcl FORCE
	$(top_checksums)
$(TOP)/4_place.sum: $(TOP)/3_scan_swap.odb $(TOP_FLOW)/4_place.tcl $(TOP_FLOW)/settings.tcl \
  $(TOP_SDC_ALL) FORCE
	$(top_checksums)
$(TOP)/picture.sum: $(TOP)/4_place.def $(TOP_FLOW)/picture.tcl FORCE
	$(top_checksums)
$(TOP)/check.sum: $(TOP)/4_place.def flow/check_floorplan.tcl $(TOP_FLOW)/settings.tcl FORCE
	$(top_checksums)

# STAGES
$(TOP)/1_floorplan.odb $(TOP)/1_floorplan.def &: $(TOP)/1_floorplan.sum
	$(call top_stage,1_floorplan)

$(TOP)/2_pdn.odb $(TOP)/2_pdn.def &: $(TOP)/2_pdn.sum
	$(call top_stage,2_pdn)

$(TOP)/3_scan_swap.odb $(TOP)/3_scan_swap.def &: $(TOP)/3_scan_swap.sum
	$(call top_stage,3_scan_swap)

$(TOP)/4_place.odb $(TOP)/4_place.def &: $(TOP)/4_place.sum
	$(call top_stage,4_place)
	@grep -E "^(tns|wns) max|^Design area|Percentage drop" $(TOP)/logs/4_place.log

# PICTURE AND CHECK
# Pictures are drawn by OpenROAD, which reads the DEF, not the router's database
$(TOP)/4_place.png: $(TOP)/picture.sum
	$(TOP_ENV) DEF_FILE=$(TOP)/4_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 8 $(TOP_FLOW)/picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/picture.log; exit 1; }

$(TOP)/check_floorplan.log: $(TOP)/check.sum
	$(TOP_ENV) LEVEL=top DEF_FILE=$(TOP)/4_place.def \
	  openroad -exit -no_init -no_splash -threads 8 flow/check_floorplan.tcl > $@.run 2>&1 \
	  || { grep -E "^FAIL|Error" $@.run; exit 1; }
	@grep -E "utilization|passed" $@.run
	@mv $@.run $@
