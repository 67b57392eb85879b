# RELEASE 1.2: RATE TERM
# The rate term is a functional ECO on the final database of release 1.1. The RTL and
# bench patches in eco/rate are applied to copies under build/rate, and the copies are
# synthesised with the base's settings for the equivalence check.
RATE_DIR = build/rate
RATE_RTL = $(addprefix $(RATE_DIR)/,$(RTL))
RATE_TB = $(RATE_DIR)/tb/dmr_tb.sv
RATE_PATCHES = eco/rate/rtl.patch eco/rate/tb.patch
RATE_TESTS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("eco/rate/design.json"))["bench"]["plusargs"]))')
RATE_RESULTS = build/flow/results/asap7/dmr

.PHONY: rate-sources rate-bench rate-lint rate-synth rate-signoff-ci rate-early

$(RATE_DIR)/patched: $(RTL) $(wildcard tb/*.sv tb/models/*.v) $(RATE_PATCHES)
	rm -rf $(RATE_DIR)/rtl $(RATE_DIR)/tb
	mkdir -p $(RATE_DIR)
	cp -r rtl tb $(RATE_DIR)/
	for patch in $(RATE_PATCHES); do \
	  patch -p1 -s -d $(RATE_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

rate-sources: $(RATE_DIR)/patched

# BENCH ON THE PATCHED RTL
$(RATE_DIR)/bench/Vdmr_tb: $(RATE_DIR)/patched
	mkdir -p $(RATE_DIR)/bench
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dmr_tb -Mdir $(RATE_DIR)/bench/obj -o ../Vdmr_tb \
	  $(RATE_TB) $(addprefix $(RATE_DIR)/,$(MODELS)) $(RATE_RTL) > $(RATE_DIR)/bench/build.log 2>&1 || \
	  (tail -40 $(RATE_DIR)/bench/build.log; exit 1)

rate-bench: $(RATE_DIR)/bench/Vdmr_tb
	@passed=0; failed=0; \
	for test in $(RATE_TESTS); do \
	  if timeout 120 $(RATE_DIR)/bench/Vdmr_tb +test=$$test > $(RATE_DIR)/bench/$$test.log 2>&1 && \
	     [ "$$(grep -v "^- " $(RATE_DIR)/bench/$$test.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "rate bench $$test: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "rate bench $$test: FAIL"; tail -5 $(RATE_DIR)/bench/$$test.log; \
	  fi; \
	done; \
	echo "rate bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

rate-lint: $(RATE_DIR)/patched
	$(VERILATOR) --lint-only -Wall --top-module dmr $(addprefix $(RATE_DIR)/,$(MODELS)) $(RATE_RTL)

# SYNTHESIS
rate-synth: $(RATE_DIR)/patched
	$(MAKE) -f flow.mk FLOW_VARIANT=rate VERILOG_FILES="$(abspath $(RATE_RTL))" synth

# CI
rate-signoff-ci: $(RATE_DIR)/patched
	signoff run signoff/dmr_rate.toml --only lock,design,bench,mutants,coverage --out build/signoff/rate-ci

rate-early: rate-synth
	signoff run signoff/dmr_rate.toml --early $(RATE_RESULTS)/rate/1_2_yosys.v --out build/signoff/rate-early

# ECO
# The ECO edits the base's final database in OpenROAD processes of three kinds: the edit
# (eco/rate/eco.tcl), which holds the timer and the base's SPEF, the route of the nets without
# wires (flow/eco_route.tcl), which loads no timing data, and the timing step
# (eco/rate/timing.tcl), which extracts the routed result. Where the routed result misses a
# hold target, the repair step adds buffers, and the route and timing steps run again.
# The variant then finishes as the base's ECO does. RATE_ECO_START names another start
# database, with its 6_final.odb and 6_final.spef, and RATE_ECO_VARIANT another variant.
RATE_ECO_START ?= $(RATE_RESULTS)/eco
RATE_ECO_VARIANT ?= rate_eco
RATE_ECO_ROUNDS ?= 3
RATE_ECO_THREADS ?= 4
RATE_ROUTE_THREADS ?= 8
RATE_ROUTE_FALLBACK_GB ?= 46
RATE_ECO_RESULTS = $(FLOW_WORK)/results/asap7/dmr/$(RATE_ECO_VARIANT)
RATE_ECO_OBJECTS = $(FLOW_WORK)/objects/asap7/dmr/$(RATE_ECO_VARIANT)
rate_flow = $(ORFS) FLOW_VARIANT=$(RATE_ECO_VARIANT) NUM_CORES=$(1) \
	ECO_ODB=$(abspath $(RATE_ECO_START))/6_final.odb \
	ECO_SLOW_SPEF=$(abspath $(RATE_ECO_START))/6_final.spef ECO_FAST_SPEF=$(abspath $(RATE_ECO_START))/6_final.spef \
	ECO_BASE_NETLIST=$(abspath $(RATE_RESULTS))/base/1_2_yosys.v \
	ECO_PATCHED_NETLIST=$(abspath $(RATE_RESULTS))/rate/1_2_yosys.v \
	ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L ECO_ISOLATION_BUFFER=BUFx4_ASAP7_75t_L
rate_route = $(call rate_flow,$(RATE_ROUTE_THREADS)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	RUN_LOG_NAME_STEM=5_eco_route_$(1) ECO_ROUTE_FALLBACK_GB=$(RATE_ROUTE_FALLBACK_GB) \
	ECO_ROUTE_INPUT=$(RATE_ECO_RESULTS)/5_eco.odb ECO_ROUTE_OUTPUT=$(RATE_ECO_RESULTS)/6_1_fill.odb
rate_timing = $(call rate_flow,$(RATE_ECO_THREADS)) run RUN_SCRIPT=$(CURDIR)/eco/rate/timing.tcl \
	RUN_LOG_NAME_STEM=5_eco_$(1)_$(2) ECO_STEP=$(1) ECO_ROUND=$(2)

.PHONY: rate-eco

rate-eco: $(RATE_ECO_START)/6_final.odb $(RATE_ECO_START)/6_final.spef $(RATE_RESULTS)/base/1_2_yosys.v \
	  $(RATE_RESULTS)/rate/1_2_yosys.v
	rm -f $(RATE_ECO_RESULTS)/6_final.* $(RATE_ECO_RESULTS)/6_1_fill.odb $(RATE_ECO_OBJECTS)/eco_rate_repair.txt \
	  $(FLOW_WORK)/reports/asap7/dmr/$(RATE_ECO_VARIANT)/eco_rate_timing.rpt
	$(call rate_flow,$(RATE_ECO_THREADS)) run RUN_SCRIPT=$(CURDIR)/eco/rate/eco.tcl RUN_LOG_NAME_STEM=5_eco
	for round in $$(seq 1 $(RATE_ECO_ROUNDS)); do \
	  $(call rate_route,$$round) || exit 1; \
	  $(call rate_timing,timing,$$round) || exit 1; \
	  [ -f $(RATE_ECO_OBJECTS)/eco_rate_repair.txt ] || break; \
	  if [ $$round -eq $(RATE_ECO_ROUNDS) ]; then \
	    echo "rate-eco: hold targets still missed after $$round rounds, see $(RATE_ECO_OBJECTS)/eco_rate_repair.txt"; \
	    exit 1; \
	  fi; \
	  $(call rate_timing,repair,$$round) || exit 1; \
	done
	$(call rate_flow,$(RATE_ROUTE_THREADS)) do-6_report do-gds
	cp $(RATE_ECO_RESULTS)/6_1_fill.sdc $(RATE_ECO_RESULTS)/6_final.sdc
