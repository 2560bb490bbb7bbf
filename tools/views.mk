# Hand-off views of the routed block (laypnr), written into build/views, and
# their read-back (laypnr for the timing and layout views, KLayout for the GDS)
# Include after flow.mk, which sets RESULTS and TIME, and after scanshift.mk.

VIEWS_DIR = $(PROJECT_DIR)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_READ = $(VIEWS_DIR)/read_back
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift capture
VIEWS_THREADS ?= 2
VIEWS_SCANSHIFT_TIMEOUT ?= 3600
PYTHON_EXE ?= python3

VIEW_FILES = $(addprefix $(VIEWS_DIR)/akure_mce,.gds .lef .v .spef _scan.v _scan_chains.txt) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/akure_mce_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/akure_mce_$(mode).sdc) \
	$(VIEWS_DIR)/akure_mce_scan_shift.log

# The sign-off runs' folders are set here as well as in the Makefile,
# because make reads prerequisites as it parses this file.
IR_FUNC_RUN ?= build/signoff/akure_mce
IR_SHIFT_RUN ?= build/signoff/akure_mce_shift
IR_RUN_FILES = placement/survey.tsv ir/VDD.tcl ir/VDD.voltage.csv ir/VSS.tcl ir/VSS.voltage.csv
VIEW_IR_MAPS = $(foreach case,func shift,$(VIEWS_DIR)/ir/$(case)_VDD.png $(VIEWS_DIR)/ir/$(case)_VSS.png)

READ_BACK_REPORTS = $(addprefix $(VIEWS_READ)/,gds.txt lef.txt scan_chains.txt) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_READ)/lib_$(corner).txt) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_READ)/timing_$(mode).txt $(VIEWS_READ)/reference_$(mode).txt)

.PHONY: views views-files views-read-back views-ir-maps
views: views-read-back views-ir-maps
views-files: $(VIEW_FILES)
views-ir-maps: $(VIEW_IR_MAPS)

# Layout, netlist and parasitics
# The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT
# and FF, as in sign-off.
$(VIEWS_DIR)/akure_mce.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/akure_mce.spef: $(RESULTS)/6_final.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/akure_mce.lef $(VIEWS_DIR)/akure_mce.v &: $(RESULTS)/6_final.odb $(PROJECT_DIR)/scripts/views_layout.tcl
	mkdir -p $(VIEWS_WORK)
	ODB_IN=$< LEF_OUT=$(VIEWS_DIR)/akure_mce.lef VERILOG_OUT=$(VIEWS_DIR)/akure_mce.v \
		$(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/layout.log; rm -f $(VIEWS_DIR)/akure_mce.lef $(VIEWS_DIR)/akure_mce.v; exit 1)

# Scan-inserted netlist and chain definitions
# The scan-inserted netlist is the placed design with its chains stitched,
# before the clock tree and repair. The chain definitions are traced from the
# routed database, with each flop's stagger group and the inversion of each
# hop, and the read-back traces the scan netlist again to compare.
$(VIEWS_DIR)/akure_mce_scan.v: $(RESULTS)/3_place.odb $(PROJECT_DIR)/flow/write_netlist.tcl
	mkdir -p $(VIEWS_WORK)
	ODB_IN=$< VERILOG_OUT=$@ $(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/flow/write_netlist.tcl > $(VIEWS_WORK)/scan_netlist.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/scan_netlist.log; rm -f $@; exit 1)
	grep -q '^Open SI pins tied to scan_en: 0$$' $(VIEWS_WORK)/scan_netlist.log \
		|| { echo "$@: the placed design has open SI pins"; rm -f $@; exit 1; }

$(VIEWS_DIR)/akure_mce_scan_chains.txt: $(RESULTS)/6_final.odb $(PROJECT_DIR)/flow/write_scan_chains.tcl
	mkdir -p $(VIEWS_WORK)
	ODB_IN=$< CHAINS_OUT=$@ CHAINS_DETAIL=1 $(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/flow/write_scan_chains.tcl \
		> $(VIEWS_WORK)/scan_chains.log 2>&1 || (tail -20 $(VIEWS_WORK)/scan_chains.log; rm -f $@; exit 1)

# Scan shift simulation of the netlist view with the chain view
# The bench reads chain files without the group and hop columns.
$(VIEWS_WORK)/scan_chains_bench.txt: $(VIEWS_DIR)/akure_mce_scan_chains.txt
	sed -E 's/ group [0-9]+ hop [01]$$//' $< > $@

$(VIEWS_DIR)/akure_mce_scan_shift.log: $(VIEWS_DIR)/akure_mce.v $(VIEWS_WORK)/scan_chains_bench.txt
	$(TIME) $(MAKE) --no-print-directory -C $(PROJECT_DIR) scan-shift SCANSHIFT_DIR=$(VIEWS_WORK)/scanshift \
		SCANSHIFT_NETLIST=$(VIEWS_DIR)/akure_mce.v SCANSHIFT_CHAINS=$(VIEWS_WORK)/scan_chains_bench.txt \
		SCANSHIFT_THREADS=$(VIEWS_THREADS) SCANSHIFT_TIMEOUT=$(VIEWS_SCANSHIFT_TIMEOUT)
	cp $(VIEWS_WORK)/scanshift/routed.log $@

# Liberty, one session a corner
# write_timing_model counts an input's driving cell into every arc, so the
# views are written from a copy of the functional SDC without it.
$(VIEWS_WORK)/func_model.sdc: $(PROJECT_DIR)/constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_DIR)/akure_mce_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(VIEWS_WORK)/func_model.sdc \
		$(PROJECT_DIR)/scripts/views_timing.tcl
	VIEW_CORNER=$* ODB_IN=$< SPEF_IN=$(RESULTS)/6_final.spef SDC_IN=$(VIEWS_WORK)/func_model.sdc LIB_OUT=$@ \
		$(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/timing_$*.log; rm -f $@; exit 1)

# Constraints of each mode
# The mode SDCs set the port budgets against the tree's mean arrival with the
# sign-off command's helper, so the view is written out after reading them on
# the routed design, with each budget on its reference register pin. Library
# names lose their corner. The worst slacks of this session are the reference
# that the read-back must meet with the view.
$(VIEWS_DIR)/akure_mce_%.sdc $(VIEWS_READ)/reference_%.txt &: $(PROJECT_DIR)/constraints/%.sdc $(RESULTS)/6_final.odb \
		$(RESULTS)/6_final.spef $(PROJECT_DIR)/scripts/views_sdc.tcl
	mkdir -p $(VIEWS_WORK) $(VIEWS_READ)
	ODB_IN=$(RESULTS)/6_final.odb SPEF_IN=$(RESULTS)/6_final.spef SDC_IN=$< SDC_OUT=$(VIEWS_WORK)/$*_written.sdc \
		$(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1)
	sed -E 's#get_lib_cells \{[^/}]*/#get_lib_cells {*/#g' $(VIEWS_WORK)/$*_written.sdc > $(VIEWS_WORK)/$*_resolved.sdc
	! grep -n '^ *source ' $(VIEWS_WORK)/$*_resolved.sdc
	grep '^worst slack' $(VIEWS_WORK)/sdc_$*.log > $(VIEWS_READ)/reference_$*.txt
	cp $(VIEWS_WORK)/$*_resolved.sdc $(VIEWS_DIR)/akure_mce_$*.sdc

# IR maps of both sign-off cases
# They come from the whole sign-off runs' own voltage files, which only those
# runs write, so a missing file stops the target here.
$(addprefix $(IR_FUNC_RUN)/,$(IR_RUN_FILES)):
	@echo "views: $@ is missing. The functional IR map needs the whole sign-off run of signoff/akure_mce.toml (make signoff)."
	@exit 1

$(addprefix $(IR_SHIFT_RUN)/,$(IR_RUN_FILES)):
	@echo "views: $@ is missing. The shift IR map needs the whole sign-off run of signoff/akure_mce_shift.toml (make signoff)."
	@exit 1

$(VIEWS_DIR)/ir/func_VDD.png $(VIEWS_DIR)/ir/func_VSS.png &: $(addprefix $(IR_FUNC_RUN)/,$(IR_RUN_FILES)) \
		$(PROJECT_DIR)/scripts/ir_map.py
	python3 $(PROJECT_DIR)/scripts/ir_map.py --signoff $(IR_FUNC_RUN) --out $(VIEWS_DIR)/ir --name func

$(VIEWS_DIR)/ir/shift_VDD.png $(VIEWS_DIR)/ir/shift_VSS.png &: $(addprefix $(IR_SHIFT_RUN)/,$(IR_RUN_FILES)) \
		$(PROJECT_DIR)/scripts/ir_map.py
	python3 $(PROJECT_DIR)/scripts/ir_map.py --signoff $(IR_SHIFT_RUN) --out $(VIEWS_DIR)/ir --name shift

# Read-back
# Every view is read once by a tool that consumes it. Each session writes a
# report that ends in "RESULT end", and scripts/check_views.py judges them
# together. A session that stops leaves no report, so the read-back fails.
$(VIEWS_READ)/gds.txt: $(VIEWS_DIR)/akure_mce.gds $(PROJECT_DIR)/scripts/views_read_gds.py
	mkdir -p $(VIEWS_READ)
	$(TIME) $(PYTHON_EXE) $(PROJECT_DIR)/scripts/views_read_gds.py --gds $< --out $@ > $(VIEWS_READ)/gds.log 2>&1 \
		|| (tail -20 $(VIEWS_READ)/gds.log; rm -f $@; exit 1)

$(VIEWS_READ)/lef.txt $(VIEWS_READ)/lef_pins.txt &: $(VIEWS_DIR)/akure_mce.lef $(PROJECT_DIR)/scripts/views_read_lef.tcl
	mkdir -p $(VIEWS_READ)
	LEF_IN=$< REPORT_OUT=$(VIEWS_READ)/lef.txt PINS_OUT=$(VIEWS_READ)/lef_pins.txt \
		$(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/views_read_lef.tcl > $(VIEWS_READ)/lef.log 2>&1 \
		|| (tail -20 $(VIEWS_READ)/lef.log; rm -f $(VIEWS_READ)/lef.txt; exit 1)

$(VIEWS_READ)/lib_%.txt $(VIEWS_READ)/lib_%_pins.txt &: $(VIEWS_DIR)/akure_mce_%.lib $(PROJECT_DIR)/scripts/views_read_lib.tcl
	mkdir -p $(VIEWS_READ)
	LIB_IN=$< REPORT_OUT=$(VIEWS_READ)/lib_$*.txt PINS_OUT=$(VIEWS_READ)/lib_$*_pins.txt \
		$(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/views_read_lib.tcl > $(VIEWS_READ)/lib_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_READ)/lib_$*.log; rm -f $(VIEWS_READ)/lib_$*.txt; exit 1)

# The routed netlist, the SPEF and one mode's SDC together, at SS
$(VIEWS_READ)/timing_%.txt $(VIEWS_READ)/timing_%_ports.txt &: $(VIEWS_DIR)/akure_mce.v $(VIEWS_DIR)/akure_mce.spef \
		$(VIEWS_DIR)/akure_mce_%.sdc $(PROJECT_DIR)/scripts/views_read_timing.tcl
	mkdir -p $(VIEWS_READ)
	VIEW_CORNER=SS NETLIST_IN=$(VIEWS_DIR)/akure_mce.v SPEF_IN=$(VIEWS_DIR)/akure_mce.spef SDC_IN=$(VIEWS_DIR)/akure_mce_$*.sdc \
		REPORT_OUT=$(VIEWS_READ)/timing_$*.txt PORTS_OUT=$(VIEWS_READ)/timing_$*_ports.txt \
		$(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/views_read_timing.tcl > $(VIEWS_READ)/timing_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_READ)/timing_$*.log; rm -f $(VIEWS_READ)/timing_$*.txt; exit 1)

$(VIEWS_READ)/scan_chains.txt: $(VIEWS_DIR)/akure_mce_scan.v $(PROJECT_DIR)/scripts/views_read_scan.tcl \
		$(PROJECT_DIR)/flow/write_scan_chains.tcl
	mkdir -p $(VIEWS_READ)
	NETLIST_IN=$< CHAINS_OUT=$@ CHAINS_DETAIL=1 \
		$(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/views_read_scan.tcl > $(VIEWS_READ)/scan_chains.log 2>&1 \
		|| (tail -20 $(VIEWS_READ)/scan_chains.log; rm -f $@; exit 1)

views-read-back: $(VIEW_FILES) $(READ_BACK_REPORTS)
	python3 $(PROJECT_DIR)/scripts/check_views.py --read-back $(VIEWS_READ) \
		--chains $(VIEWS_DIR)/akure_mce_scan_chains.txt --scan-shift-log $(VIEWS_DIR)/akure_mce_scan_shift.log \
		| tee $(VIEWS_READ)/summary.txt; exit $${PIPESTATUS[0]}

# One read-back script on a test case, with its inputs and outputs in the
# environment (scripts/test_views_read.py)
.PHONY: views-read-case
views-read-case:
	laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/views_read_$(VIEW_SCRIPT).tcl
