# Tool commands and the targets that run them.

SYNTH  := gatesyn
PNR    := laypnr
SIM    := poppy
EQUIV  := eqcheck

include tools/synth.mk
include tools/eq.mk
include tools/sim.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/checks.mk
include tools/scan.mk
include tools/handoff.mk

# The four commands must be installed; a missing one fails the caller
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
