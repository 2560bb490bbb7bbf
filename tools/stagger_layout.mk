# Stagger steps at the flops of the routed layout, timed by laypnr in shift mode
#
#   make stagger-routed   clock arrival of every stagger group at FF and SS, and the step check
#   make scan-en-window   every path from scan_en timed in its tester window, shift and capture at FF and SS

STAGGER_LAYOUT_DIR      ?= build/stagger_layout
STAGGER_LAYOUT_ODB      ?= build/flow/results/asap7/akure_mce/base/6_final.odb
STAGGER_LAYOUT_SPEF     ?= $(basename $(STAGGER_LAYOUT_ODB)).spef
STAGGER_LAYOUT_THREADS  ?= 4
STAGGER_LAYOUT_MIN_STEP ?= 250

# The reports are written on every call, so that a changed database is never
# checked against an older report. A run that stops early leaves a report
# without its end line, which the checker fails.
.PHONY: stagger-routed
stagger-routed:
	@mkdir -p $(STAGGER_LAYOUT_DIR)
	@status=0; for run in FF:fast SS:slow; do \
		corner=$${run%%:*}; \
		ODB_IN=$(abspath $(STAGGER_LAYOUT_ODB)) SPEF_IN=$(abspath $(STAGGER_LAYOUT_SPEF)) \
			SDC_IN=$(abspath constraints/shift.sdc) CORNER_ROLE=$${run##*:} \
			laypnr -threads $(STAGGER_LAYOUT_THREADS) -exit flow/report_stagger.tcl \
			> $(STAGGER_LAYOUT_DIR)/stagger_$$corner.txt 2>&1 \
			|| { status=1; echo "$$corner: laypnr failed, see $(STAGGER_LAYOUT_DIR)/stagger_$$corner.txt"; }; \
	done; \
	python3 scripts/check_layout_stagger.py --min-step-ps $(STAGGER_LAYOUT_MIN_STEP) \
		--report FF=$(STAGGER_LAYOUT_DIR)/stagger_FF.txt --report SS=$(STAGGER_LAYOUT_DIR)/stagger_SS.txt \
		|| status=1; \
	exit $$status

# scan_en window
# Every path from scan_en is timed in shift and capture at FF and SS with
# scan_en changing in its tester window, the four runs side by side. A run
# that fails leaves a report without its end line, which the checker fails.
# SCAN_EN_EARLIEST moves the earliest change (in ps) for a test of the check.
SCAN_EN_WINDOW_DIR     ?= build/scan_en_window
SCAN_EN_WINDOW_THREADS ?= 2
SCAN_EN_EARLIEST       ?=

.PHONY: scan-en-window
scan-en-window:
	@mkdir -p $(SCAN_EN_WINDOW_DIR)
	@for mode in shift capture; do for run in FF:fast SS:slow; do \
		corner=$${run%%:*}; \
		ODB_IN=$(abspath $(STAGGER_LAYOUT_ODB)) SPEF_IN=$(abspath $(STAGGER_LAYOUT_SPEF)) \
			SDC_IN=$(abspath constraints/$$mode.sdc) WINDOW_SDC=$(abspath constraints/scan_en_window.sdc) \
			CORNER_ROLE=$${run##*:} $(if $(SCAN_EN_EARLIEST),SCAN_EN_EARLIEST=$(SCAN_EN_EARLIEST)) \
			laypnr -threads $(SCAN_EN_WINDOW_THREADS) -exit flow/scan_en_window.tcl \
			> $(SCAN_EN_WINDOW_DIR)/$${mode}_$$corner.txt 2>&1 & \
	done; done; wait
	python3 scripts/check_scan_en_window.py --min-endpoints 20000 \
		$(foreach mode,shift capture,$(foreach corner,FF SS,--report $(SCAN_EN_WINDOW_DIR)/$(mode)_$(corner).txt))
