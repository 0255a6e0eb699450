SIM_OUT ?= build/sim
SIM_TOP := placitas_xtc_tb
SIM_LIST := tb/placitas_xtc_tb.f
# The bench's list predates the clock gates: their wrapper and the gate's model are added here
SIM_EXTRA := rtl/clock_gate.sv tests/models/icg.sv
SIM_SOURCES := $(RTL_ALL) $(wildcard tb/*.sv) $(SIM_LIST) $(SIM_EXTRA)
SIM_THREADS ?= 4
SIM_PERIOD ?= 0.8889
SIM_TIMEOUT ?= 1800

# Runs as name:seed, the same as the sign-off bench
SIM_RUNS ?= workload:1 resets:2 reset_min:3 lms:4 regload:5 swap:6 disable:7 realign:8 edges:9 \
  dither:10 core_reset:11 joins:12

# These runs start from random register and memory contents
SIM_RANDOM_START ?= reset_min edges
SIM_XCHECK_RUNS ?= workload:1 resets:2

SIM_VERILATOR := $(SIM_OUT)/verilator/V$(SIM_TOP)

.PHONY: sim sim-verilator sim-xcheck sim-build-verilator
sim-build-verilator: $(SIM_VERILATOR)

$(SIM_VERILATOR): $(SIM_SOURCES)
	@mkdir -p $(SIM_OUT)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique -j $(SIM_THREADS) \
	  -f $(SIM_LIST) $(SIM_EXTRA) --top $(SIM_TOP) -Mdir $(SIM_OUT)/verilator > $(SIM_OUT)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(SIM_OUT)/verilator/build.log; exit 1; }

# Run every name:seed of $(2) with command $(3) and extra options $(4) (random start) and $(5)
# (four-state start); a run passes when it exits 0, prints BENCH PASS and no BENCH FAIL. $(1) names
# the logs
define sim_runs
	@mkdir -p $(SIM_OUT)/logs
	@pass=0; fail=0; \
	for run in $(2); do \
	  name=$${run%%:*}; seed=$${run##*:}; \
	  case " $(SIM_RANDOM_START) " in *" $$name "*) extra="$(4)";; *) extra="$(5)";; esac; \
	  extra=$${extra//SEED/$$seed}; \
	  log=$(SIM_OUT)/logs/$(1)-$$name.log; \
	  start=$$(date +%s); \
	  timeout $(SIM_TIMEOUT) $(3) $$extra +test=$$name +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    pass=$$((pass + 1)); verdict=PASS; \
	  else fail=$$((fail + 1)); verdict=FAIL; fi; \
	  printf '%-11s %-4s %4d s  %s\n' $$name $$verdict $$(( $$(date +%s) - start )) \
	    "$$(grep -m1 -E '^FIGURE|^ERROR' $$log)"; \
	done; \
	echo "$(1): $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
endef

sim-verilator: $(SIM_VERILATOR)
	$(call sim_runs,verilator,$(SIM_RUNS),$(SIM_VERILATOR),+verilator+rand+reset+2 +verilator+seed+SEED,)

sim:
	$(call sim_runs,poppy,$(SIM_RUNS),$(SIM) sim -f $(SIM_LIST) $(SIM_EXTRA) --timescale 1ns/1ps --top $(SIM_TOP) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_OUT)/poppy,\
	  --seed SEED --two-state=random:SEED --two-state-module placitas_xtc,--seed SEED)

# Four states from an all-X start: no control output may be X or Z after the resets, and no
# pixel may be X while valid
sim-xcheck:
	$(call sim_runs,xcheck,$(SIM_XCHECK_RUNS),$(SIM) sim -f $(SIM_LIST) $(SIM_EXTRA) --timescale 1ns/1ps \
	  --top $(SIM_TOP) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --cache $(SIM_OUT)/poppy,--seed SEED,--seed SEED)
