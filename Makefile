SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_THREADS ?= 4

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TESTS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v

.PHONY: all test model-test cases cases-check bench lint signoff-ci early signoff signoff-base signoff-run own-checks picture clean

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
build/bench/Vdmr_tb: tb/dmr_tb.sv $(RTL) $(MODELS)
	mkdir -p build/bench
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dmr_tb -Mdir build/bench/obj -o ../Vdmr_tb \
	  tb/dmr_tb.sv $(MODELS) $(RTL) > build/bench/build.log 2>&1 || (tail -40 build/bench/build.log; exit 1)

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
signoff-ci:
	signoff run signoff/dmr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

early:
	signoff run signoff/dmr.toml --early build/flow/results/asap7/dmr/ci/3_place.odb --out build/signoff/early

# The whole flow to GDS and the base's ECO rounds rebuild release 1.1's final database, and
# release 1.2's functional ECO then runs on it. The base is signed off again only when its
# final database differs from release 1.1's. Sign-off of the ECO reads no view, so it runs
# beside the views and the own checks, with its output in build/signoff-run.log; the views
# and checks read the ECO's layout, which is the one handed off. Each check runs even when
# an earlier one fails, and the target fails if any of them did.
RELEASE_1_1_MD5 = 19925d469a790eefbd3668c58710a36e
BASE_FINAL = build/flow/results/asap7/dmr/eco/6_final.odb
RATE_FINAL = build/flow/results/asap7/dmr/rate_eco
RATE_HANDOFF = VIEWS_RESULTS=$(RATE_FINAL) CHECK_RESULTS=$(RATE_FINAL) FLOORPLAN_DB=$(abspath $(RATE_FINAL))/6_final.odb \
	SCAN_STATED=doc/interface.rst FOURSTATE_TB=$(RATE_DIR)/tb/fourstate_tb.sv FOURSTATE_FILES="$(RATE_RTL)"

signoff:
	$(MAKE) -f flow.mk synth floorplan place cts route final
	$(MAKE) -f flow.mk eco
	$(MAKE) rate-sources rate-synth rate-eco
	@failed=0; mkdir -p build; \
	if [ "$$(md5sum < $(BASE_FINAL) | cut -d' ' -f1)" = "$(RELEASE_1_1_MD5)" ]; then \
	  echo "signoff: the base's final database is release 1.1's (md5 $(RELEASE_1_1_MD5))"; \
	else \
	  echo "signoff: the base's final database differs from release 1.1's, log build/signoff-base.log"; \
	  $(MAKE) signoff-base > build/signoff-base.log 2>&1 || failed=1; \
	  tail -45 build/signoff-base.log; \
	fi; \
	echo "signoff-run: started beside the views and own checks, log build/signoff-run.log"; \
	$(MAKE) signoff-run > build/signoff-run.log 2>&1 & run=$$!; \
	{ $(MAKE) -j3 views $(RATE_HANDOFF) && $(MAKE) -k own-checks $(RATE_HANDOFF); } || failed=1; \
	wait $$run || failed=1; \
	tail -45 build/signoff-run.log; \
	exit $$failed

signoff-base:
	signoff run signoff/dmr.toml --record --out build/signoff/dmr

signoff-run:
	signoff run signoff/dmr_rate.toml --record --out build/signoff/dmr_rate

own-checks: checks check-floorplan

# The README's picture, from the layout that is handed off, with the ECO's cells marked
PICTURE_RESULTS ?= build/flow/results/asap7/dmr/rate_eco
PICTURE_START ?= build/flow/results/asap7/dmr/eco/6_final.def
picture:
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(PICTURE_RESULTS)/6_final.def \
	  $(PICTURE_RESULTS)/6_final.gds $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef runs/route.png \
	  $(PICTURE_START)

-include flow.mk
include checks.mk
include views.mk
include power.mk
include rate.mk

clean:
	rm -rf build/bench build/cases
