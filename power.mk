POWER_DB ?= build/flow/results/asap7/dmr/base/4_cts.odb
POWER_PARASITICS ?=
POWER_THREADS ?= 4

.PHONY: power-estimate power-groups

# Parasitics follow the stage unless given: placement estimates up to the clock tree,
# global routes for 5_*, and the SPEF beside a 6_* database.
power-estimate:
	POWER_THREADS=$(POWER_THREADS) FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) \
	  scripts/power_estimate.sh $(POWER_DB) $(POWER_PARASITICS)

# Groups another per-instance table, such as sign-off's power/instances.tsv, by the units
# map that an estimate wrote for the same database. Sign-off's table is in watts.
POWER_UNITS ?= build/power/eco_6_final/units.tsv
POWER_NAME_COLUMN ?= instance
POWER_COLUMN ?= total_w
POWER_SPLIT_COLUMNS ?= internal_w,switching_w,leakage_w
POWER_UNIT ?= W
power-groups:
	@test -n "$(POWER_TABLE)" || { echo "power-groups: set POWER_TABLE to a per-instance table"; exit 1; }
	$(or $(PYTHON),python3) scripts/power_groups.py $(POWER_TABLE) --name-column $(POWER_NAME_COLUMN) \
	  --power-column $(POWER_COLUMN) --split-columns $(POWER_SPLIT_COLUMNS) --power-unit $(POWER_UNIT) \
	  --units $(POWER_UNITS) --limits signoff/dmr.limits.toml
