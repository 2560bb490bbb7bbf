# Testbench runs with the Poppy simulator (poppy verilate builds, the binary runs)
#
#   make -f tools/sim.mk bench         every run, each must end in BENCH PASS
#   make -f tools/sim.mk bench-trace   the same runs with +trace, logs kept in build/bench/

POPPY        ?= poppy
SIM_THREADS  ?= 4
PERIOD_NS    ?= 0.851
BENCH_DIR    ?= build/bench
BENCH_TOP    := akure_mce_tb
KIT_VERILOG  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

BENCH_SOURCES := tb/akure_mce_tb_pkg.sv tb/akure_mce_tb_env.sv tb/akure_mce_tb.sv

# Design files and runs from the design record, which lists the RTL only, and
# the behavioural models of the two SRAM macros
DESIGN_RECORD ?= designs/akure_mce.json
DESIGN_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_RECORD)'))['files']))")
ifeq ($(strip $(DESIGN_SOURCES)),)
$(error no design files read from $(DESIGN_RECORD))
endif
MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# Kit cells: combinational ones from the kit, the clock gate and latch from our
# zero-delay models, since the kit's sequential models need timing-check delays
KIT_CELLS := tb/kit_cell_models.v \
	-v $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	-v $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v \
	-v $(KIT_VERILOG)/asap7sc7p5t_OA_RVT_TT_201020.v \
	-v $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# One entry per run, separated by |
BENCH_RUNS := $(shell python3 -c "import json; print('|'.join(json.load(open('$(DESIGN_RECORD)'))['bench']['plusargs']))")
ifeq ($(strip $(BENCH_RUNS)),)
$(error no bench runs read from $(DESIGN_RECORD))
endif

BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_BIN): $(BENCH_SOURCES) $(DESIGN_SOURCES) $(MACRO_MODELS) tb/kit_cell_models.v
	@mkdir -p $(BENCH_DIR)
	$(POPPY) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj --build-jobs $(SIM_THREADS) \
		$(BENCH_SOURCES) $(DESIGN_SOURCES) $(MACRO_MODELS) $(KIT_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Runs from the project root, like the sign-off command, with the clock period last
define run_bench
	@status=0; runs='$(BENCH_RUNS)'; IFS='|'; for args in $$runs; do \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_DIR)/$$name.log; \
		start=$$(date +%s.%N); \
		unset IFS; $(BENCH_BIN) $$args $(1) +period_ns=$(PERIOD_NS) > $$log 2>&1; IFS='|'; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- \|^$$' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=FAIL; status=1; fi; \
		printf '%-28s %-5s %6.2f s\n' "$$name" $$result $$(echo "$$end - $$start" | bc); \
	done; exit $$status
endef

.PHONY: bench bench-trace bench-build

bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	$(call run_bench,)

bench-trace: $(BENCH_BIN)
	$(call run_bench,+trace)
