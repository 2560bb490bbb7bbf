# Targets that sign-off does not measure, on the routed and placed databases (laypnr)
# Include after flow.mk, which sets RESULTS.

TARGETS_DIR = $(PROJECT_DIR)/build/targets
TARGETS_ODB ?= $(RESULTS)/6_final.odb
TARGETS_PLACED_ODB ?= $(RESULTS)/3_place.odb
TARGETS_FLOORPLAN_ODB ?= $(RESULTS)/2_1_floorplan.odb

.PHONY: check-targets
check-targets:
	mkdir -p $(TARGETS_DIR)
	ODB_IN=$(TARGETS_ODB) DUMP_OUT=$(TARGETS_DIR)/akure_mce.dump \
		laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/targets_dump.tcl > $(TARGETS_DIR)/dump.log 2>&1 \
		|| (tail -20 $(TARGETS_DIR)/dump.log; exit 1)
	ODB_IN=$(TARGETS_PLACED_ODB) DUMP_OUT=$(TARGETS_DIR)/akure_mce_placed.dump \
		laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/targets_dump.tcl > $(TARGETS_DIR)/dump_placed.log 2>&1 \
		|| (tail -20 $(TARGETS_DIR)/dump_placed.log; exit 1)
	ODB_IN=$(TARGETS_FLOORPLAN_ODB) DUMP_OUT=$(TARGETS_DIR)/akure_mce_floorplan.dump \
		laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/targets_dump.tcl > $(TARGETS_DIR)/dump_floorplan.log 2>&1 \
		|| (tail -20 $(TARGETS_DIR)/dump_floorplan.log; exit 1)
	set -o pipefail; python3 $(PROJECT_DIR)/scripts/check_targets.py --dump $(TARGETS_DIR)/akure_mce.dump \
		--placed-dump $(TARGETS_DIR)/akure_mce_placed.dump --floorplan-dump $(TARGETS_DIR)/akure_mce_floorplan.dump \
		--pending $(PROJECT_DIR)/signoff/pending \
		--config $(PROJECT_DIR)/flow/config.mk | tee $(TARGETS_DIR)/check_targets.txt
