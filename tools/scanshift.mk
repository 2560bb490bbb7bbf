# Scan shift simulation of the routed netlist with the Poppy simulator (poppy sim, four states)
#
#   make scan-shift       shift a pattern through every chain of SCANSHIFT_ODB, check every bit
#   make scan-shift-bad   the bench on the bad chain files of tests/cases/scanshift_bad, which must fail
#
# The cell and SRAM model lists (KIT_MODELS, MACRO_MODELS) come from checks.mk.

POPPY             ?= poppy
SCANSHIFT_DIR     ?= build/scanshift
SCANSHIFT_ODB     ?= build/flow/results/asap7/akure_mce/base/6_final.odb
SCANSHIFT_NETLIST ?= $(SCANSHIFT_DIR)/routed.v
SCANSHIFT_CHAINS  ?= $(SCANSHIFT_DIR)/scan_chains.txt
SCANSHIFT_THREADS ?= 4
SCANSHIFT_TIMEOUT ?= 600
SCANSHIFT_ARGS    ?=
SCANSHIFT_CASE    := tests/cases/scanshift_bad

# Netlist and chain file of the routed database
$(SCANSHIFT_DIR)/routed.v: $(SCANSHIFT_ODB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	ODB_IN=$(abspath $(SCANSHIFT_ODB)) VERILOG_OUT=$(abspath $@) laypnr -threads 1 -exit flow/write_netlist.tcl \
		> $(@D)/write_netlist.log 2>&1 || { rm -f $@; tail -5 $(@D)/write_netlist.log; exit 1; }

$(SCANSHIFT_DIR)/scan_chains.txt: $(SCANSHIFT_ODB) flow/write_scan_chains.tcl
	@mkdir -p $(@D)
	ODB_IN=$(abspath $(SCANSHIFT_ODB)) CHAINS_OUT=$(abspath $@) laypnr -threads 1 -exit flow/write_scan_chains.tcl \
		> $(@D)/write_scan_chains.log 2>&1 || { rm -f $@; tail -5 $(@D)/write_scan_chains.log; exit 1; }

$(SCANSHIFT_DIR)/kit_vt_models.v: scripts/kit_vt_models.py
	@mkdir -p $(@D)
	python3 scripts/kit_vt_models.py --out $@ $(KIT_MODELS)

# One run: $(1) name, $(2) netlist, $(3) chain file. Writes $(SCANSHIFT_DIR)/$(1).log
# and prints the FAIL lines and the summary, which stays empty if the run
# stopped early.
define scanshift_run
	@mkdir -p $(SCANSHIFT_DIR)/$(1)
	python3 scripts/scan_shift_data.py $(3) --out $(SCANSHIFT_DIR)/$(1)/scan_chains.svh
	@timeout $(SCANSHIFT_TIMEOUT) $(POPPY) sim tests/scanshift/tb_scanshift.sv -I $(SCANSHIFT_DIR)/$(1) $(2) \
		$(MACRO_MODELS) -v $(SCANSHIFT_DIR)/kit_vt_models.v $(addprefix -v ,$(KIT_MODELS)) -nospecify \
		--top tb_scanshift --threads $(SCANSHIFT_THREADS) $(SCANSHIFT_ARGS) > $(SCANSHIFT_DIR)/$(1).log 2>&1; \
		echo $$? > $(SCANSHIFT_DIR)/$(1).status; \
		grep '^FAIL\|^INFO' $(SCANSHIFT_DIR)/$(1).log; \
		summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SCANSHIFT_DIR)/$(1).log | tail -1); \
		echo "$(1): $${summary:-no result (exit status $$(cat $(SCANSHIFT_DIR)/$(1).status)), see $(SCANSHIFT_DIR)/$(1).log}"
endef

# Passes on exactly 16 clean chains and exit status 0
define scanshift_expect_pass
	@grep -qx '16 passed, 0 failed' $(SCANSHIFT_DIR)/$(1).log && test "$$(cat $(SCANSHIFT_DIR)/$(1).status)" = 0
endef

# Passes where the bench finished and reported at least one failed chain
define scanshift_expect_fail
	@grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(SCANSHIFT_DIR)/$(1).log \
		|| { echo "$(1): the bench did not catch the bad chain file"; exit 1; }
endef

.PHONY: scan-shift scan-shift-bad
scan-shift: $(SCANSHIFT_NETLIST) $(SCANSHIFT_CHAINS) $(SCANSHIFT_DIR)/kit_vt_models.v
	$(call scanshift_run,routed,$(SCANSHIFT_NETLIST),$(SCANSHIFT_CHAINS))
	$(call scanshift_expect_pass,routed)

# The case netlist first passes with its true chain file, so that the two
# failures come from the bad files alone.
scan-shift-bad: $(SCANSHIFT_DIR)/kit_vt_models.v
	$(call scanshift_run,case_good,$(SCANSHIFT_CASE)/akure_mce_tiny_scan.v,$(SCANSHIFT_CASE)/chains_good.txt)
	$(call scanshift_expect_pass,case_good)
	$(call scanshift_run,case_swapped,$(SCANSHIFT_CASE)/akure_mce_tiny_scan.v,$(SCANSHIFT_CASE)/chains_swapped.txt)
	$(call scanshift_expect_fail,case_swapped)
	$(call scanshift_run,case_short,$(SCANSHIFT_CASE)/akure_mce_tiny_scan.v,$(SCANSHIFT_CASE)/chains_short.txt)
	$(call scanshift_expect_fail,case_short)
