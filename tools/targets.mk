# Targets that sign-off does not measure, on the routed database (laypnr)
# Include after flow.mk, which sets RESULTS.

TARGETS_DIR = $(PROJECT_DIR)/build/targets
TARGETS_ODB ?= $(RESULTS)/6_final.odb

.PHONY: check-targets
check-targets:
	mkdir -p $(TARGETS_DIR)
	ODB_IN=$(TARGETS_ODB) DUMP_OUT=$(TARGETS_DIR)/akure_mce.dump \
		laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/targets_dump.tcl > $(TARGETS_DIR)/dump.log 2>&1 \
		|| (tail -20 $(TARGETS_DIR)/dump.log; exit 1)
	set -o pipefail; python3 $(PROJECT_DIR)/scripts/check_targets.py --dump $(TARGETS_DIR)/akure_mce.dump \
		--config $(PROJECT_DIR)/flow/config.mk | tee $(TARGETS_DIR)/check_targets.txt
