# Unit and netlist simulations with the Poppy simulator (poppy sim, four states)
#
#   make -f tools/checks.mk stagger            stagger unit simulation at FF and SS
#   make -f tools/checks.mk fourstate          four-state run of the synthesized netlist
#   make -f tools/checks.mk fourstate-routed   the same on a netlist written from 6_final.odb
#   make -f tools/checks.mk stagger-routed-sweep   stagger sweep on the routed cone at FF and SS

POPPY          ?= poppy
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 600
KIT_VERILOG    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Stagger unit simulation
# The kit's own cell models are annotated with delays from its Liberty tables.
# STAGGER_DEFINES=BYPASS_SELECT_LATCH or STAGGER_SKEW_CELLS=0 give the faults
# that the bench must catch.
STAGGER_DIR        ?= build/stagger
STAGGER_CORNERS    ?= FF SS
STAGGER_MIN_STEP   ?= 250
STAGGER_SKEW_CELLS ?= 2
STAGGER_STEP_CELLS := $(shell sed -n 's/^ *parameter int STEP_CELLS = \([0-9]*\).*/\1/p' rtl/mce_clk_rst.sv)
STAGGER_DEFINES    ?=
STAGGER_ARGS       ?=

STAGGER_SOURCES := tests/stagger/tb_stagger.sv rtl/mce_clk_rst.sv rtl/mce_clk_mux.sv \
	rtl/mce_delay_line.sv rtl/mce_sync.sv \
	-v $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	-v $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	-v $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v \
	-v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: stagger
stagger:
	@mkdir -p $(STAGGER_DIR)
	@for corner in $(STAGGER_CORNERS); do \
		python3 scripts/stagger_sdf.py --corner $$corner --step-cells $(STAGGER_STEP_CELLS) --skew-cells $(STAGGER_SKEW_CELLS) \
			--out $(STAGGER_DIR)/clk_rst_$$corner.sdf || exit 1; \
		timeout $(CHECKS_TIMEOUT) $(POPPY) sim $(STAGGER_SOURCES) --top tb_stagger --threads 1 -G SKEW_CELLS=$(STAGGER_SKEW_CELLS) \
			$(addprefix -D,$(STAGGER_DEFINES)) +sdf=$(STAGGER_DIR)/clk_rst_$$corner.sdf $(STAGGER_ARGS) \
			> $(STAGGER_DIR)/$$corner.log 2>&1; \
		echo $$? > $(STAGGER_DIR)/$$corner.status; \
	done
	python3 scripts/check_stagger.py --min-step-ps $(STAGGER_MIN_STEP) \
		$(foreach corner,$(STAGGER_CORNERS),--run $(corner)=$(STAGGER_DIR)/$(corner))

# Four-state netlist simulation
# Every register starts at x. The kit has Verilog for RVT cells only, so the
# LVT and SLVT names are generated from them into the build folder, with the
# physical-only cells.
FOURSTATE_DIR     ?= build/fourstate
FOURSTATE_NETLIST ?= build/flow/synth/akure_mce.v
FOURSTATE_ARGS    ?=
FOURSTATE_ODB     ?= build/flow/results/asap7/akure_mce/base/6_final.odb

KIT_MODELS := $(foreach group,INVBUF AO OA SIMPLE,$(KIT_VERILOG)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	$(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_VERILOG)/empty.v
MACRO_MODELS ?= tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

$(FOURSTATE_DIR)/kit_vt_models.v: scripts/kit_vt_models.py
	@mkdir -p $(FOURSTATE_DIR)
	python3 scripts/kit_vt_models.py --out $@ $(KIT_MODELS)

# The summary line is the last the bench prints, so a run that stops early fails here too.
define run_fourstate
	@mkdir -p $(FOURSTATE_DIR)
	@timeout $(CHECKS_TIMEOUT) $(POPPY) sim tests/fourstate/tb_fourstate.sv $(2) $(MACRO_MODELS) \
		-v $(FOURSTATE_DIR)/kit_vt_models.v $(addprefix -v ,$(KIT_MODELS)) -nospecify \
		--top tb_fourstate --threads $(CHECKS_THREADS) $(FOURSTATE_ARGS) > $(FOURSTATE_DIR)/$(1).log 2>&1; \
		status=$$?; \
		grep '^FAIL\|^INFO' $(FOURSTATE_DIR)/$(1).log; \
		summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FOURSTATE_DIR)/$(1).log | tail -1); \
		echo "$(1): $${summary:-no result, see $(FOURSTATE_DIR)/$(1).log}"; \
		case "$$summary" in *" passed, 0 failed") exit $$status;; *) exit 1;; esac
endef

.PHONY: fourstate fourstate-routed
fourstate: $(FOURSTATE_DIR)/kit_vt_models.v
	$(call run_fourstate,synth,$(FOURSTATE_NETLIST))

$(FOURSTATE_DIR)/routed.v: $(FOURSTATE_ODB) flow/write_netlist.tcl
	@mkdir -p $(FOURSTATE_DIR)
	ODB_IN=$(abspath $(FOURSTATE_ODB)) VERILOG_OUT=$(abspath $@) laypnr -exit flow/write_netlist.tcl \
		> $(FOURSTATE_DIR)/write_netlist.log 2>&1 || { tail -5 $(FOURSTATE_DIR)/write_netlist.log; exit 1; }

fourstate-routed: $(FOURSTATE_DIR)/kit_vt_models.v $(FOURSTATE_DIR)/routed.v
	$(call run_fourstate,routed,$(FOURSTATE_DIR)/routed.v)

# Stagger sweep on the routed design
# The test-clock cone is cut from the routed database and annotated with the
# router's own delays, one corner a session. STAGGER_ROUTED_DELAYS picks the
# SDF's late (max) or early (min) values. STAGGER_ROUTED_DEFINES=BYPASS_SELECT_LATCH
# holds the select latches open, the fault that the bench must catch. The
# latch checks only report, so that a change inside the setup window shows up
# in the window result and not as an unknown clock.
STAGGER_ROUTED_DIR     ?= build/stagger_routed_sweep
STAGGER_ROUTED_ODB     ?= build/flow/results/asap7/akure_mce/base/6_final.odb
STAGGER_ROUTED_SPEF    ?= $(basename $(STAGGER_ROUTED_ODB)).spef
STAGGER_ROUTED_CORNERS ?= FF SS
STAGGER_ROUTED_DELAYS  ?= max
STAGGER_ROUTED_THREADS ?= 2
STAGGER_ROUTED_DEFINES ?=
STAGGER_ROUTED_ARGS    ?=

$(STAGGER_ROUTED_DIR)/kit_vt_models.v: scripts/kit_vt_models.py
	@mkdir -p $(STAGGER_ROUTED_DIR)
	python3 scripts/kit_vt_models.py --out $@ $(KIT_MODELS)

# The design's whole SDF is large, so it is removed once the cone's is cut.
# poppy names the SDF entries that it could not apply only in a warning, so
# that warning fails the run.
.PHONY: stagger-routed-sweep
stagger-routed-sweep: $(STAGGER_ROUTED_DIR)/kit_vt_models.v
	@status=0; \
	for corner in $(STAGGER_ROUTED_CORNERS); do \
		STAGGER_CORNER=$$corner OUT_DIR=$(abspath $(STAGGER_ROUTED_DIR)) ODB_IN=$(abspath $(STAGGER_ROUTED_ODB)) \
			SPEF_IN=$(abspath $(STAGGER_ROUTED_SPEF)) laypnr -threads $(STAGGER_ROUTED_THREADS) \
			-exit scripts/stagger_routed_cone.tcl > $(STAGGER_ROUTED_DIR)/cone_$$corner.log 2>&1 \
			&& grep -q '^RESULT end' $(STAGGER_ROUTED_DIR)/cone_$$corner.log \
			|| { tail -5 $(STAGGER_ROUTED_DIR)/cone_$$corner.log; echo "$$corner: laypnr failed"; exit 1; }; \
		python3 scripts/stagger_routed_sdf.py --sdf $(STAGGER_ROUTED_DIR)/design_$$corner.sdf \
			--arcs $(STAGGER_ROUTED_DIR)/arcs_$$corner.txt --out $(STAGGER_ROUTED_DIR)/cone_$$corner.sdf \
			> $(STAGGER_ROUTED_DIR)/sdf_$$corner.txt; \
		cut=$$?; sed "s/^/$$corner: /" $(STAGGER_ROUTED_DIR)/sdf_$$corner.txt; \
		rm -f $(STAGGER_ROUTED_DIR)/design_$$corner.sdf; \
		[ $$cut -eq 0 ] || exit 1; \
		cmp -s $(STAGGER_ROUTED_DIR)/cone_$$corner.v $(STAGGER_ROUTED_DIR)/cone_$(firstword $(STAGGER_ROUTED_CORNERS)).v \
			|| { echo "$$corner: the cone differs between corners"; exit 1; }; \
		for delays in $(STAGGER_ROUTED_DELAYS); do \
			run=$(STAGGER_ROUTED_DIR)/$${corner}_$$delays; \
			rm -f $$run.log $$run.status $$run.tchk; \
			timeout $(CHECKS_TIMEOUT) $(POPPY) sim tests/stagger/tb_stagger.sv $(STAGGER_ROUTED_DIR)/cone_$$corner.v \
				-v $(STAGGER_ROUTED_DIR)/kit_vt_models.v $(addprefix -v ,$(KIT_MODELS)) \
				--top tb_stagger --threads 1 -DSTAGGER_ROUTED $(addprefix -D,$(STAGGER_ROUTED_DEFINES)) \
				+sdf=$(STAGGER_ROUTED_DIR)/cone_$$corner.sdf -sdf_mtm $$delays +no_notifier -tchk_report $$run.tchk \
				+trace_modes $(STAGGER_ROUTED_ARGS) > $$run.log 2>&1; \
			echo $$? > $$run.status; \
			if grep 'entries were not applied' $$run.log; then status=1; fi; \
		done; \
	done; \
	python3 scripts/check_stagger.py --min-step-ps $(STAGGER_MIN_STEP) \
		$(foreach corner,$(STAGGER_ROUTED_CORNERS),$(foreach delays,$(STAGGER_ROUTED_DELAYS), \
		--run $(corner)_$(delays)=$(STAGGER_ROUTED_DIR)/$(corner)_$(delays))) || status=1; \
	python3 scripts/stagger_routed_window.py \
		$(foreach corner,$(STAGGER_ROUTED_CORNERS),$(foreach delays,$(STAGGER_ROUTED_DELAYS), \
		--run $(corner)_$(delays)=$(STAGGER_ROUTED_DIR)/$(corner)_$(delays))) || status=1; \
	exit $$status

# Reset reach of rst_n and por_n in the RTL
# Each pin may reach a flop only as its synchronous reset, or as the first
# stage of its synchronizer, in the functional mode.
RESET_REACH_DIR ?= build/reset_reach
RESET_REACH_RTL ?= $(sort $(wildcard rtl/*.sv))

.PHONY: reset-reach
reset-reach:
	@mkdir -p $(RESET_REACH_DIR)
	RTL_FILES="$(RESET_REACH_RTL)" TOP=akure_mce OUT=$(RESET_REACH_DIR)/rtl.json \
		timeout $(CHECKS_TIMEOUT) yosys -q -l $(RESET_REACH_DIR)/yosys.log -c tools/reset_reach.tcl
	python3 scripts/check_reset_reach.py --netlist $(RESET_REACH_DIR)/rtl.json --pin rst_n=0 --pin por_n=0 \
		--hold scan_mode=0 --hold scan_en=0 --synchronizer 'u_clk_rst.u_*_sync.meta' \
		--list > $(RESET_REACH_DIR)/points.tsv || { grep -v '	' $(RESET_REACH_DIR)/points.tsv; exit 1; }
	@grep -v '	' $(RESET_REACH_DIR)/points.tsv
