# Unit and netlist simulations with the Poppy simulator (poppy sim, four states)
#
#   make -f tools/checks.mk stagger            stagger unit simulation at FF and SS
#   make -f tools/checks.mk fourstate          four-state run of the synthesized netlist
#   make -f tools/checks.mk fourstate-routed   the same on a netlist written from 6_final.odb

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
		python3 scripts/stagger_sdf.py --corner $$corner --skew-cells $(STAGGER_SKEW_CELLS) \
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
