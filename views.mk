FLOW_HOME ?= /opt/orfs/flow
VIEWS_DIR ?= build/views
VIEWS_RESULTS ?= build/flow/results/asap7/dmr/eco
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_THREADS ?= 4

# Parasitics that the models and the SDC's reference pin are timed with. Empty means wires
# estimated from placement, for a database that is not routed yet, and then no SPEF view.
VIEWS_SPEF ?= $(VIEWS_DIR)/dmr_typ.spef

VIEWS_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_LOG = $(VIEWS_DIR)/logs/$(notdir $@).log
views_run = mkdir -p $(VIEWS_DIR)/logs; start=$$SECONDS; \
  $(1) > $(VIEWS_LOG) 2>&1 || { tail -20 $(VIEWS_LOG); exit 1; }; \
  echo "views: $@ written in $$((SECONDS - start)) s, log $(VIEWS_LOG)"

views_corner_slow = SS
views_corner_typ = TT
views_corner_fast = FF
VIEWS_SPEF_FILES = $(VIEWS_DIR)/dmr_slow.spef $(VIEWS_DIR)/dmr_typ.spef $(VIEWS_DIR)/dmr_fast.spef
VIEWS_SDC_FILES = dmr_func.sdc dmr_shift.sdc

.PHONY: views
.DELETE_ON_ERROR:

views: $(addprefix $(VIEWS_DIR)/,dmr.lef dmr.v $(VIEWS_SDC_FILES) dmr_slow.lib dmr_typ.lib dmr_fast.lib) \
       $(if $(VIEWS_GDS),$(VIEWS_DIR)/dmr.gds) $(if $(VIEWS_SPEF),$(VIEWS_SPEF_FILES))
	$(if $(VIEWS_GDS),,@echo "views: no GDS given, so $(VIEWS_DIR)/dmr.gds is not written")
	$(if $(VIEWS_SPEF),,@echo "views: no SPEF given, so the models rest on estimated wires and no SPEF is written")

$(VIEWS_DIR)/dmr.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# The abstract must leave the northeast keep-out open on M1 to M4, so it is checked
# before it counts as made.
$(VIEWS_DIR)/dmr.lef: $(VIEWS_DB) scripts/views_abstract.tcl scripts/check_abstract.tcl
	@$(call views_run,VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views_abstract.tcl)
	VIEWS_DB=$(VIEWS_DB) ABSTRACT_LEF=$@ $(VIEWS_OPENROAD) scripts/check_abstract.tcl

$(VIEWS_DIR)/dmr.v: $(VIEWS_DB) scripts/views_netlist.tcl
	@$(call views_run,VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views_netlist.tcl)

# One session per mode
$(addprefix $(VIEWS_DIR)/,$(VIEWS_SDC_FILES)): $(VIEWS_DIR)/dmr_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) \
    constraints/dmr_%.sdc constraints/dmr_ports.sdc scripts/views_sdc.tcl scripts/corner_libs.tcl
	@$(call views_run,VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=constraints/dmr_$*.sdc \
	  VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views_sdc.tcl)

# One session per corner, since with several corners loaded the models mix them
$(VIEWS_DIR)/dmr_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) constraints/dmr_views.sdc scripts/views_model.tcl \
                        scripts/corner_libs.tcl
	@$(call views_run,VIEWS_CORNER=$(views_corner_$*) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_SDC=constraints/dmr_views.sdc VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views_model.tcl)

# Extracted from the routed database with the kit's rules, as the flow's final report does
$(VIEWS_SPEF_FILES) &: $(VIEWS_DB) scripts/views_spef.tcl
	@$(call views_run,VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUTS="$(VIEWS_SPEF_FILES)" \
	  $(VIEWS_OPENROAD) scripts/views_spef.tcl)
