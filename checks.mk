FLOW_HOME ?= /opt/orfs/flow
# The checks read the design after the ECO stage, which is the one handed off.
CHECK_RESULTS ?= build/flow/results/asap7/dmr/eco
CHECK_THREADS ?= 2

PINS_DB ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_DB ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= SS FF
VT_DB ?= $(CHECK_RESULTS)/6_final.odb
SCAN_NETLIST ?= $(CHECK_RESULTS)/6_final.v
FOURSTATE_FILES ?=
PAIR_LIB_SLOW ?= $(or $(VIEWS_DIR),build/views)/dmr_slow.lib
PAIR_LIB_FAST ?= $(or $(VIEWS_DIR),build/views)/dmr_fast.lib
VIEWS_DB ?= $(or $(VIEWS_RESULTS),$(CHECK_RESULTS))/6_final.odb
VIEWS_SPEF ?= $(or $(VIEWS_DIR),build/views)/dmr_typ.spef
VIEWS_SDC ?= constraints/dmr_views.sdc
VIEWS_LIB_SS ?= $(or $(VIEWS_DIR),build/views)/dmr_slow.lib
VIEWS_LIB_TT ?= $(or $(VIEWS_DIR),build/views)/dmr_typ.lib
VIEWS_LIB_FF ?= $(or $(VIEWS_DIR),build/views)/dmr_fast.lib

CHECK_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA = sta -no_init -no_splash -exit

# Stops the recipe when a file that a check reads is missing.
check_input = test -f $(1) || { echo "$@: $(1) does not exist (set $(2) to another file)"; exit 1; }

.PHONY: checks check-pins check-clock check-vt check-fourstate check-scan check-pair check-views

checks: check-pins check-clock check-vt check-fourstate check-scan check-pair check-views

check-pins:
	@$(call check_input,$(PINS_DB),PINS_DB)
	PINS_INPUT=$(PINS_DB) $(CHECK_OPENROAD) scripts/check_pins.tcl

# Every corner and mode runs before the verdict, so that one miss does not hide another.
check-clock:
	@$(call check_input,$(CLOCK_DB),CLOCK_DB)
	@$(if $(CLOCK_SPEF),$(call check_input,$(CLOCK_SPEF),CLOCK_SPEF))
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=constraints/dmr_$$mode.sdc CLOCK_CORNER=$$corner \
	      $(CHECK_OPENROAD) scripts/check_clock.tcl || failed=1; \
	  done; \
	done; \
	exit $$failed

check-vt:
	@$(call check_input,$(VT_DB),VT_DB)
	VT_INPUT=$(VT_DB) $(CHECK_OPENROAD) scripts/check_vt.tcl

check-fourstate:
	scripts/check_fourstate.sh $(FOURSTATE_FILES)

check-scan:
	@$(call check_input,$(SCAN_NETLIST),SCAN_NETLIST)
	FLOW_HOME=$(FLOW_HOME) scripts/check_scan.sh $(SCAN_NETLIST)

# Setup at the slow corner and hold at the fast one, each in its own session
check-pair:
	@$(call check_input,$(PAIR_LIB_SLOW),PAIR_LIB_SLOW)
	@$(call check_input,$(PAIR_LIB_FAST),PAIR_LIB_FAST)
	@failed=0; \
	PAIR_LIB=$(PAIR_LIB_SLOW) PAIR_ANALYSIS=setup $(CHECK_STA) scripts/check_pair.tcl || failed=1; \
	PAIR_LIB=$(PAIR_LIB_FAST) PAIR_ANALYSIS=hold $(CHECK_STA) scripts/check_pair.tcl || failed=1; \
	exit $$failed

# The macro is timed in OpenROAD and each view in OpenSTA, one corner per session.
check-views:
	@$(call check_input,$(VIEWS_DB),VIEWS_DB)
	@$(if $(VIEWS_SPEF),$(call check_input,$(VIEWS_SPEF),VIEWS_SPEF))
	@$(call check_input,$(VIEWS_LIB_SS),VIEWS_LIB_SS)
	@$(call check_input,$(VIEWS_LIB_TT),VIEWS_LIB_TT)
	@$(call check_input,$(VIEWS_LIB_FF),VIEWS_LIB_FF)
	@failed=0; \
	for view in SS:$(VIEWS_LIB_SS) TT:$(VIEWS_LIB_TT) FF:$(VIEWS_LIB_FF); do \
	  corner=$${view%%:*}; \
	  VIEWS_CORNER=$$corner VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC) \
	    $(CHECK_OPENROAD) scripts/check_views.tcl && \
	  VIEWS_CORNER=$$corner VIEWS_LIB=$${view#*:} $(CHECK_STA) scripts/check_views.tcl || failed=1; \
	done; \
	exit $$failed

# FIGURES FOR THE INTEGRATION NOTES
# Worst port slack by group and the scan_enable slack, in each mode at each corner, on the
# final database with the sign-off's extraction of that corner, and the port arcs and clk
# capacitance of the models. Written to $(PORT_FIGURES).
PORTS_DB ?= $(CHECK_RESULTS)/6_final.odb
PORTS_SPEF_DIR ?= build/signoff/dmr/parasitics
PORT_FIGURES ?= build/port-figures.txt
.PHONY: port-figures
port-figures:
	@$(call check_input,$(PORTS_DB),PORTS_DB)
	@for corner in SS TT FF; do $(call check_input,$(PORTS_SPEF_DIR)/$$corner.spef,PORTS_SPEF_DIR); done
	@$(call check_input,$(PAIR_LIB_SLOW),PAIR_LIB_SLOW)
	@mkdir -p $(dir $(PORT_FIGURES)); rm -f $(PORT_FIGURES) $(PORT_FIGURES).*; failed=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    PORTS_DB=$(PORTS_DB) PORTS_SPEF=$(PORTS_SPEF_DIR)/$$corner.spef PORTS_SDC=constraints/dmr_$$mode.sdc \
	      PORTS_CORNER=$$corner $(CHECK_OPENROAD) scripts/port_slack.tcl > $(PORT_FIGURES).$$mode.$$corner 2>&1 \
	      || { echo "port-figures: $$mode $$corner failed, see $(PORT_FIGURES).$$mode.$$corner"; failed=1; }; \
	    grep -E '^(port|enable)_slack ' $(PORT_FIGURES).$$mode.$$corner >> $(PORT_FIGURES); \
	  done; \
	done; \
	$(or $(PYTHON_EXE),python3) scripts/model_arcs.py $(PAIR_LIB_SLOW) $(VIEWS_LIB_TT) $(PAIR_LIB_FAST) >> $(PORT_FIGURES) || failed=1; \
	cat $(PORT_FIGURES); exit $$failed
