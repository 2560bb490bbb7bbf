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

.PHONY: all lint test model model-check check-floorplan floorplan-picture signoff-quick signoff ir-maps ci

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

# The README's floorplan picture, from the placed DEF
floorplan-picture: placed-def
	python3 scripts/floorplan_picture.py --def $(PLACED_DEF) --out doc/floorplan.png

# Function checks of the sign-off command, both configurations
signoff-quick:
	signoff run signoff/akure_mce.toml --only lock,design,bench --out build/signoff/quick_func
	signoff run signoff/akure_mce_shift.toml --only lock,design,bench --out build/signoff/quick_shift

# The whole sign-off of both configurations, side by side, then the project's
# own checks on the routed design, the IR maps of both runs and the hand-off
# views. The shift configuration's shift audit is the longest part: about
# 2.7 h on run 38's machine and some 5 h or more on run 39's, against a
# time-out of 4 h, so a whole run takes about 4 h to 5.5 h. The runs write their
# figures into runs/signoff.csv (--record), so that the record follows the
# database they judged; the shift run starts later so that the two runs'
# peaks of memory do not meet.
SIGNOFF_SHIFT_THREADS ?= 6

signoff: finish routed-def
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/akure_mce.toml -j $(THREADS) --record > build/signoff/akure_mce.log 2>&1 & func=$$!; \
	sleep 1200; \
	signoff run signoff/akure_mce_shift.toml -j $(SIGNOFF_SHIFT_THREADS) --record > build/signoff/akure_mce_shift.log 2>&1 & shift=$$!; \
	wait $$func || status=1; wait $$shift || status=1; \
	tail -1 build/signoff/akure_mce.log build/signoff/akure_mce_shift.log; \
	$(MAKE) routed-setup-check routed-clock-check check-targets stagger-routed stagger-routed-sweep scan-en-window scan-shift fourstate-routed views \
		|| status=1; \
	exit $$status

# IR-drop maps of both sign-off runs, from their own voltage files
ir-maps: views-ir-maps

ci:
	bash .ci/run
