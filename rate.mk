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
