FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow

# The platform assigns DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 has no scan twin, so every flop must come out of synthesis as DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts route final place-check check-floorplan ci-place

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

place-check: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

# CI runs its own variant without timing-driven global placement, which takes most of
# the half hour of a full placement and changes none of the checks.
CI_FLOW = $(ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0

ci-place:
	$(CI_FLOW) place
	$(CI_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl
	$(CI_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

# ECO
# The ECO is a variant of its own that starts from the routed base and its SPEF, then
# finishes as the base does. ORFS would copy the final SDC from 5_route.sdc, which the
# variant lacks, and the recipe copies the ECO's own SDC instead. Nets that the ECO
# changes are repaired on placement estimates, and setup repair keeps 5 ps for their
# new routes.
ECO_BASE ?= $(FLOW_WORK)/results/asap7/dmr/base
ECO_ODB ?= $(ECO_BASE)/6_final.odb
ECO_SPEF ?= $(ECO_BASE)/6_final.spef
ECO_THREADS ?= 4
ECO_RESULTS = $(FLOW_WORK)/results/asap7/dmr/eco
ECO_FLOW = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) SETUP_SLACK_MARGIN=5 \
	ECO_ODB=$(ECO_ODB) ECO_SLOW_SPEF=$(ECO_SPEF) ECO_FAST_SPEF=$(ECO_SPEF)

.PHONY: eco

eco: $(ECO_ODB) $(ECO_SPEF)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
