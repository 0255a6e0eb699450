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
