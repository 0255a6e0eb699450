SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_OUT ?= build/scan
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The netlists under test; another file may be named to see the check fail
SCAN_PARTITION_NETLIST ?= build/signoff/xtc_partition/layout/final.v
SCAN_TOP_NETLIST ?= build/signoff/placitas_xtc/layout/final.v

# Spare cells of each level's final layout, left out of the chains. The partition's list applies under every
# partition instance of the top, and a layout without spares still needs its file, empty.
SCAN_SPARES_PARTITION ?= build/xtc_partition/spares_final.list
SCAN_SPARES_TOP ?= build/placitas_xtc/spares_final.list
SCAN_TOP_SPARE_ARGS = --spares $(SCAN_SPARES_TOP) --block-spares xtc_partition $(SCAN_SPARES_PARTITION)

.PHONY: scan-sim scan-sim-partition scan-sim-top
scan-sim: scan-sim-partition scan-sim-top

# CELL MODELS
# The kit models only the RVT cells: the LVT and SLVT copies are renamed, without the primitives that
# the RVT files already define, and the file that defines them is read first because the flops
# instantiate them without names. Flop outputs get 0.1 ns so that a zero-delay clock tree settles
# before any register changes
$(SCAN_OUT)/models/cells.f:
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v; do \
	  name=$$(basename $$file); \
	  sed -E 's/^(\s*buf) \((QN?), (int_fwire_IQN?)\);/\1 #0.1 (\2, \3);/' $$file > $(@D)/$$name; \
	  for vt in L SL; do \
	    sed -E -e '/^primitive /,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' \
	      $(@D)/$$name > $(@D)/$${name/_RVT_/_$${vt}VT_}; \
	  done; \
	done
	grep -q "buf #0.1 (QN, int_fwire_IQN)" $(@D)/asap7sc7p5t_SEQ_RVT_*.v
	ls $(@D)/asap7sc7p5t_INVBUF_RVT_*.v > $@.new
	ls $(@D)/asap7sc7p5t_*.v | grep -v _INVBUF_RVT_ >> $@.new
	mv $@.new $@

# Trace the chains, then shift. The trace writes the chain table and the DUT instance, and a chain that
# it cannot follow is failed by the testbench after the shift. $(5) names the spare lists
define scan_sim
	rm -rf $(SCAN_OUT)/$(1)/run
	mkdir -p $(SCAN_OUT)/$(1)/run
	set -o pipefail; python3 tests/scan/chains.py --top $(2) --out $(SCAN_OUT)/$(1)/run $(5) $(3) \
	  | tee $(SCAN_OUT)/$(1)/run/chains.txt
	{ cat $(SCAN_OUT)/models/cells.f; echo $(4) $(3) tests/scan/scan_tb.sv; } | tr ' ' '\n' | sed '/^$$/d' \
	  > $(SCAN_OUT)/$(1)/run/files.f
	poppy sim -f $(SCAN_OUT)/$(1)/run/files.f +incdir+$(SCAN_OUT)/$(1)/run --top scan_tb -nospecify \
	  --seed $(SCAN_SEED) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  > $(SCAN_OUT)/$(1)/run/sim.log 2>&1; status=$$?; \
	  grep -E "^ *(chain|[0-9]+ )|on no chain|SCAN (PASS|FAIL)" $(SCAN_OUT)/$(1)/run/sim.log; \
	  grep -q "^SCAN PASS" $(SCAN_OUT)/$(1)/run/sim.log || status=1; \
	  grep -qE "SCAN (PASS|FAIL)" $(SCAN_OUT)/$(1)/run/sim.log || tail -n 20 $(SCAN_OUT)/$(1)/run/sim.log; \
	  exit $$status
endef

scan-sim-partition: $(SCAN_OUT)/models/cells.f $(SCAN_PARTITION_NETLIST)
	$(call scan_sim,partition,xtc_partition,$(SCAN_PARTITION_NETLIST),,--spares $(SCAN_SPARES_PARTITION))

# The partitions run as their own final netlist, and the banks as their model
scan-sim-top: $(SCAN_OUT)/models/cells.f $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
	$(call scan_sim,top,placitas_xtc,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),tb/fakeram_256x128.sv,$(SCAN_TOP_SPARE_ARGS))
