# Akure-MCE build
#
# Every result is rebuilt from the committed files into build/. The tools'
# own commands live in the make includes under tools/.

SHELL := /bin/bash
export PROJECT_DIR := $(CURDIR)

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tools/scanshift.mk
include tools/targets.mk
include tools/views.mk
include tools/stagger_layout.mk

.PHONY: all lint test model model-check check-floorplan signoff-quick signoff ir-maps ci

all: finish routed-def routed-timing

# Reference model and its trace checker
test:
	python3 -m pytest -q model/ scripts/

# Protocol models, outside CI
model:
	bash murphi/run.sh

# The bench's trace against the reference model
model-check: bench-trace
	@status=0; for log in $(BENCH_DIR)/*.log; do \
		case $$log in *build.log) continue;; esac; \
		echo "== $$log"; python3 model/check_trace.py --owt-entries 42 $$log > $$log.check || status=1; tail -1 $$log.check; \
	done; exit $$status

# Floorplan and scan targets on the placed design
check-floorplan: placed-def
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

# Function checks of the sign-off command, both configurations
signoff-quick:
	signoff run signoff/akure_mce.toml --only lock,design,bench --out build/signoff/quick_func
	signoff run signoff/akure_mce_shift.toml --only lock,design,bench --out build/signoff/quick_shift

# The whole sign-off of both configurations, one at a time, the project's own
# checks on the routed design, the IR maps of both runs and the hand-off views
signoff: finish routed-def
	signoff run signoff/akure_mce.toml -j $(THREADS)
	signoff run signoff/akure_mce_shift.toml -j $(THREADS)
	$(MAKE) routed-setup-check routed-clock-check check-targets stagger-routed stagger-routed-sweep scan-en-window scan-shift fourstate-routed ir-maps views

# IR-drop maps of both sign-off runs, from their own voltage files
IR_FUNC_RUN ?= build/signoff/akure_mce
IR_SHIFT_RUN ?= build/signoff/akure_mce_shift

ir-maps:
	python3 scripts/ir_map.py --signoff $(IR_FUNC_RUN) --out build/ir_maps --name func
	python3 scripts/ir_map.py --signoff $(IR_SHIFT_RUN) --out build/ir_maps --name shift

ci:
	bash .ci/run
