PART := build/xtc_partition
PART_FLOW := flow/partition
PART_SDC := constraints/xtc_partition.func.sdc
PART_SDC_ALL := $(wildcard constraints/xtc_partition.*.sdc)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

PART_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PART) \
  SYNTH_NETLIST_FILES=$(PART)/synth.v SDC_FILE=$(PART_SDC)

.PHONY: floorplan-partition place-partition picture-partition check-partition views-partition FORCE

floorplan-partition: $(PART)/1_floorplan.odb
place-partition: $(PART)/4_place.odb
picture-partition: $(PART)/4_place.png
check-partition: $(PART)/check_floorplan.log
views-partition: $(PART)/views/xtc_partition.lef

# INPUT CONTENT
# Each stage depends on a list of its inputs' checksums, which is rewritten
# only when one of them changes, so that a new timestamp alone redoes nothing
define part_checksums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run STAGE with the router, its log kept beside the results
define part_stage
	@mkdir -p $(PART)/logs
	$(PART_ENV) $(PNR) -exit $(PART_FLOW)/$(1).tcl > $(PART)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(PART)/logs/$(1).log; exit 1; }
endef

$(PART)/1_floorplan.sum: $(PART)/synth.v $(PART_FLOW)/1_floorplan.tcl $(PART_FLOW)/settings.tcl FORCE
	$(part_checksums)
$(PART)/2_pdn.sum: $(PART)/1_floorplan.odb $(PART_FLOW)/2_pdn.tcl $(PART_FLOW)/settings.tcl FORCE
	$(part_checksums)
$(PART)/3_scan_swap.sum: $(PART)/2_pdn.odb $(PART_FLOW)/3_scan_swap.tcl $(PART_FLOW)/settings.tcl FORCE
	$(part_checksums)
$(PART)/4_place.sum: $(PART)/3_scan_swap.odb $(PART_FLOW)/4_place.tcl $(PART_FLOW)/settings.tcl \
  $(PART_SDC_ALL) FORCE
	$(part_checksums)
$(PART)/picture.sum: $(PART)/4_place.def $(PART_FLOW)/picture.tcl FORCE
	$(part_checksums)
$(PART)/check.sum: $(PART)/4_place.def flow/check_floorplan.tcl $(PART_FLOW)/settings.tcl FORCE
	$(part_checksums)
$(PART)/views.sum: $(PART)/4_place.odb $(PART_FLOW)/views.tcl $(PART_FLOW)/settings.tcl $(PART_SDC_ALL) FORCE
	$(part_checksums)

# STAGES
$(PART)/1_floorplan.odb $(PART)/1_floorplan.def &: $(PART)/1_floorplan.sum
	$(call part_stage,1_floorplan)

$(PART)/2_pdn.odb $(PART)/2_pdn.def &: $(PART)/2_pdn.sum
	$(call part_stage,2_pdn)

$(PART)/3_scan_swap.odb $(PART)/3_scan_swap.def &: $(PART)/3_scan_swap.sum
	$(call part_stage,3_scan_swap)

$(PART)/4_place.odb $(PART)/4_place.def &: $(PART)/4_place.sum
	$(call part_stage,4_place)
	@grep -E "^(tns|wns) max|^Design area|capture insertion|Percentage drop" $(PART)/logs/4_place.log

# PICTURE AND CHECK
# Pictures are drawn by OpenROAD, which reads the DEF, not the router's database
$(PART)/4_place.png: $(PART)/picture.sum
	DEF_FILE=$(PART)/4_place.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 8 $(PART_FLOW)/picture.tcl > $(PART)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(PART)/logs/picture.log; exit 1; }

$(PART)/check_floorplan.log: $(PART)/check.sum
	LEVEL=partition DEF_FILE=$(PART)/4_place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -no_splash -threads 8 flow/check_floorplan.tcl > $@.run 2>&1 \
	  || { grep -E "^FAIL|Error" $@.run; exit 1; }
	@grep -E "utilization|passed" $@.run
	@mv $@.run $@

# VIEWS FOR THE TOP
# One session a corner; the SDC is read without its driving cells
$(PART)/views/xtc_partition.lef $(PART)/views/xtc_partition_ss.lib &: $(PART)/views.sum
	@mkdir -p $(PART)/views
	$(call part_stage,views)
