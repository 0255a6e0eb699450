CHECK_THREADS ?= 4
CHECK_OUT ?= build/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The sign-off runs whose layout and parasitics are checked; other folders of the same form may be named
CHECK_PARTITION_RUN ?= build/signoff/xtc_partition
CHECK_TOP_RUN ?= build/signoff/placitas_xtc
CHECK_SDC_DIR ?= constraints

# Spare cells of each level's final layout, which the timing and clock checks leave out. A layout without
# spares still needs its file, empty.
CHECK_SPARES_PARTITION ?= build/xtc_partition/spares_final.list
CHECK_SPARES_TOP ?= build/placitas_xtc/spares_final.list

CHECK_ENV := PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_RUN=$(CHECK_PARTITION_RUN) TOP_RUN=$(CHECK_TOP_RUN) \
  CHECK_SDC_DIR=$(CHECK_SDC_DIR) SPARES_PARTITION=$(CHECK_SPARES_PARTITION) SPARES_TOP=$(CHECK_SPARES_TOP)
LAYOUT_TOOL := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
TIMING_TOOL := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: checks checks-partition checks-top checks-flat
checks: checks-partition checks-top checks-flat

# Run one script and show its report. A check passes only if the tool ends with 0 and its last line
# starts with PASS. $(1) level, $(2) script, $(3) report name, $(4) tool, $(5) settings
define check
	@mkdir -p $(CHECK_OUT)/$(1)
	@$(CHECK_ENV) CHECK_LEVEL=$(1) $(5) $(4) flow/checks/$(2).tcl > $(CHECK_OUT)/$(1)/$(3).log 2>&1; \
	  status=$$?; \
	  if [ $(2) = timing ]; then tail -n 2 $(CHECK_OUT)/$(1)/$(3).log | sed 's/^\(PASS\|FAIL\) timing, /  /'; \
	  else grep -vE '^(\[INFO|\[WARNING|Warning|Loaded|$$)' $(CHECK_OUT)/$(1)/$(3).log; fi; \
	  tail -n 1 $(CHECK_OUT)/$(1)/$(3).log | grep -q '^PASS' || status=1; \
	  echo "$$status $(3)" >> $(CHECK_OUT)/$(1)/verdicts
endef

# Each mode is timed for setup at SS and for hold at FF, one session each
define timing
	@echo "Timing, $(1): result, level, mode, corner, check, WNS, TNS, worst slack (ps)"
	$(call check,$(1),timing,timing_func_SS,$(TIMING_TOOL),CHECK_MODE=func CHECK_CORNER=SS)
	$(call check,$(1),timing,timing_func_FF,$(TIMING_TOOL),CHECK_MODE=func CHECK_CORNER=FF)
	$(call check,$(1),timing,timing_shift_SS,$(TIMING_TOOL),CHECK_MODE=shift CHECK_CORNER=SS)
	$(call check,$(1),timing,timing_shift_FF,$(TIMING_TOOL),CHECK_MODE=shift CHECK_CORNER=FF)
endef

# Every check of the level must have run and passed; $(2) is how many there are
define verdict
	@[ "$$(wc -l < $(CHECK_OUT)/$(1)/verdicts)" -eq $(2) ] || { echo "FAIL $(1): not all $(2) checks ran"; exit 1; }
	@if grep -qv '^0 ' $(CHECK_OUT)/$(1)/verdicts; then \
	  grep -v '^0 ' $(CHECK_OUT)/$(1)/verdicts | sed "s|^[0-9]* |FAIL $(1): |; s|$$|, see $(CHECK_OUT)/$(1)|"; exit 1; \
	fi
	@echo "PASS $(1): $(2) checks"
endef

checks-partition:
	@rm -rf $(CHECK_OUT)/partition
	$(call check,partition,hold_buffers,hold_buffers,$(LAYOUT_TOOL))
	$(call check,partition,slvt_share,slvt_share,$(LAYOUT_TOOL))
	$(call check,partition,utilization,utilization,$(LAYOUT_TOOL))
	$(call check,partition,clock_tree,clock_tree,$(TIMING_TOOL),CHECK_MODE=func CHECK_CORNER=SS)
	$(call timing,partition)
	$(call verdict,partition,8)

checks-top:
	@rm -rf $(CHECK_OUT)/top
	$(call check,top,hold_buffers,hold_buffers,$(LAYOUT_TOOL))
	$(call check,top,slvt_share,slvt_share,$(LAYOUT_TOOL))
	$(call check,top,utilization,channels,$(LAYOUT_TOOL))
	$(call verdict,top,3)

# Both levels' final netlists and parasitics, the partitions read into their four instances
checks-flat:
	@rm -rf $(CHECK_OUT)/flat
	$(call check,flat,clock_tree,clock_tree,$(TIMING_TOOL),CHECK_MODE=func CHECK_CORNER=SS)
	$(call check,flat,schedule,skew_schedule,$(TIMING_TOOL),CHECK_MODE=func CHECK_CORNER=SS)
	$(call timing,flat)
	$(call verdict,flat,6)
