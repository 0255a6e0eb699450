SYNTH_RTL := $(wildcard rtl/*.sv)
SIZING_TAPS := 5 7 9

.PHONY: synth-partition synth-top sizing

synth-partition: build/xtc_partition/synth.v
synth-top: build/placitas_xtc/synth.v

# One run writes the netlist, the reference for equivalence, the stages, the reports and the counts
define synthesize
	rm -rf $(2)/synth.v $(2)/stages $(2)/counts.txt
	mkdir -p $(2)
	gatesyn tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 || { tail -n 20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-04[0-4]" $(2)/synth.log || true
endef

build/xtc_partition/synth.v: tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/xtc_partition.*.sdc)
	$(call synthesize,partition,$(@D))

build/placitas_xtc/synth.v: tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/placitas_xtc.*.sdc)
	$(call synthesize,top,$(@D))

# SIZING
# Each run reads a copy of the package with TAPS changed; the package in rtl/ is never touched
sizing: $(foreach taps,$(SIZING_TAPS),build/sizing/taps$(taps)/xtc_partition/counts.txt build/sizing/taps$(taps)/placitas_xtc/counts.txt)

build/sizing/taps%/xtc_pkg.sv: rtl/xtc_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int TAPS *= *)[0-9]+;/\1$*;/' $< > $@
	grep -Eq "localparam int TAPS *= *$*;" $@

build/sizing/taps%/xtc_partition/counts.txt: build/sizing/taps%/xtc_pkg.sv tools/synth.tcl $(SYNTH_RTL)
	$(call synthesize,partition,$(@D),$<)

build/sizing/taps%/placitas_xtc/counts.txt: build/sizing/taps%/xtc_pkg.sv tools/synth.tcl $(SYNTH_RTL)
	$(call synthesize,top,$(@D),$<)
