# HAND-OFF VIEWS
# The block's GDS, abstract, timing views (one router session a corner),
# netlist, parasitics and constraints, collected in one folder
HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff

.PHONY: handoff
handoff: $(TOP)/final.gds $(TOP)/final.odb $(TOP)/final.v $(TOP)/final.spef
	@mkdir -p $(HANDOFF) $(TOP)/logs
	for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_ENV) VIEW_CORNER=$$corner VIEWS_DIR=$(HANDOFF) $(PNR) -exit $(TOP_FLOW)/views.tcl \
	    > $(TOP)/logs/handoff_$$corner.log 2>&1 || { tail -n 20 $(TOP)/logs/handoff_$$corner.log; exit 1; }; \
	done
	cp $(TOP)/final.gds $(HANDOFF)/placitas_xtc.gds
	cp $(TOP)/final.v $(HANDOFF)/placitas_xtc.v
	cp $(TOP)/final.spef $(HANDOFF)/placitas_xtc.spef
	cp constraints/placitas_xtc.*.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
