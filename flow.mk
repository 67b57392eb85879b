FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow

# The platform assigns DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 has no scan twin, so every flop must come out of synthesis as DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts grt route final place-check check-floorplan ci-place

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

place-check: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

# CI
# The CI variant is placed only as far as its checks and the early sign-off need. Global
# placement runs without its timing and routability passes, and flow/ci_place.tcl then
# legalizes the cells without resizing them. Ten of the 15 cores go to the placement,
# and the rest serve the tests and the RTL sign-off beside it.
CI_THREADS ?= 10
CI_FLOW = $(ORFS) FLOW_VARIANT=ci NUM_CORES=$(CI_THREADS) GPL_TIMING_DRIVEN=0 \
	GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1

.PHONY: ci-check-place ci-check-floorplan

ci-place:
	$(CI_FLOW) 3_3_place_gp
	$(CI_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ci_place.tcl RUN_LOG_NAME_STEM=3_ci_place

ci-check-place:
	$(CI_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place

ci-check-floorplan:
	$(CI_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# ECO
# The ECO is a variant of its own that starts from the routed base and its SPEF, then
# finishes as the base does. ORFS would copy the final SDC from 5_route.sdc, which the
# variant lacks, and the recipe copies the ECO's own SDC instead. The ECO first swaps cells
# between the L and SL flavours, which keeps every wire. Where that is not enough, it adds
# a few slew and hold buffers and removes the wires of their nets and neighbours. A round
# runs in three steps, each an OpenROAD process of its own: the edit (flow/eco.tcl) with
# the timer and both SPEF corners, the route of the nets without wires
# (flow/eco_route.tcl), which loads no timing data, and the timing step, which extracts
# the routed result and reports it. The route holds every untouched net and frees held nets
# around each violation that remains, and its checker compares with the round's routed
# start (ECO_ODB). When its passes (ECO_ROUTE_PASSES) do not converge, it routes the whole
# design in a process of its own, about 44 GB on 8 threads, and only with
# ECO_ROUTE_FALLBACK_GB available, so the hold cap stays at 16: the first release 1.1 run
# needed 8, the old cap.
ECO_BASE ?= $(FLOW_WORK)/results/asap7/dmr/base
ECO_THREADS ?= 8
ECO_MAX_BUFFERS ?= 4
ECO_MAX_HOLD_BUFFERS ?= 16
ECO_FIRST = $(FLOW_WORK)/results/asap7/dmr/eco1
ECO_RESULTS = $(FLOW_WORK)/results/asap7/dmr/eco
eco_flow = $(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_THREADS) \
	ECO_ODB=$(2)/6_final.odb ECO_SLOW_SPEF=$(2)/6_final.spef ECO_FAST_SPEF=$(2)/6_final.spef \
	ECO_MAX_BUFFERS=$(ECO_MAX_BUFFERS) ECO_SLEW_BUFFER=BUFx6f_ASAP7_75t_L \
	ECO_MAX_HOLD_BUFFERS=$(ECO_MAX_HOLD_BUFFERS) ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L
eco_round = $(call eco_flow,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco && \
	$(call eco_flow,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route \
	  ECO_ROUTE_INPUT=$(FLOW_WORK)/results/asap7/dmr/$(1)/5_eco.odb \
	  ECO_ROUTE_OUTPUT=$(FLOW_WORK)/results/asap7/dmr/$(1)/6_1_fill.odb && \
	$(call eco_flow,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco_timing ECO_STEP=timing

.PHONY: eco

# The stage runs twice. Rerouting the neighbours of a new buffer moved another endpoint
# 0.4 ps under hold on the closure run, so a second round starts from the first round's
# extracted result (variant eco1) and writes the variant eco that is handed off.
eco: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef
	$(call eco_round,eco1,$(ECO_BASE))
	$(call eco_flow,eco1,$(ECO_BASE)) do-6_report
	$(call eco_round,eco,$(ECO_FIRST))
	$(call eco_flow,eco,$(ECO_FIRST)) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
