# Synthesis (gatesyn), layout to GDS (laypnr under OpenROAD-flow-scripts), pictures and checks of akure_mce
# Include from the project's Makefile; every target runs from the project's root.

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
SYNTH_DIR = $(BUILD_DIR)/synth
THREADS ?= 8
TIME = /usr/bin/time -v

# Synthesis
RTL_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
NETLIST = $(SYNTH_DIR)/akure_mce.v

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/constraints/func.sdc
	mkdir -p $(SYNTH_DIR)
	$(TIME) gatesyn tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# Layout
# The flow's own synthesis is skipped: its netlist and SDC are ours, and make
# is told they are current so that it starts at the database. make then no
# longer sees them change, so the database is rebuilt here when they do.
LAYPNR ?= $(shell command -v laypnr)
RESULTS = $(BUILD_DIR)/results/asap7/akure_mce/base
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_DIR=$(SYNTH_DIR) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: layout-netlist floorplan place cts grt route finish
layout-netlist: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(NETLIST) $(PROJECT_DIR)/constraints/flow.sdc
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(PROJECT_DIR)/constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $@
	$(ORFS) synth

# Restarts
# The flow reruns a stage when its database input, or the floorplan, pin,
# tap, grid or global-route layer script, is newer than its result. It does
# not watch the other hook scripts or config.mk, so a stage is restarted here
# when one of its own hooks is newer than its result, and FROM=stage restarts
# from that stage after a change in config.mk (FROM=route keeps global route).
FLOW_SCRIPTS = $(PROJECT_DIR)/flow
LOG_RESULTS = $(BUILD_DIR)/logs/asap7/akure_mce/base
restart_if_newer = if [ -f $(1) ] && [ -n "$$(find $(2) -newer $(1))" ]; then $(3); fi
restart_from = $(if $(filter $(1),$(FROM)),$(2))

floorplan: layout-netlist
	$(call restart_if_newer,$(RESULTS)/2_1_floorplan.odb,$(FLOW_SCRIPTS)/outline.tcl $(FLOW_SCRIPTS)/scan_swap.tcl,$(ORFS) clean_floorplan)
	$(call restart_from,floorplan,$(ORFS) clean_floorplan)
	$(TIME) $(ORFS) floorplan

place: floorplan
	$(call restart_from,place,$(ORFS) clean_place)
	$(TIME) $(ORFS) place

# Hold in the test modes is repaired in sessions of their own after the tree,
# shift first and then capture, and the last database then stands as the
# tree stage's result. laypnr's exit status is lost in the flow's run target,
# so the result file is the test.
TEST_HOLD_SCRIPT = $(FLOW_SCRIPTS)/test_hold.tcl
define test_hold_pass
	if [ ! -f $(RESULTS)/$(3) ] || [ -n "$$(find $(RESULTS)/$(2) $(TEST_HOLD_SCRIPT) $(PROJECT_DIR)/constraints/$(1).sdc -newer $(RESULTS)/$(3))" ]; then \
		rm -f $(RESULTS)/$(3); \
		$(ORFS) run RUN_SCRIPT=$(TEST_HOLD_SCRIPT) RUN_LOG_NAME_STEM=$(basename $(3)) TEST_SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
			TEST_HOLD_IN=$(2) TEST_HOLD_OUT=$(3) TEST_HOLD_MARGIN=$(4) > /dev/null; \
		test -f $(RESULTS)/$(3) || { tail -20 $(LOG_RESULTS)/$(basename $(3)).log; exit 1; }; \
	fi
endef

cts: place
	$(call restart_if_newer,$(RESULTS)/4_1_cts.odb,$(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/post_cts.tcl,$(ORFS) clean_cts)
	$(call restart_from,cts,$(ORFS) clean_cts)
	$(TIME) $(ORFS) cts
	$(call test_hold_pass,shift,4_1_cts.odb,4_2_shift_hold.odb,10)
	$(call test_hold_pass,capture,4_2_shift_hold.odb,4_3_capture_hold.odb,10)
	if [ $(RESULTS)/4_3_capture_hold.odb -nt $(RESULTS)/4_cts.odb ]; then cp $(RESULTS)/4_3_capture_hold.odb $(RESULTS)/4_cts.odb; fi

grt: cts
	$(call restart_if_newer,$(RESULTS)/5_1_grt.odb,$(FLOW_SCRIPTS)/pre_global_route.tcl $(FLOW_SCRIPTS)/post_global_route.tcl,$(ORFS) clean_route)
	$(call restart_from,grt,$(ORFS) clean_route)
	$(TIME) $(ORFS) grt

# Detailed routing ends with the functional repair on the routed wires (a hook
# of the flow). Hold in each test mode is then repaired on the routed wires in
# a session of its own, and the result goes on to fill as the routed database.
ROUTED_HOLD_DONE = $(RESULTS)/5_2_route_test_hold.done
ROUTED_HOLD_INPUTS = $(RESULTS)/5_1_grt.odb $(FLOW_SCRIPTS)/post_detail_route.tcl $(FLOW_SCRIPTS)/routed_repair.tcl \
	$(FLOW_SCRIPTS)/routed_hold.tcl $(PROJECT_DIR)/constraints/shift.sdc $(PROJECT_DIR)/constraints/capture.sdc
define routed_hold_pass
	rm -f $(RESULTS)/$(3)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/routed_hold.tcl RUN_LOG_NAME_STEM=$(basename $(3)) \
		TEST_SDC=$(PROJECT_DIR)/constraints/$(1).sdc ROUTED_HOLD_IN=$(2) ROUTED_HOLD_OUT=$(3) > /dev/null
	test -f $(RESULTS)/$(3) || { tail -20 $(LOG_RESULTS)/$(basename $(3)).log; exit 1; }
endef

# The routed database is overwritten by the hold passes, so any change to
# their inputs, or a pass that did not finish, routes again from global route.
route: grt
	$(call restart_if_newer,$(ROUTED_HOLD_DONE),$(ROUTED_HOLD_INPUTS),rm -f $(ROUTED_HOLD_DONE))
	$(call restart_from,route,rm -f $(ROUTED_HOLD_DONE))
	[ -f $(ROUTED_HOLD_DONE) ] || rm -f $(RESULTS)/5_2_route.odb
	$(TIME) $(ORFS) $(RESULTS)/5_2_route.odb
	[ -f $(ROUTED_HOLD_DONE) ] || $(MAKE) --no-print-directory routed-hold
	$(TIME) $(ORFS) route

.PHONY: routed-hold
routed-hold:
	$(call routed_hold_pass,shift,5_2_route.odb,5_2_route_shift.odb)
	$(call routed_hold_pass,capture,5_2_route_shift.odb,5_2_route_capture.odb)
	cp $(RESULTS)/5_2_route_capture.odb $(RESULTS)/5_2_route.odb
	touch $(ROUTED_HOLD_DONE)

# The final report also writes the flow's DEF and the extracted SPEF; the
# merge writes 6_final.gds.
finish: route
	$(call restart_if_newer,$(LOG_RESULTS)/6_report.log,$(FLOW_SCRIPTS)/pre_final_report.tcl,rm -f $(LOG_RESULTS)/6_report.log)
	$(call restart_from,finish,$(ORFS) clean_finish)
	$(TIME) $(ORFS) finish

# Placed design as DEF, for sign-off and the pictures
PLACED_DEF = $(BUILD_DIR)/akure_mce_placed.def

.PHONY: placed-def
placed-def:
	DEF_OUT=$(PLACED_DEF) ODB_IN=$(RESULTS)/3_place.odb laypnr -exit $(PROJECT_DIR)/flow/write_def.tcl

# Routed design as DEF, for sign-off and the pictures
FINAL_DEF = $(BUILD_DIR)/akure_mce_final.def

.PHONY: routed-def
routed-def:
	DEF_OUT=$(FINAL_DEF) ODB_IN=$(RESULTS)/6_final.odb laypnr -exit $(PROJECT_DIR)/flow/write_def.tcl

# Early sign-off on the placed design
.PHONY: early
early: placed-def
	@status=0; \
	signoff run signoff/akure_mce.toml -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD_DIR)/early > $(BUILD_DIR)/early.log 2>&1 & func=$$!; \
	signoff run signoff/akure_mce_shift.toml -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD_DIR)/early_shift > $(BUILD_DIR)/early_shift.log 2>&1 & shift=$$!; \
	wait $$func || status=1; wait $$shift || status=1; \
	cat $(BUILD_DIR)/early.log $(BUILD_DIR)/early_shift.log; \
	exit $$status

# Picture of the placed design
.PHONY: picture
picture: placed-def
	DEF_IN=$(PLACED_DEF) IMAGE_OUT=$(BUILD_DIR)/akure_mce_placed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl

# Picture of the routed design, at 0.5 um a pixel (about 610 pixels tall)
.PHONY: routed-picture
routed-picture: routed-def
	DEF_IN=$(FINAL_DEF) IMAGE_OUT=$(BUILD_DIR)/akure_mce_routed.png PICTURE_RESOLUTION=0.5 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl

# Equivalence of a placed or routed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the build folder's real path (cd -P) with its inputs one folder
# below. The scan outputs come off both sides: the RTL ties them low and the
# chains drive them once stitched.
EQ_DIR ?= $(abspath $(BUILD_DIR))/equivalence
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
	$(foreach view,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(view).lib)
EQ_ODB ?= $(RESULTS)/3_place.odb
EQ_BUDGET_S ?= 300

# The checker ends with exit 2 where it finds neither a proof nor a
# difference, and that includes a real fault. Only exit 0 with every
# compare point proved in its report passes.
.PHONY: equivalence
equivalence:
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top akure_mce $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	ODB_IN=$(EQ_ODB) VERILOG_OUT=$(EQ_DIR)/in/net_full.v laypnr -exit $(PROJECT_DIR)/flow/write_netlist.tcl
	python3 $(PROJECT_DIR)/scripts/drop_output.py scan_out $(EQ_DIR)/in/net_full.v $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed "s|LIBERTY_FILES|$(foreach lib,$(EQ_LIBS),'$(lib)',)|; s|,\]|]|; s|THREAD_COUNT|$(THREADS)|; s|BUDGET_S|$(EQ_BUDGET_S)|" \
		$(PROJECT_DIR)/tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	status=0; (cd -P $(EQ_DIR) && $(TIME) eqcheck --config job.yaml) || status=$$?; \
		python3 $(PROJECT_DIR)/scripts/check_equivalence.py --report $(EQ_DIR)/report.json --exit-status $$status

# Reports on the placed database: timing at each corner, static IR at the
# planned power, congestion by a trial global route
PLANNED_MW ?= 142

.PHONY: placed-timing ir-estimate congestion
placed-timing:
	ODB_IN=$(RESULTS)/3_place.odb SDC_IN=$(PROJECT_DIR)/constraints/func.sdc CORNER_ROLE=slow \
		laypnr -exit $(PROJECT_DIR)/flow/report_timing.tcl > $(BUILD_DIR)/timing_place_func_ss.txt
	ODB_IN=$(RESULTS)/3_place.odb SDC_IN=$(PROJECT_DIR)/constraints/func.sdc CORNER_ROLE=fast \
		laypnr -exit $(PROJECT_DIR)/flow/report_timing.tcl > $(BUILD_DIR)/timing_place_func_ff.txt

# The routed reports keep the placed ones' format, on the final database
# with the final report's extracted SPEF.
.PHONY: routed-timing
routed-timing:
	for mode in func shift capture; do \
		ODB_IN=$(RESULTS)/6_final.odb SPEF_IN=$(RESULTS)/6_final.spef SDC_IN=$(PROJECT_DIR)/constraints/$$mode.sdc \
			CORNER_ROLE=slow laypnr -exit $(PROJECT_DIR)/flow/report_timing.tcl > $(BUILD_DIR)/timing_final_$${mode}_ss.txt || exit 1; \
		ODB_IN=$(RESULTS)/6_final.odb SPEF_IN=$(RESULTS)/6_final.spef SDC_IN=$(PROJECT_DIR)/constraints/$$mode.sdc \
			CORNER_ROLE=fast laypnr -exit $(PROJECT_DIR)/flow/report_timing.tcl > $(BUILD_DIR)/timing_final_$${mode}_ff.txt || exit 1; \
	done

# The timer's setup check of the test modes on the routed design, at FF and
# SS side by side. It stands in for the sign-off audit of these modes, which
# searches from every input bit alone. clk and aclk are idle in both.
.PHONY: routed-setup-check
routed-setup-check:
	@mkdir -p $(BUILD_DIR)/setup_check
	@for mode in shift capture; do for run in FF:fast SS:slow; do \
		ODB_IN=$(RESULTS)/6_final.odb SPEF_IN=$(RESULTS)/6_final.spef SDC_IN=$(PROJECT_DIR)/constraints/$$mode.sdc \
			CORNER_ROLE=$${run##*:} laypnr -threads 1 -exit $(PROJECT_DIR)/flow/check_setup.tcl \
			> $(BUILD_DIR)/setup_check/$${mode}_$${run%%:*}.txt 2>&1 & \
	done; done; wait
	python3 scripts/check_setup_report.py --idle-input clk --idle-input aclk \
		$(foreach mode,shift capture,$(foreach corner,FF SS,--report $(BUILD_DIR)/setup_check/$(mode)_$(corner).txt))

# Clock trees on the routed design in every mode at SS, FF and TT: port
# registers near each clock's mean arrival, clock-pin slew at TT, a tree at
# every clock port (flow/check_clocks.tcl, judged by
# scripts/check_clocks_report.py). Three timer sessions at a time.
.PHONY: routed-clock-check
routed-clock-check:
	@mkdir -p $(BUILD_DIR)/clock_check
	@for corner in SS FF TT; do for mode in func shift capture; do \
		ODB_IN=$(RESULTS)/6_final.odb SPEF_IN=$(RESULTS)/6_final.spef SDC_IN=$(PROJECT_DIR)/constraints/$$mode.sdc \
			CORNER=$$corner laypnr -threads 1 -exit $(PROJECT_DIR)/flow/check_clocks.tcl \
			> $(BUILD_DIR)/clock_check/$${mode}_$$corner.txt 2>&1 & \
	 done; wait; done
	python3 scripts/check_clocks_report.py \
		$(foreach mode,func shift capture,$(foreach corner,SS FF TT,--report $(BUILD_DIR)/clock_check/$(mode)_$(corner).txt)) \
		> $(BUILD_DIR)/clock_check/summary.txt; status=$$?; cat $(BUILD_DIR)/clock_check/summary.txt; exit $$status

ir-estimate:
	mkdir -p $(BUILD_DIR)/ir
	ODB_IN=$(RESULTS)/3_place.odb SDC_IN=$(PROJECT_DIR)/constraints/func.sdc PLANNED_MW=$(PLANNED_MW) \
		OUT_DIR=$(BUILD_DIR)/ir laypnr -exit $(PROJECT_DIR)/flow/ir_estimate.tcl > $(BUILD_DIR)/ir/ir_estimate.log

congestion:
	ODB_IN=$(RESULTS)/3_place.odb REPORT_OUT=$(BUILD_DIR)/congestion.rpt \
		laypnr -threads $(THREADS) -exit $(PROJECT_DIR)/flow/congestion.tcl > $(BUILD_DIR)/congestion.log

# Scan chain definitions of the routed design (a hand-off view)
.PHONY: scan-chains
scan-chains:
	ODB_IN=$(RESULTS)/6_final.odb CHAINS_OUT=$(BUILD_DIR)/scan_chains.txt \
		laypnr -threads 1 -exit $(PROJECT_DIR)/flow/write_scan_chains.tcl > $(BUILD_DIR)/scan_chains.log 2>&1 \
		|| (tail -20 $(BUILD_DIR)/scan_chains.log; exit 1)
