SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_THREADS ?= 4

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TESTS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v

.PHONY: all test model-test cases cases-check bench-sources bench lint signoff-ci early signoff signoff-checks signoff-run own-checks picture clean

all: test

# TESTS
test: model-test bench

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py --output tests/cases

cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --output build/cases
	diff -r -q tests/cases build/cases

# BENCH
# The bench in tb/ is the specification's and stays as it is. Its patch (tests/bench.patch)
# runs a comma-separated list of cases in one simulation and gives the four-state bench a
# RATE packet, and make applies it to a copy.
BENCH_DIR = build/testbench
BENCH_TB = $(BENCH_DIR)/tb/dmr_tb.sv

$(BENCH_DIR)/patched: $(wildcard tb/*.sv tb/models/*.v) tests/bench.patch
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	cp -r tb $(BENCH_DIR)/
	patch -p1 -s -d $(BENCH_DIR) --no-backup-if-mismatch < tests/bench.patch
	touch $@

bench-sources: $(BENCH_DIR)/patched

build/bench/Vdmr_tb: $(BENCH_DIR)/patched $(RTL) $(MODELS)
	mkdir -p build/bench
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dmr_tb -Mdir build/bench/obj -o ../Vdmr_tb \
	  $(BENCH_TB) $(MODELS) $(RTL) > build/bench/build.log 2>&1 || (tail -40 build/bench/build.log; exit 1)

bench: build/bench/Vdmr_tb
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	  if timeout 120 build/bench/Vdmr_tb +test=$$test > build/bench/$$test.log 2>&1 && \
	     [ "$$(grep -v "^- " build/bench/$$test.log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "bench $$test: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "bench $$test: FAIL"; tail -5 build/bench/$$test.log; \
	  fi; \
	  grep '^FIGURE' build/bench/$$test.log || true; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

lint:
	$(VERILATOR) --lint-only -Wall --top-module dmr $(MODELS) $(RTL)

# SIGN-OFF
signoff-ci: bench-sources
	signoff run signoff/dmr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

early:
	signoff run signoff/dmr.toml --early build/flow/results/asap7/dmr/ci/3_place.odb --out build/signoff/early

# The whole flow to GDS and the ECO stage's rounds build the database that is handed off,
# and signoff-checks signs it off. Sign-off reads no view, so it runs beside the views and the
# own checks, with its output in build/signoff-run.log. Each check runs even when an earlier
# one fails, and the target fails if any of them did.
HANDOFF = SCAN_STATED=doc/interface.rst FOURSTATE_TB=$(BENCH_DIR)/tb/fourstate_tb.sv

signoff:
	$(MAKE) -f flow.mk synth floorplan place cts route final
	$(MAKE) -f flow.mk eco
	$(MAKE) signoff-checks

signoff-checks: bench-sources
	@failed=0; mkdir -p build; \
	echo "signoff-run: started beside the views and own checks, log build/signoff-run.log"; \
	$(MAKE) signoff-run > build/signoff-run.log 2>&1 & run=$$!; \
	{ $(MAKE) -j3 views $(HANDOFF) && $(MAKE) -k own-checks $(HANDOFF); } || failed=1; \
	wait $$run || failed=1; \
	tail -45 build/signoff-run.log; \
	exit $$failed

signoff-run:
	signoff run signoff/dmr.toml --record --out build/signoff/dmr

own-checks: checks check-floorplan

# The README's picture, from the layout that is handed off. PICTURE_START names the DEF of an
# earlier database, whose cells are left unmarked so that an ECO's new cells stand out.
PICTURE_RESULTS ?= build/flow/results/asap7/dmr/eco
PICTURE_START ?=
picture:
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(PICTURE_RESULTS)/6_final.def \
	  $(PICTURE_RESULTS)/6_final.gds $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef runs/route.png \
	  $(PICTURE_START)

-include flow.mk
include checks.mk
include views.mk
include power.mk

clean:
	rm -rf build/bench build/cases
