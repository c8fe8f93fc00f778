# ---------------------------------------------------------------------------
# checks.mk : scan shift check of the routed netlist
# ---------------------------------------------------------------------------

CHECKS_DIR     ?= build/checks
CHECK_CPUS     ?= 0-$(shell expr $(THREADS) - 1)
CHECK_TIMEOUT  ?= 900
CHECK_PIN      := taskset -c $(CHECK_CPUS)

FINAL_NETLIST  := $(FLOW_DIR)/9_route.v
CHAIN_LIST     := $(FLOW_DIR)/scan_chains.txt
CELL_MODELS    := $(CHECKS_DIR)/cells/asap7_cells.v

.PHONY: scan-shift scan-shift-fails

# The checks read the netlists and layout that the build left and remake
# none of them, so a missing input stops the target.

# Kit models at all three thresholds
$(CELL_MODELS): scripts/cell_models.py $(wildcard sim/cells/*.sv)
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell sim/cells $@

# ===========================================================================
# Scan shift
# ===========================================================================

SHIFT_FILES := $(CELL_MODELS) $(wildcard sim/cells/*.sv sim/macros/*.sv) scripts/scan_shift_tb.sv

# scan_shift NETLIST, FOLDER
define scan_shift
python3 scripts/scan_shift.py --chains $(CHAIN_LIST) --out $(2) --timeout $(CHECK_TIMEOUT) \
    --files $(1) $(SHIFT_FILES) -- $(CHECK_PIN) $(call SIM_GATE_RUN,$(2)/files.f,scan_shift_tb,$(THREADS))
endef

scan-shift: $(FINAL_NETLIST) $(CHAIN_LIST) $(CELL_MODELS)
	@$(call scan_shift,$(FINAL_NETLIST),$(CHECKS_DIR)/scan_shift)

# The copy swaps the scan inputs of a flop of chain 0 and one of chain 1.
# The target passes only if the shift fails on exactly those two chains.
scan-shift-fails: $(FINAL_NETLIST) $(CHAIN_LIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_shift_fault
	@python3 tests/cases/scan_swap_fault.py $(FINAL_NETLIST) $(CHAIN_LIST) $(CHECKS_DIR)/scan_shift_fault/9_route.v
	@$(call scan_shift,$(CHECKS_DIR)/scan_shift_fault/9_route.v,$(CHECKS_DIR)/scan_shift_fault) \
	    > $(CHECKS_DIR)/scan_shift_fault/check.log; status=$$?; \
	    cat $(CHECKS_DIR)/scan_shift_fault/check.log; \
	test $$status -eq 1 && \
	grep -q '^scan_shift: 7 chains passed, 2 failed' $(CHECKS_DIR)/scan_shift_fault/check.log && \
	grep -q '^scan_shift: FAIL chain 0 ' $(CHECKS_DIR)/scan_shift_fault/check.log && \
	grep -q '^scan_shift: FAIL chain 1 ' $(CHECKS_DIR)/scan_shift_fault/check.log && \
	echo "scan_shift failed on chains 0 and 1, as expected"
