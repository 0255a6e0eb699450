EQ_SPACE := $(subst ,, )
EQ_COMMA := ,

EQ_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT,\
  $(EQ_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQ_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQ_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQ_NLDM)/fakeram_256x128.lib

# The netlist under proof; another file may be named to see the check fail
EQ_PARTITION_NETLIST ?= build/xtc_partition/synth.v
EQ_TOP_NETLIST ?= build/placitas_xtc/synth.v

.PHONY: eq-partition eq-top

eq-partition: $(EQ_PARTITION_NETLIST)
	$(call prove,xtc_partition,$<,core_clk pix_clk)

eq-top: $(EQ_TOP_NETLIST)
	$(call prove,placitas_xtc,$<,core_clk reg_clk pix_clk0 pix_clk1 pix_clk2 pix_clk3)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder of
# build/DESIGN/eq with its inputs copied one folder below. Several clocks need control_rule off, and
# scan_en is held at 0 as in functional mode
define prove
	rm -rf build/$(1)/eq
	mkdir -p build/$(1)/eq/in
	cp $(2) build/$(1)/eq/in/synth.v
	cp build/$(1)/ref.v build/$(1)/ref.v.boxes build/$(1)/eq/in/
	cp -r build/$(1)/stages build/$(1)/eq/in/stages
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(foreach clock,$(3),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: 8"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > build/$(1)/eq/job.yaml
	cd "$$(realpath build/$(1)/eq)" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 2 eqcheck.out; exit $$status
endef

