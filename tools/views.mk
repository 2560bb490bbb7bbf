# Hand-off views of the routed block (laypnr), written into build/views
# Include after flow.mk, which sets RESULTS and TIME.

VIEWS_DIR = $(PROJECT_DIR)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift capture

VIEW_FILES = $(addprefix $(VIEWS_DIR)/akure_mce,.gds .lef .v .spef _scan.v _scan_chains.txt) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/akure_mce_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/akure_mce_$(mode).sdc)

.PHONY: views
views: $(VIEW_FILES)

# Layout, netlist and parasitics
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
		|| (tail -20 $(VIEWS_WORK)/layout.log; exit 1)

# Scan-inserted netlist and chain definitions
# The scan-inserted netlist is the placed design with its chains stitched,
# before the clock tree and repair; the chain definitions are traced from the
# routed database, whose chains are the same.
$(VIEWS_DIR)/akure_mce_scan.v: $(RESULTS)/3_place.odb $(PROJECT_DIR)/flow/write_netlist.tcl
	mkdir -p $(VIEWS_WORK)
	ODB_IN=$< VERILOG_OUT=$@ laypnr -threads 1 -exit $(PROJECT_DIR)/flow/write_netlist.tcl > $(VIEWS_WORK)/scan_netlist.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/scan_netlist.log; exit 1)

$(VIEWS_DIR)/akure_mce_scan_chains.txt: $(RESULTS)/6_final.odb $(PROJECT_DIR)/flow/write_scan_chains.tcl
	mkdir -p $(VIEWS_WORK)
	ODB_IN=$< CHAINS_OUT=$@ laypnr -threads 1 -exit $(PROJECT_DIR)/flow/write_scan_chains.tcl > $(VIEWS_WORK)/scan_chains.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/scan_chains.log; exit 1)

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
# names lose their corner, and the view must give the same worst slacks as
# its source when read back.
$(VIEWS_DIR)/akure_mce_%.sdc: $(PROJECT_DIR)/constraints/%.sdc $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
		$(PROJECT_DIR)/scripts/views_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	ODB_IN=$(RESULTS)/6_final.odb SPEF_IN=$(RESULTS)/6_final.spef SDC_IN=$< SDC_OUT=$(VIEWS_WORK)/$*_written.sdc \
		$(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1)
	sed -E 's#get_lib_cells \{[^/}]*/#get_lib_cells {*/#g' $(VIEWS_WORK)/$*_written.sdc > $(VIEWS_WORK)/$*_resolved.sdc
	ODB_IN=$(RESULTS)/6_final.odb SPEF_IN=$(RESULTS)/6_final.spef SDC_IN=$(VIEWS_WORK)/$*_resolved.sdc \
		$(TIME) laypnr -threads 1 -exit $(PROJECT_DIR)/scripts/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*_check.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/sdc_$*_check.log; exit 1)
	grep '^worst slack' $(VIEWS_WORK)/sdc_$*.log > $(VIEWS_WORK)/sdc_$*.slack
	grep '^worst slack' $(VIEWS_WORK)/sdc_$*_check.log > $(VIEWS_WORK)/sdc_$*_check.slack
	test $$(wc -l < $(VIEWS_WORK)/sdc_$*.slack) -eq 2
	diff $(VIEWS_WORK)/sdc_$*.slack $(VIEWS_WORK)/sdc_$*_check.slack
	! grep -n '^ *source ' $(VIEWS_WORK)/$*_resolved.sdc
	cp $(VIEWS_WORK)/$*_resolved.sdc $@
