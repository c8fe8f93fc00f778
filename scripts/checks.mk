# ---------------------------------------------------------------------------
# checks.mk : scan shift, four-state, bench, layout and ECO checks
# ---------------------------------------------------------------------------

CHECKS_DIR     ?= build/checks
CHECK_CPUS     ?= 0-$(shell expr $(THREADS) - 1)
CHECK_TIMEOUT  ?= 900
CHECK_PIN      := taskset -c $(CHECK_CPUS)

FINAL_NETLIST  := $(FLOW_DIR)/9_route.v
FINAL_DEF      := $(FLOW_DIR)/9_route.def
FINAL_GDS      := $(FLOW_DIR)/$(TOP).gds
CHAIN_LIST     := $(FLOW_DIR)/scan_chains.txt
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
WIDE_NETLIST   := $(WIDE_DIR)/9_route.v
WIDE_DEF       := $(WIDE_DIR)/9_route.def
WIDE_GDS       := $(WIDE_DIR)/$(TOP).gds
WIDE_CHAINS    := $(WIDE_DIR)/scan_chains.txt
CELL_MODELS    := $(CHECKS_DIR)/cells/asap7_cells.v

# Metal revision 2 of the wide derivative. The Makefile sets its folders
# after it includes this file, so these names expand late and the
# prerequisites that use them are written with $$ and expanded a second time.
WIDE_METAL_NETLIST = $(WIDE_METAL_DIR)/9_route.v
WIDE_METAL_DEF     = $(WIDE_METAL_DIR)/9_route.def
WIDE_METAL_GDS     = $(WIDE_METAL_DIR)/$(TOP).gds
WIDE_METAL_CHAINS  = $(WIDE_METAL_DIR)/scan_chains.txt

.SECONDEXPANSION:

.PHONY: scan-shift scan-shift-fails four-state four-state-fails check-targets check-targets-fails \
        cmd-port-bench cmd-port-bench-fails handshake-bench handshake-bench-fails bank-port-bench bank-port-bench-fails \
        sram-gate-bench sram-gate-bench-fails counter-gate-bench counter-gate-bench-fails \
        bench-bei-fails bench-reset-fails bench-intake-fails bench-old-scheduler-fails \
        bench-list-peak-fails bench-mutant-fails \
        check-eco check-eco-fails scan-shift-eco scan-shift-metal four-state-metal check-eco-metal \
        check-sram-spacing-metal \
        scan-shift-wide four-state-wide check-targets-wide check-sram-spacing-wide check-banned-wide check-banned-wide-fails \
        scan-shift-wide-metal four-state-wide-metal check-targets-wide-metal check-sram-spacing-wide-metal \
        check-eco-wide-metal check-gates-wide-metal scan-shift-wide-metal-fails four-state-wide-metal-fails \
        check-targets-wide-metal-fails check-sram-spacing-wide-metal-fails check-eco-wide-metal-fails \
        check-gates-wide-metal-fails checks-wide-metal checks-wide-metal-fails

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

# scan_shift NETLIST, FOLDER, CHAIN LIST: the chain list of the tall block
# unless a third is given
define scan_shift
python3 scripts/scan_shift.py --chains $(or $(3),$(CHAIN_LIST)) --out $(2) --timeout $(CHECK_TIMEOUT) \
    --files $(1) $(SHIFT_FILES) -- $(CHECK_PIN) $(call SIM_GATE_RUN,$(2)/files.f,scan_shift_tb,$(THREADS))
endef

scan-shift: $(FINAL_NETLIST) $(CHAIN_LIST) $(CELL_MODELS)
	@$(call scan_shift,$(FINAL_NETLIST),$(CHECKS_DIR)/scan_shift)

# The ECO keeps the chains, so its netlist shifts through the same list.
scan-shift-eco: $(ECO_DIR)/10_eco.v $(CHAIN_LIST) $(CELL_MODELS)
	@$(call scan_shift,$(ECO_DIR)/10_eco.v,$(CHECKS_DIR)/scan_shift_eco)

# Metal revision 1 keeps the chains too, its used spare flops included.
scan-shift-metal: $(METAL_DIR)/11_metal.v $(CHAIN_LIST) $(CELL_MODELS)
	@$(call scan_shift,$(METAL_DIR)/11_metal.v,$(CHECKS_DIR)/scan_shift_metal)

# The wide block has chains of its own, ordered by its own clock tree.
scan-shift-wide: $(WIDE_NETLIST) $(WIDE_CHAINS) $(CELL_MODELS)
	@$(call scan_shift,$(WIDE_NETLIST),$(CHECKS_DIR)/scan_shift_wide,$(WIDE_CHAINS))

# Metal revision 2 keeps the wide block's chains, its used spare flops
# included.
scan-shift-wide-metal: $$(WIDE_METAL_NETLIST) $$(WIDE_METAL_CHAINS) $(CELL_MODELS)
	@$(call scan_shift,$(WIDE_METAL_NETLIST),$(CHECKS_DIR)/scan_shift_wide_metal,$(WIDE_METAL_CHAINS))

# scan_shift_fails NETLIST, CHAIN LIST, FOLDER: the shift of a copy of
# NETLIST that swaps the scan inputs of a flop of chain 0 and one of
# chain 1. It passes only if the shift fails on exactly those two chains.
define scan_shift_fails
mkdir -p $(3)
python3 tests/cases/scan_swap_fault.py $(1) $(2) $(3)/$(notdir $(1))
$(call scan_shift,$(3)/$(notdir $(1)),$(3),$(2)) \
    > $(3)/check.log; status=$$?; \
    cat $(3)/check.log; \
test $$status -eq 1 && \
grep -q '^scan_shift: 7 chains passed, 2 failed' $(3)/check.log && \
grep -q '^scan_shift: FAIL chain 0 ' $(3)/check.log && \
grep -q '^scan_shift: FAIL chain 1 ' $(3)/check.log && \
echo "scan_shift failed on chains 0 and 1, as expected"
endef

scan-shift-fails: $(FINAL_NETLIST) $(CHAIN_LIST) $(CELL_MODELS)
	@$(call scan_shift_fails,$(FINAL_NETLIST),$(CHAIN_LIST),$(CHECKS_DIR)/scan_shift_fault)

scan-shift-wide-metal-fails: $$(WIDE_METAL_NETLIST) $$(WIDE_METAL_CHAINS) $(CELL_MODELS)
	@$(call scan_shift_fails,$(WIDE_METAL_NETLIST),$(WIDE_METAL_CHAINS),$(CHECKS_DIR)/scan_shift_fault_wide_metal)

# ===========================================================================
# Four states
# ===========================================================================

# four_state LABEL, SIMULATION COMMAND, MORE OPTIONS, DESIGN: design.json
# unless a fourth is given
define four_state
python3 scripts/four_state.py --design $(or $(4),design.json) --runs reset_core --timeout $(CHECK_TIMEOUT) \
    --label $(1) --out $(CHECKS_DIR)/four_state/$(1) $(3) \
    -- $(CHECK_PIN) $(call $(2),$(CHECKS_DIR)/four_state/$(1)/files.f,odu_cae_tb,$(THREADS))
endef

four-state: $(SYNTH_NETLIST) $(CELL_MODELS)
	@$(call four_state,rtl,SIM_RUN); rtl=$$?; \
	$(call four_state,netlist,SIM_GATE_RUN,--netlist $(SYNTH_NETLIST) $(CELL_MODELS)); netlist=$$?; \
	test $$rtl -eq 0 -a $$netlist -eq 0

# Metal revision 1: the patched RTL and the metal netlist with the patched
# bench
four-state-metal: $(METAL_DIR)/11_metal.v $(CELL_MODELS)
	@python3 scripts/four_state.py --design $(METAL_DESIGN) --runs reset_core --timeout $(CHECK_TIMEOUT) \
	    --label metal_rtl --out $(CHECKS_DIR)/four_state/metal_rtl \
	    -- $(CHECK_PIN) $(call SIM_RUN,$(CHECKS_DIR)/four_state/metal_rtl/files.f,odu_cae_tb,$(THREADS)); rtl=$$?; \
	python3 scripts/four_state.py --design $(METAL_DESIGN) --runs reset_core --timeout $(CHECK_TIMEOUT) \
	    --label metal_netlist --out $(CHECKS_DIR)/four_state/metal_netlist \
	    --netlist $(METAL_DIR)/11_metal.v $(CELL_MODELS) \
	    -- $(CHECK_PIN) $(call SIM_GATE_RUN,$(CHECKS_DIR)/four_state/metal_netlist/files.f,odu_cae_tb,$(THREADS)); netlist=$$?; \
	test $$rtl -eq 0 -a $$netlist -eq 0

# The wide block's own RTL, with its SRAM clock gates, and its routed
# netlist with the patched bench
four-state-wide: $(WIDE_NETLIST) $(WIDE_DESIGN) $(CELL_MODELS)
	@python3 scripts/four_state.py --design $(WIDE_DESIGN) --runs reset_core --timeout $(CHECK_TIMEOUT) \
	    --label wide_rtl --out $(CHECKS_DIR)/four_state/wide_rtl \
	    -- $(CHECK_PIN) $(call SIM_RUN,$(CHECKS_DIR)/four_state/wide_rtl/files.f,odu_cae_tb,$(THREADS)); rtl=$$?; \
	python3 scripts/four_state.py --design $(WIDE_DESIGN) --runs reset_core --timeout $(CHECK_TIMEOUT) \
	    --label wide_netlist --out $(CHECKS_DIR)/four_state/wide_netlist \
	    --netlist $(WIDE_NETLIST) $(CELL_MODELS) \
	    -- $(CHECK_PIN) $(call SIM_GATE_RUN,$(CHECKS_DIR)/four_state/wide_netlist/files.f,odu_cae_tb,$(THREADS)); netlist=$$?; \
	test $$rtl -eq 0 -a $$netlist -eq 0

# Metal revision 2: the level's patched RTL, and its netlist with the
# level's bench
four-state-wide-metal: $$(WIDE_METAL_NETLIST) $$(WIDE_METAL_DESIGN) $(CELL_MODELS)
	@$(call four_state,wide_metal_rtl,SIM_RUN,,$(WIDE_METAL_DESIGN)); rtl=$$?; \
	$(call four_state,wide_metal_netlist,SIM_GATE_RUN,--netlist $(WIDE_METAL_NETLIST) $(CELL_MODELS),$(WIDE_METAL_DESIGN)); \
	    netlist=$$?; \
	test $$rtl -eq 0 -a $$netlist -eq 0

# four_state_fails LABEL, MORE OPTIONS, DESIGN: the run on a copy of the
# RTL that leaves the FIFO count of cmd_port without a reset. It passes only
# if the run fails on an unknown command valid.
define four_state_fails
$(call four_state,$(1),SIM_RUN,$(2),$(3)) \
    > $(CHECKS_DIR)/four_state/$(1).log; status=$$?; \
    cat $(CHECKS_DIR)/four_state/$(1).log; \
test $$status -eq 1 && \
grep -q '^four_state: FAIL $(1) reset_core: .* first: .*cmd[01]_valid is unknown' \
    $(CHECKS_DIR)/four_state/$(1).log && \
echo "four_state failed on an unknown command valid, as expected"
endef

four-state-fails:
	@python3 tests/cases/lost_reset_fault.py rtl $(CHECKS_DIR)/four_state/lost_reset_rtl
	@$(call four_state_fails,lost_reset,--rtl-dir $(CHECKS_DIR)/four_state/lost_reset_rtl)

# The design description of metal revision 2 names its RTL by path, so the
# copy holds the level's bench and model too and a description of its own,
# made as make wide-metal-rtl makes the level's.
LOST_RESET_WIDE_METAL := $(CHECKS_DIR)/four_state/lost_reset_wide_metal_source

four-state-wide-metal-fails: $$(WIDE_METAL_DESIGN)
	@rm -rf $(LOST_RESET_WIDE_METAL) && mkdir -p $(LOST_RESET_WIDE_METAL)
	@python3 tests/cases/lost_reset_fault.py $(WIDE_METAL_SOURCE)/rtl $(LOST_RESET_WIDE_METAL)/rtl
	@cp -r $(WIDE_METAL_SOURCE)/tb $(WIDE_METAL_SOURCE)/model $(LOST_RESET_WIDE_METAL)/
	@python3 scripts/metal_design.py design.json $(LOST_RESET_WIDE_METAL) $(WIDE_METAL_RUNS) \
	    > $(LOST_RESET_WIDE_METAL)/design.json
	@$(call four_state_fails,lost_reset_wide_metal,,$(LOST_RESET_WIDE_METAL)/design.json)

# ===========================================================================
# Faults for the top-level bench
# ===========================================================================

BEI_FAULT_DIR   := $(CHECKS_DIR)/bei_faults
RESET_FAULT_DIR := $(CHECKS_DIR)/reset_faults

# bench_fault SCRIPT, FOLDER, FAULT, RUN, FIRST FAILURE: the run on a copy
# of the RTL with one fault of tests/cases/SCRIPT.py, which must fail, first
# on a line that matches FIRST FAILURE
define bench_fault
python3 tests/cases/$(1).py $(3) rtl $(2)/$(3)/rtl > /dev/null || exit 1; \
python3 scripts/four_state.py --design design.json --runs $(4) --timeout $(CHECK_TIMEOUT) \
    --label $(3) --out $(2)/$(3) --rtl-dir $(2)/$(3)/rtl \
    -- $(CHECK_PIN) $(call SIM_RUN,$(2)/$(3)/files.f,odu_cae_tb,$(THREADS)) \
    > $(2)/$(3).log; status=$$?; \
head -n 1 $(2)/$(3).log; \
if [ $$status -eq 1 ] && grep -q '^four_state: FAIL $(3) $(4): .* first: [^:]*: $(5)' $(2)/$(3).log; then \
    echo "bench_fault: $(3) failed the $(4) run as expected"; \
else \
    echo "bench_fault: FAIL $(3) did not fail the $(4) run as expected"; exit 1; \
fi
endef

# Each copy holds one fault of bei_faults.py. The target passes only if
# each fails its run on the expected check: a count returned again by the
# model's check, a count that wrapped by the exact counts of the saturation
# phase, and two uncounted conflicts by the read of BACKWARD_CONFLICTS.
bench-bei-fails:
	@mkdir -p $(BEI_FAULT_DIR)
	@$(call bench_fault,bei_faults,$(BEI_FAULT_DIR),consume,bei,backward: ref [0-9a-f]* BEI [0-9a-f]*$(comma) expected [0-9a-f]*)
	@$(call bench_fault,bei_faults,$(BEI_FAULT_DIR),lane,races,backward: ref [0-9a-f]* BEI [0-9a-f]*$(comma) expected [0-9a-f]*)
	@$(call bench_fault,bei_faults,$(BEI_FAULT_DIR),saturation,bei,backward: ref [0-9a-f]* returns BEI [0-9a-f]*$(comma) expected exactly 5888)
	@$(call bench_fault,bei_faults,$(BEI_FAULT_DIR),conflicts,bei,backward: ref [0-9a-f]* broke a spacing rule but was answered without bwd_rsp_err)

# Each copy holds one fault of reset_faults.py. The target passes only if
# each fails its run first on the check aimed at it: a conflict counted
# for the phantom history entry by the reset history phase, apb_pready low
# at edge p by the APB monitor, and a command dropped at edge a by the
# command monitor. The APB fault must also fail both reads that complete
# at edges p and p + 1, which return the register only after the reset.
bench-reset-fails:
	@mkdir -p $(RESET_FAULT_DIR)
	@$(call bench_fault,reset_faults,$(RESET_FAULT_DIR),history,bei,BACKWARD_CONFLICTS reads 1 after a core reset and one request for [0-9a-f]* at edge r + 2$$)
	@$(call bench_fault,reset_faults,$(RESET_FAULT_DIR),apb_bypass,reset_apb,apb_pready is 0 at edge p + 0 of an APB reset)
	@for late in 0 1; do \
	    grep -q "^BENCH FAIL .*: IND_WDATA0 read completing at edge p + $$late of an APB reset returns 00000000" \
	        $(RESET_FAULT_DIR)/apb_bypass/reset_apb.log || \
	    { echo "bench_fault: FAIL apb_bypass did not fail the read at edge p + $$late"; exit 1; }; \
	done; echo "bench_fault: apb_bypass failed both reads at edges p and p + 1 as expected"
	@$(call bench_fault,reset_faults,$(RESET_FAULT_DIR),core_bypass,reset_core,cmd[01]_valid fell before the command was taken)

# The copy frees slot 1 of the provisioning port of tile 1 at every drain,
# survivor O of the seed 23 draw. The target passes only if the ecc run
# fails first on a raw read of a word whose repair was lost.
MUTANT_FAULT_DIR := $(CHECKS_DIR)/mutant_faults

bench-mutant-fails:
	@mkdir -p $(MUTANT_FAULT_DIR)
	@$(call bench_fault,mutant_faults,$(MUTANT_FAULT_DIR),release_one,ecc,indirect raw read of ref [0-9a-f]* space 0: [0-9a-f]* is not a clean code word)

# Each copy of the metal revision holds one fault of list_peak_fault.py:
# a clear that does nothing, a clear that loses the append of its cycle, the
# one-stage update, and the base revision's ID. The target passes only if
# each fails its run first on the check aimed at it.
LIST_PEAK_FAULT_DIR := $(CHECKS_DIR)/list_peak_faults

# list_peak_fault FAULT, RUN, FIRST FAILURE
define list_peak_fault
rm -rf $(LIST_PEAK_FAULT_DIR)/$(1) && mkdir -p $(LIST_PEAK_FAULT_DIR)/$(1) && \
python3 tests/cases/list_peak_fault.py $(1) $(METAL_DIR)/rtl $(LIST_PEAK_FAULT_DIR)/$(1)/rtl > /dev/null && \
cp -r $(METAL_DIR)/tb $(METAL_DIR)/model $(LIST_PEAK_FAULT_DIR)/$(1)/ && \
python3 scripts/metal_design.py design.json $(LIST_PEAK_FAULT_DIR)/$(1) > $(LIST_PEAK_FAULT_DIR)/$(1)/design.json || exit 1; \
python3 scripts/four_state.py --design $(LIST_PEAK_FAULT_DIR)/$(1)/design.json --runs $(2) --timeout $(CHECK_TIMEOUT) \
    --label $(1) --out $(LIST_PEAK_FAULT_DIR)/$(1)/run \
    -- $(CHECK_PIN) $(call SIM_RUN,$(LIST_PEAK_FAULT_DIR)/$(1)/run/files.f,odu_cae_tb,$(THREADS)) \
    > $(LIST_PEAK_FAULT_DIR)/$(1).log; status=$$?; \
head -n 1 $(LIST_PEAK_FAULT_DIR)/$(1).log; \
if [ $$status -eq 1 ] && grep -q '^four_state: FAIL $(1) $(2): .* first: [^:]*: $(3)' $(LIST_PEAK_FAULT_DIR)/$(1).log; then \
    echo "bench_fault: $(1) failed the $(2) run as expected"; \
else \
    echo "bench_fault: FAIL $(1) did not fail the $(2) run as expected"; exit 1; \
fi
endef

bench-list-peak-fails: $(METAL_DESIGN)
	@$(call list_peak_fault,no_clear,hold,LIST_PEAK reads [0-9]* after 24 events to list 1 in a hold of its bank$(comma) expected 23)
	@$(call list_peak_fault,lost_append,hold,LIST_PEAK reads 0 after a clear in the cycle of event)
	@$(call list_peak_fault,one_stage,hold,LIST_PEAK reads [0-9]* at the phase at which EVENTS_INVALID reads)
	@$(call list_peak_fault,old_id,hold,APB read of 000: 0cae0100$(comma) expected 0cae0101)

# Each copy holds one fault of intake_faults.py, in the RTL (FIFOs one
# entry deeper or shallower) or in the bench's own load control (shaper,
# limiter and directed backward requests). The target passes only if each
# fails its run first on the check aimed at it.
INTAKE_FAULT_DIR := $(CHECKS_DIR)/intake_faults

# intake_fault FAULT, FOLDER, RUN, FIRST FAILURE
define intake_fault
python3 tests/cases/intake_faults.py $(1) $(INTAKE_FAULT_DIR)/$(1) > /dev/null || exit 1; \
python3 scripts/four_state.py --design design.json --runs $(3) --timeout $(CHECK_TIMEOUT) \
    --label $(1) --out $(INTAKE_FAULT_DIR)/$(1) --$(2)-dir $(INTAKE_FAULT_DIR)/$(1)/$(2) \
    -- $(CHECK_PIN) $(call SIM_RUN,$(INTAKE_FAULT_DIR)/$(1)/files.f,odu_cae_tb,$(THREADS)) \
    > $(INTAKE_FAULT_DIR)/$(1).log; status=$$?; \
head -n 1 $(INTAKE_FAULT_DIR)/$(1).log; \
if [ $$status -eq 1 ] && grep -q '^four_state: FAIL $(1) $(3): .* first: [^:]*: $(4)' $(INTAKE_FAULT_DIR)/$(1).log; then \
    echo "intake_fault: $(1) failed the $(3) run as expected"; \
else \
    echo "intake_fault: FAIL $(1) did not fail the $(3) run as expected"; exit 1; \
fi
endef

bench-intake-fails:
	@mkdir -p $(INTAKE_FAULT_DIR)
	@$(call intake_fault,depth_more,rtl,hold,capacity: intake0 accepted 75 events during init before ready fell$(comma) the stated capacity is 74)
	@$(call intake_fault,depth_less,rtl,hold,capacity: intake0 accepted 73 events during init before ready fell$(comma) the stated capacity is 74)
	@$(call intake_fault,shaper,tb,hold,bench: intake load above the stated rate)
	@$(call intake_fault,limiter,tb,workload,bench: intake load above the stated rate)
	@$(call intake_fault,requester,tb,hierarchy,bench: backward load above the stated rules)

# The hold run on the whole RTL of release 1.0, whose event queue issues in
# arrival order across all SRAMs. The target passes only if the run fails
# first on ready or on the wait of an accepted event.
OLD_SCHEDULER_DIR    := $(CHECKS_DIR)/old_scheduler
OLD_SCHEDULER_COMMIT := f083130

bench-old-scheduler-fails:
	@rm -rf $(OLD_SCHEDULER_DIR)
	@python3 tests/cases/old_scheduler.py $(OLD_SCHEDULER_COMMIT) $(OLD_SCHEDULER_DIR) > /dev/null || exit 1; \
	python3 scripts/four_state.py --design $(OLD_SCHEDULER_DIR)/design.json --runs hold --timeout $(CHECK_TIMEOUT) \
	    --label old_scheduler --out $(OLD_SCHEDULER_DIR) --rtl-dir $(OLD_SCHEDULER_DIR)/rtl \
	    -- $(CHECK_PIN) $(call SIM_RUN,$(OLD_SCHEDULER_DIR)/files.f,odu_cae_tb,$(THREADS)) \
	    > $(OLD_SCHEDULER_DIR).log; status=$$?; \
	head -n 1 $(OLD_SCHEDULER_DIR).log; \
	grep -m 3 '^BENCH FAIL' $(OLD_SCHEDULER_DIR)/hold.log; \
	if [ $$status -eq 1 ] && grep -Eq '^four_state: FAIL old_scheduler hold: .* first: [^:]*: (intake[0-3]_ready low at a load inside the stated intake rate|an accepted event waits more than 1,536 cycles)' \
	        $(OLD_SCHEDULER_DIR).log; then \
	    echo "old_scheduler: the hold run failed on the release 1.0 scheduler as expected"; \
	else \
	    echo "old_scheduler: FAIL the hold run did not fail on ready or on an event's wait"; exit 1; \
	fi

# ===========================================================================
# Command FIFO unit bench
# ===========================================================================

CMD_PORT_DIR   := $(CHECKS_DIR)/cmd_port
CMD_PORT_SEEDS ?= 1 2 3

# cmd_port_bench RTL FILE, FOLDER: one four-state run a seed, which passes
# only on exit status 0, a BENCH PASS line and no failure line
define cmd_port_bench
mkdir -p $(2) && printf '%s\n' $(1) tb/cmd_port_tb.sv > $(2)/files.f || exit 1; \
passed=0; failed=0; \
for seed in $(CMD_PORT_SEEDS); do \
    log=$(2)/seed$$seed.log; \
    timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(call SIM_RUN,$(2)/files.f,cmd_port_tb,1) +seed=$$seed > $$log 2>&1; \
    status=$$?; \
    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
        passed=$$((passed + 1)); \
        echo "cmd_port_bench: PASS seed $$seed, $$(grep -m1 '^cmd_port_tb: seed' $$log | sed 's/^cmd_port_tb: seed [0-9]*, //')"; \
    else \
        failed=$$((failed + 1)); \
        echo "cmd_port_bench: FAIL seed $$seed, exit $$status: $$(grep -m1 '^BENCH FAIL' $$log || tail -n 1 $$log)"; \
    fi; \
done; \
echo "cmd_port_bench: $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

cmd-port-bench:
	@$(call cmd_port_bench,rtl/cmd_port.sv,$(CMD_PORT_DIR))

# The copy ties push_ready of cmd_port high. The target passes only if
# every seed fails, each first on push_ready with all 8 entries in use.
cmd-port-bench-fails:
	@python3 tests/cases/push_ready_fault.py rtl/cmd_port.sv $(CMD_PORT_DIR)_fault/cmd_port.sv
	@( $(call cmd_port_bench,$(CMD_PORT_DIR)_fault/cmd_port.sv,$(CMD_PORT_DIR)_fault) ) \
	    > $(CMD_PORT_DIR)_fault/check.log; status=$$?; \
	    cat $(CMD_PORT_DIR)_fault/check.log; \
	test $$status -eq 1 && \
	grep -q '^cmd_port_bench: 0 passed, $(words $(CMD_PORT_SEEDS)) failed' $(CMD_PORT_DIR)_fault/check.log && \
	test $$(grep -c '^cmd_port_bench: FAIL seed [0-9]*, exit 1: BENCH FAIL .*: push_ready is 1 with 8 of 8 entries in use' \
	    $(CMD_PORT_DIR)_fault/check.log) -eq $(words $(CMD_PORT_SEEDS)) && \
	echo "cmd_port_bench failed on push_ready with the entries full, as expected"

# ===========================================================================
# Indirect handshake unit bench
# ===========================================================================

HANDSHAKE_DIR   := $(CHECKS_DIR)/handshake
HANDSHAKE_FILES := odu_cae_pkg.sv sync_2ff.sv clock_gate.sv secded_64_57_encode.sv secded_32_26_encode.sv \
                   apb_bridge.sv indirect_access.sv

# tb/handshake_tb.sv is locked, so the checks of the APB reset are a patch
# of their own, applied to a copy in every run.
HANDSHAKE_TB := $(HANDSHAKE_DIR)_bench/handshake_tb.sv

# handshake_bench RTL FOLDER, FOLDER: one four-state run of the patched
# bench, which passes only on exit status 0, a BENCH PASS line and no
# failure line
define handshake_bench
mkdir -p $(2) $(dir $(HANDSHAKE_TB)) && cp tb/handshake_tb.sv $(HANDSHAKE_TB) && \
    patch -s $(HANDSHAKE_TB) < tb/handshake_reset.patch || exit 1; \
printf '%s\n' $(addprefix $(1)/,$(HANDSHAKE_FILES)) sim/cells/ICGx1_ASAP7_75t_R.sv \
    $(HANDSHAKE_TB) > $(2)/files.f || exit 1; \
timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(call SIM_RUN,$(2)/files.f,handshake_tb,1) > $(2)/run.log 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(2)/run.log && ! grep -q '^BENCH FAIL' $(2)/run.log; then \
    echo "handshake_bench: PASS"; \
else \
    echo "handshake_bench: FAIL exit $$status: $$(grep -m1 '^BENCH FAIL' $(2)/run.log || tail -n 1 $(2)/run.log)"; \
    exit 1; \
fi
endef

handshake-bench:
	@$(call handshake_bench,rtl,$(HANDSHAKE_DIR))

# handshake_fault FAULT, FIRST FAILURE
define handshake_fault
python3 tests/cases/mutant_faults.py $(1) rtl $(HANDSHAKE_DIR)_fault/$(1)/rtl > /dev/null || exit 1; \
( $(call handshake_bench,$(HANDSHAKE_DIR)_fault/$(1)/rtl,$(HANDSHAKE_DIR)_fault/$(1)) ) \
    > $(HANDSHAKE_DIR)_fault/$(1).log; status=$$?; \
cat $(HANDSHAKE_DIR)_fault/$(1).log; \
if [ $$status -eq 1 ] && grep -q '^handshake_bench: FAIL exit 1: BENCH FAIL [0-9.]* ns: $(2)' $(HANDSHAKE_DIR)_fault/$(1).log; then \
    echo "handshake_bench: $(1) failed as expected"; \
else \
    echo "handshake_bench: FAIL $(1) did not fail as expected"; exit 1; \
fi
endef

# Each copy holds one fault of mutant_faults.py, a mutant of a seeded draw
# that no port of the top can show. The target passes only if each fails
# first on the check aimed at it: the result held at the acknowledge,
# a request that was high through the core's reset and init, and the
# status and request after an APB reset.
handshake-bench-fails:
	@$(call handshake_fault,answer_always,result [0-7]$(comma) expected [0-7] as held at the acknowledge)
	@$(call handshake_fault,armed_always,access captured from a request that was high through reset and init)
	@$(call handshake_fault,bridge_reset_never,IND_STATUS busy$(comma) done and result must read zero and the request must be low after an APB reset)

HANDSHAKE_RESET_DIR    := $(CHECKS_DIR)/handshake_reset_fault
HANDSHAKE_RESET_COMMIT := 4c5f500

.PHONY: handshake-bench-reset-fails

# Handshake files of release 1.5, whose status copies keep their values through an APB reset
handshake-bench-reset-fails:
	@python3 tests/cases/handshake_reset_fault.py $(HANDSHAKE_RESET_COMMIT) $(HANDSHAKE_RESET_DIR)/rtl > /dev/null || exit 1; \
	( $(call handshake_bench,$(HANDSHAKE_RESET_DIR)/rtl,$(HANDSHAKE_RESET_DIR)) ) > $(HANDSHAKE_RESET_DIR)/check.log; \
	status=$$?; \
	cat $(HANDSHAKE_RESET_DIR)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^handshake_bench: FAIL exit 1: BENCH FAIL [0-9.]* ns: an access started in the first APB cycle after an APB reset must end NOT_READY' \
	       $(HANDSHAKE_RESET_DIR)/check.log; then \
	    echo "handshake_bench: the release 1.5 handshake failed on the access after the APB reset as expected"; \
	else \
	    echo "handshake_bench: FAIL the release 1.5 handshake did not fail on the access after the APB reset"; exit 1; \
	fi

# ===========================================================================
# Bank port unit bench
# ===========================================================================

BANK_PORT_DIR   := $(CHECKS_DIR)/bank_port
BANK_PORT_SEEDS ?= 1 2 3
BANK_PORT_FILES := odu_cae_pkg.sv clock_gate.sv secded_64_57_encode.sv secded_64_57_decode.sv bank_port.sv

# bank_port_bench RTL FOLDER, FOLDER: one four-state run a seed, which
# passes only on exit status 0, a BENCH PASS line and no failure line
define bank_port_bench
mkdir -p $(2) && printf '%s\n' $(addprefix $(1)/,$(BANK_PORT_FILES)) sim/cells/ICGx1_ASAP7_75t_R.sv \
    tb/bank_port_tb.sv > $(2)/files.f || exit 1; \
passed=0; failed=0; \
for seed in $(BANK_PORT_SEEDS); do \
    log=$(2)/seed$$seed.log; \
    timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(call SIM_RUN,$(2)/files.f,bank_port_tb,1) +seed=$$seed > $$log 2>&1; \
    status=$$?; \
    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
        passed=$$((passed + 1)); \
        echo "bank_port_bench: PASS seed $$seed, $$(grep -m1 '^bank_port_tb: seed' $$log | sed 's/^bank_port_tb: seed [0-9]*, //')"; \
    else \
        failed=$$((failed + 1)); \
        echo "bank_port_bench: FAIL seed $$seed, exit $$status: $$(grep -m1 '^BENCH FAIL' $$log || tail -n 1 $$log)"; \
    fi; \
done; \
echo "bank_port_bench: $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

bank-port-bench:
	@$(call bank_port_bench,rtl,$(BANK_PORT_DIR))

# The copy holds survivor L of the seed 23 draw, which keeps an event out
# while entry 0 and one other entry are free. The target passes only if
# every seed fails, each first on such an event refused.
bank-port-bench-fails:
	@python3 tests/cases/mutant_faults.py pair_needs_one rtl $(BANK_PORT_DIR)_fault/rtl > /dev/null
	@( $(call bank_port_bench,$(BANK_PORT_DIR)_fault/rtl,$(BANK_PORT_DIR)_fault) ) \
	    > $(BANK_PORT_DIR)_fault/check.log; status=$$?; \
	    cat $(BANK_PORT_DIR)_fault/check.log; \
	test $$status -eq 1 && \
	grep -q '^bank_port_bench: 0 passed, $(words $(BANK_PORT_SEEDS)) failed' $(BANK_PORT_DIR)_fault/check.log && \
	test $$(grep -c '^bank_port_bench: FAIL seed [0-9]*, exit 1: BENCH FAIL .*: event read of word [0-9a-f]* refused with 2 of 4 entries free and no write-back waiting' \
	    $(BANK_PORT_DIR)_fault/check.log) -eq $(words $(BANK_PORT_SEEDS)) && \
	echo "bank_port_bench failed on an event refused with two entries free, as expected"

# ===========================================================================
# SRAM clock gate unit bench
# ===========================================================================

# The wrappers come from the wide block's own RTL, which make wide-rtl writes.
SRAM_GATE_DIR    := $(CHECKS_DIR)/sram_gate
SRAM_GATE_SEED   ?= 1
SRAM_GATE_FILES  := clock_gate.sv sram_256x64.sv sram_256x32.sv sram_128x64.sv sram_64x64_1r1w.sv
SRAM_GATE_MODELS := sim/cells/ICGx1_ASAP7_75t_R.sv sim/macros/fakeram_256x64.sv sim/macros/fakeram7_256x32.sv \
                    sim/macros/fakeram7_128x64.sv sim/macros/fakeregfile_64x64.sv

# sram_gate_bench RTL FOLDER, FOLDER: one four-state run, which passes only
# on exit status 0, a BENCH PASS line and no failure line
define sram_gate_bench
mkdir -p $(2) && printf '%s\n' $(addprefix $(1)/,$(SRAM_GATE_FILES)) $(SRAM_GATE_MODELS) \
    tb/sram_gate_tb.sv > $(2)/files.f || exit 1; \
timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(call SIM_RUN,$(2)/files.f,sram_gate_tb,1) +seed=$(SRAM_GATE_SEED) \
    > $(2)/run.log 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(2)/run.log && ! grep -q '^BENCH FAIL' $(2)/run.log; then \
    echo "sram_gate_bench: PASS seed $(SRAM_GATE_SEED), $$(grep -m1 '^sram_gate_tb: seed' $(2)/run.log | sed 's/^sram_gate_tb: seed [0-9]*, //')"; \
else \
    echo "sram_gate_bench: FAIL exit $$status: $$(grep -m1 '^BENCH FAIL' $(2)/run.log || tail -n 1 $(2)/run.log)"; \
    exit 1; \
fi
endef

SRAM_GATE_SOURCES := $(addprefix $(WIDE_SOURCE)/rtl/,$(SRAM_GATE_FILES))

sram-gate-bench: $(SRAM_GATE_SOURCES)
	@$(call sram_gate_bench,$(WIDE_SOURCE)/rtl,$(SRAM_GATE_DIR))

# sram_gate_fault FAULT, FIRST FAILURE
define sram_gate_fault
python3 tests/cases/sram_gate_faults.py $(1) $(WIDE_SOURCE)/rtl $(SRAM_GATE_DIR)_fault/$(1)/rtl > /dev/null || exit 1; \
( $(call sram_gate_bench,$(SRAM_GATE_DIR)_fault/$(1)/rtl,$(SRAM_GATE_DIR)_fault/$(1)) ) \
    > $(SRAM_GATE_DIR)_fault/$(1).log; status=$$?; \
cat $(SRAM_GATE_DIR)_fault/$(1).log; \
if [ $$status -eq 1 ] && grep -q '^sram_gate_bench: FAIL exit 1: BENCH FAIL [0-9.]* ns cycle [0-9]*: $(2)' $(SRAM_GATE_DIR)_fault/$(1).log; then \
    echo "sram_gate_bench: $(1) failed as expected"; \
else \
    echo "sram_gate_bench: FAIL $(1) did not fail as expected"; exit 1; \
fi
endef

# The unchanged copy must pass first, so that a failure of a faulty copy
# comes from its fault. Each other copy holds one fault of
# sram_gate_faults.py, and the target passes only if each fails first on
# the check aimed at it: the clock pin of the gate that it changes in an
# idle cycle with scan_en low, the macro's enable pins, and the read data.
sram-gate-bench-fails: $(SRAM_GATE_SOURCES)
	@python3 tests/cases/sram_gate_faults.py unchanged $(WIDE_SOURCE)/rtl $(SRAM_GATE_DIR)_fault/unchanged/rtl > /dev/null
	@$(call sram_gate_bench,$(SRAM_GATE_DIR)_fault/unchanged/rtl,$(SRAM_GATE_DIR)_fault/unchanged)
	@$(call sram_gate_fault,state_gate_open,sram_256x64 clock pin rose in an idle cycle with scan_en low)
	@$(call sram_gate_fault,mid_test_open,sram_128x64 clock pin rose in an idle cycle with scan_en low)
	@$(call sram_gate_fault,read_gate_on_write,sram_64x64_1r1w read clock pin rose in an idle cycle with scan_en low)
	@$(call sram_gate_fault,prov_gate_open,sram_256x32 clock pin rose in an idle cycle with scan_en low)
	@$(call sram_gate_fault,write_gate_open,sram_64x64_1r1w write clock pin rose in an idle cycle with scan_en low)
	@$(call sram_gate_fault,macro_enable_high,sram_128x64 macro enable pin 1$(comma) expected 0 as driven)
	@$(call sram_gate_fault,macro_write_low,sram_256x32 read data [0-9a-fx]*$(comma) expected [0-9a-f]* held from the read of word)

# ===========================================================================
# Counter clock gate unit bench
# ===========================================================================

# The counter bank comes from the wide block's own RTL, which make wide-rtl
# writes.
COUNTER_GATE_DIR    := $(CHECKS_DIR)/counter_gate
COUNTER_GATE_SEED   ?= 1
COUNTER_GATE_FILES  := odu_cae_pkg.sv clock_gate.sv counter_bank.sv
COUNTER_GATE_MODELS := sim/cells/ICGx1_ASAP7_75t_R.sv

# counter_gate_bench RTL FOLDER, FOLDER: one four-state run, which passes
# only on exit status 0, a BENCH PASS line and no failure line
define counter_gate_bench
mkdir -p $(2) && printf '%s\n' $(addprefix $(1)/,$(COUNTER_GATE_FILES)) $(COUNTER_GATE_MODELS) \
    tb/counter_gate_tb.sv > $(2)/files.f || exit 1; \
timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(call SIM_RUN,$(2)/files.f,counter_gate_tb,1) +seed=$(COUNTER_GATE_SEED) \
    > $(2)/run.log 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(2)/run.log && ! grep -q '^BENCH FAIL' $(2)/run.log; then \
    echo "counter_gate_bench: PASS seed $(COUNTER_GATE_SEED), $$(grep -m1 '^counter_gate_tb: seed' $(2)/run.log | sed 's/^counter_gate_tb: seed [0-9]*, //')"; \
else \
    echo "counter_gate_bench: FAIL exit $$status: $$(grep -m1 '^BENCH FAIL' $(2)/run.log || tail -n 1 $(2)/run.log)"; \
    exit 1; \
fi
endef

COUNTER_GATE_SOURCES := $(addprefix $(WIDE_SOURCE)/rtl/,$(COUNTER_GATE_FILES))

counter-gate-bench: $(COUNTER_GATE_SOURCES)
	@$(call counter_gate_bench,$(WIDE_SOURCE)/rtl,$(COUNTER_GATE_DIR))

# counter_gate_fault FAULT, FIRST FAILURE
define counter_gate_fault
python3 tests/cases/counter_gate_faults.py $(1) $(WIDE_SOURCE)/rtl $(COUNTER_GATE_DIR)_fault/$(1)/rtl > /dev/null || exit 1; \
( $(call counter_gate_bench,$(COUNTER_GATE_DIR)_fault/$(1)/rtl,$(COUNTER_GATE_DIR)_fault/$(1)) ) \
    > $(COUNTER_GATE_DIR)_fault/$(1).log; status=$$?; \
cat $(COUNTER_GATE_DIR)_fault/$(1).log; \
if [ $$status -eq 1 ] && grep -q '^counter_gate_bench: FAIL exit 1: BENCH FAIL [0-9.]* ns cycle [0-9]*: $(2)' $(COUNTER_GATE_DIR)_fault/$(1).log; then \
    echo "counter_gate_bench: $(1) failed as expected"; \
else \
    echo "counter_gate_bench: FAIL $(1) did not fail as expected"; exit 1; \
fi
endef

# The unchanged copy must pass first, so that a failure of a faulty copy
# comes from its fault. Each other copy holds one fault of
# counter_gate_faults.py, and the target passes only if each fails first
# on the check aimed at it: the gate's clock in a cycle that cannot change
# the counter, the clock with scan_en high, and the read value of a
# counter whose gate stayed shut.
counter-gate-bench-fails: $(COUNTER_GATE_SOURCES)
	@python3 tests/cases/counter_gate_faults.py unchanged $(WIDE_SOURCE)/rtl $(COUNTER_GATE_DIR)_fault/unchanged/rtl > /dev/null
	@$(call counter_gate_bench,$(COUNTER_GATE_DIR)_fault/unchanged/rtl,$(COUNTER_GATE_DIR)_fault/unchanged)
	@$(call counter_gate_fault,backward_errors_open,counter 8 clock rose in a cycle that cannot change it)
	@$(call counter_gate_fault,sweep_last_no_end,counter 0 (SWEEP_LAST) read [0-9a-fx]*$(comma) expected [0-9a-f]*)
	@$(call counter_gate_fault,test_enable_dropped,counter [0-9]* clock stopped with scan_en high)
	@$(call counter_gate_fault,clear_closed,counter [0-9]* ([A-Z_]*) read [0-9a-fx]*$(comma) expected 00000000)

# ===========================================================================
# Layout targets
# ===========================================================================

# check_targets DEF, DESIGN, FOLDER: every testbench run of DESIGN into
# FOLDER, then the targets on DEF
define check_targets
python3 scripts/four_state.py --design $(2) --jobs $(THREADS) --timeout $(CHECK_TIMEOUT) \
    --label bench --out $(3) -- $(CHECK_PIN) $(call SIM_RUN,$(3)/files.f,odu_cae_tb,1); \
python3 scripts/check_targets.py --def $(1) --design $(2) --runs $(3)/runs.txt
endef

check-targets: $(FINAL_DEF)
	@$(call check_targets,$(FINAL_DEF),design.json,$(CHECKS_DIR)/bench)

# The wide block's layout, with the figures of the patched bench
check-targets-wide: $(WIDE_DEF) $(WIDE_DESIGN)
	@$(call check_targets,$(WIDE_DEF),$(WIDE_DESIGN),$(CHECKS_DIR)/bench_wide)

# Metal revision 2's layout, with the figures of the level's bench
check-targets-wide-metal: $$(WIDE_METAL_DEF) $$(WIDE_METAL_DESIGN)
	@$(call check_targets,$(WIDE_METAL_DEF),$(WIDE_METAL_DESIGN),$(CHECKS_DIR)/bench_wide_metal)

# check_targets_fails DEF, DESIGN, BENCH FOLDER, FOLDER: the targets on a
# copy of DEF that renames RVT cells to SLVT until they make up 29% of the
# cells. It passes only if the SLVT share alone fails.
define check_targets_fails
mkdir -p $(4)
python3 tests/cases/slvt_fault.py $(1) $(4)/$(notdir $(1))
( $(call check_targets,$(4)/$(notdir $(1)),$(2),$(3)) ) \
    > $(4)/check.log; \
    status=$$?; cat $(4)/check.log; \
test $$status -eq 1 && \
grep -q '^check_targets: 2 passed, 1 failed' $(4)/check.log && \
grep -q '^check_targets: FAIL SLVT share' $(4)/check.log && \
echo "check_targets failed on the SLVT share alone, as expected"
endef

check-targets-fails: $(FINAL_DEF)
	@$(call check_targets_fails,$(FINAL_DEF),design.json,$(CHECKS_DIR)/bench,$(CHECKS_DIR)/targets_fault)

check-targets-wide-metal-fails: $$(WIDE_METAL_DEF) $$(WIDE_METAL_DESIGN)
	@$(call check_targets_fails,$(WIDE_METAL_DEF),$(WIDE_METAL_DESIGN),$(CHECKS_DIR)/bench_wide_metal,$(CHECKS_DIR)/targets_fault_wide_metal)

# ===========================================================================
# ECO targets
# ===========================================================================

ECO_DEF := $(ECO_DIR)/10_eco.def

# check_eco DEF, START, DESIGN: banned cells, macros, ports, outline and
# SLVT share of DEF, against the frozen layout and with design.json unless
# a START and a DESIGN are given
define check_eco
python3 scripts/check_eco.py --start $(or $(2),$(FINAL_DEF)) --final $(1) --banned $(KIT_DIR)/banned_cells.txt \
    --design $(or $(3),design.json)
endef

check-eco: $(ECO_DEF)
	@$(call check_eco,$(ECO_DEF))

check-eco-metal: $(METAL_DIR)/11_metal.def
	@$(call check_eco,$(METAL_DIR)/11_metal.def)

# The wide block was built on the updated kit from synthesis on and has no
# earlier layout to compare with, so only its cells are judged.
check-banned-wide: $(WIDE_DEF)
	@python3 scripts/check_eco.py --final $(WIDE_DEF) --banned $(KIT_DIR)/banned_cells.txt --design $(WIDE_DESIGN)

# Metal revision 2 against the wide block's routed layout, whose outline,
# macros and ports it keeps. The wide block fixes all its ports, so the
# faulty copy moves a FIXED one.
check-eco-wide-metal: $$(WIDE_METAL_DEF) $(WIDE_DEF) $$(WIDE_METAL_DESIGN)
	@$(call check_eco,$(WIDE_METAL_DEF),$(WIDE_DEF),$(WIDE_METAL_DESIGN))

# check_eco_fails DEF, FOLDER, START, DESIGN, PORT STATUS: the check on a
# copy of DEF that puts a scan flop back to SLVT and moves an SRAM and the
# first port of the status (PLACED unless given). It passes only if the
# check fails on exactly those three.
define check_eco_fails
mkdir -p $(2)
python3 tests/cases/eco_faults.py $(1) $(2)/$(notdir $(1))$(if $(5), $(5))
$(call check_eco,$(2)/$(notdir $(1)),$(3),$(4)) > $(2)/check.log; \
    status=$$?; cat $(2)/check.log; \
test $$status -eq 1 && \
grep -q '^check_eco: 2 passed, 3 failed' $(2)/check.log && \
grep -q '^check_eco: FAIL banned cells' $(2)/check.log && \
grep -q '^check_eco: FAIL macros' $(2)/check.log && \
grep -q '^check_eco: FAIL ports' $(2)/check.log && \
echo "check_eco failed on the banned cell, the SRAM and the port, as expected"
endef

check-eco-fails: $(ECO_DEF)
	@$(call check_eco_fails,$(ECO_DEF),$(CHECKS_DIR)/eco_fault)

check-eco-wide-metal-fails: $$(WIDE_METAL_DEF) $(WIDE_DEF) $$(WIDE_METAL_DESIGN)
	@$(call check_eco_fails,$(WIDE_METAL_DEF),$(CHECKS_DIR)/eco_fault_wide_metal,$(WIDE_DEF),$(WIDE_METAL_DESIGN),FIXED)

# The copy of the wide DEF puts one scan flop at SLVT. The target passes
# only if the banned cell alone fails.
BANNED_FAULT := $(CHECKS_DIR)/banned_fault_wide

check-banned-wide-fails: $(WIDE_DEF)
	@mkdir -p $(BANNED_FAULT)
	@python3 tests/cases/banned_cell_fault.py $(WIDE_DEF) $(BANNED_FAULT)/9_route.def
	@python3 scripts/check_eco.py --final $(BANNED_FAULT)/9_route.def --banned $(KIT_DIR)/banned_cells.txt \
	    --design $(WIDE_DESIGN) > $(BANNED_FAULT)/check.log; \
	    status=$$?; cat $(BANNED_FAULT)/check.log; \
	test $$status -eq 1 && \
	grep -q '^check_eco: 1 passed, 1 failed' $(BANNED_FAULT)/check.log && \
	grep -q '^check_eco: FAIL banned cells: 1 left (SDFHx1_ASAP7_75t_SL 1)' $(BANNED_FAULT)/check.log && \
	echo "check_eco failed on the banned cell alone, as expected"

# Every clock gate of the wide block and of its metal revision 2 must take
# its test enable from scan_en, and every SRAM clock pin must hang on a gate
# of its own.
.PHONY: check-gates-wide check-gates-wide-fails

check-gates-wide: $(WIDE_NETLIST)
	@python3 scripts/check_gates.py $(WIDE_NETLIST)

check-gates-wide-metal: $$(WIDE_METAL_NETLIST)
	@python3 scripts/check_gates.py $(WIDE_METAL_NETLIST)

# Each copy holds one fault of gate_faults.py: the test enable of a gate of
# synthesis tied to a constant net or to a tie cell, an SRAM clock pin on
# the ungated clock, and an SRAM gate enabled from the D side of its
# register. The target passes only if the netlist itself passes and each
# copy fails on its own fault alone.
GATE_FAULT := $(CHECKS_DIR)/gate_faults_wide

# gate_fault NETLIST, FOLDER, FAULT, ITEMS, FAILURE, OTHER FAILURE
define gate_fault
python3 tests/cases/gate_faults.py $(3) $(1) $(2)/$(3).v || exit 1; \
python3 scripts/check_gates.py $(2)/$(3).v > $(2)/$(3).log; status=$$?; \
grep '^check_gates: FAIL' $(2)/$(3).log; \
if [ $$status -eq 1 ] && grep -q '^check_gates: FAIL $(4) items$$' $(2)/$(3).log && \
    grep -q '^check_gates: FAIL $(5)' $(2)/$(3).log && \
    grep -q '^check_gates: FAIL $(or $(6),$(5))' $(2)/$(3).log; then \
    echo "check_gates: $(3) failed as expected"; \
else \
    echo "check_gates: FAIL $(3) did not fail as expected"; exit 1; \
fi
endef

# gate_faults NETLIST, FOLDER: NETLIST itself, then each faulty copy
define gate_faults
mkdir -p $(2)
python3 scripts/check_gates.py $(1) > $(2)/netlist.log || \
    { cat $(2)/netlist.log; echo "check_gates: FAIL $(1) itself fails"; exit 1; }
tail -n 1 $(2)/netlist.log
$(call gate_fault,$(1),$(2),se_constant,1,SE of .* comes from constant 1.b0$(comma) not from scan_en)
$(call gate_fault,$(1),$(2),se_tie,1,SE of .* comes from TIELOx1_ASAP7_75t_R gate_fault_tie pin L$(comma) not from scan_en)
$(call gate_fault,$(1),$(2),sram_clock,2,clk of fakeram.* port clk$(comma) not directly by a clock gate,11 SRAM clock gates found$(comma) 12 expected)
$(call gate_fault,$(1),$(2),sram_enable,1,ENA of .*\.u_macro_gate\.u_icg comes from .*$(comma) not from a flop)
endef

check-gates-wide-fails: $(WIDE_NETLIST)
	@$(call gate_faults,$(WIDE_NETLIST),$(GATE_FAULT))

check-gates-wide-metal-fails: $$(WIDE_METAL_NETLIST)
	@$(call gate_faults,$(WIDE_METAL_NETLIST),$(CHECKS_DIR)/gate_faults_wide_metal)

# ===========================================================================
# SRAM spacing
# ===========================================================================

# sram_spacing GDS
define sram_spacing
$(CHECK_PIN) timeout $(CHECK_TIMEOUT) python3 scripts/check_sram_spacing.py --gds $(1) --design design.json
endef

SPACING_FAULT := $(CHECKS_DIR)/sram_spacing_fault

check-sram-spacing: $(FINAL_GDS)
	@$(call sram_spacing,$(FINAL_GDS))

check-sram-spacing-eco: $(ECO_DIR)/$(TOP)_eco.gds
	@$(call sram_spacing,$(ECO_DIR)/$(TOP)_eco.gds)

check-sram-spacing-metal: $(METAL_DIR)/$(TOP)_metal.gds
	@$(call sram_spacing,$(METAL_DIR)/$(TOP)_metal.gds)

check-sram-spacing-wide: $(WIDE_GDS)
	@$(call sram_spacing,$(WIDE_GDS))

check-sram-spacing-wide-metal: $$(WIDE_METAL_GDS)
	@$(call sram_spacing,$(WIDE_METAL_GDS))

# sram_spacing_fails GDS, FOLDER: the check on a copy of GDS that moves the
# wire on one SRAM pin 12 nm into the gap beside it, and cuts the wire on
# another pin to leave a 24 nm island. It passes only if the check fails
# on those two faults alone, at the places that the fault script gives.
define sram_spacing_fails
mkdir -p $(2)
python3 tests/cases/sram_gap_fault.py $(1) $(2)/$(notdir $(1)) $(2)/place.txt
$(call sram_spacing,$(2)/$(notdir $(1))) > $(2)/check.log; status=$$?; \
    cat $(2)/check.log; \
test $$status -eq 1 && \
grep -q '^check_sram_spacing: 1 violation of 40 nm spacing, 1 violation of 44 nm width, FAIL' $(2)/check.log && \
test $$(grep -c '^check_sram_spacing: FAIL ' $(2)/check.log) -eq 2 && \
grep '^check_sram_spacing: FAIL ' $(2)/check.log | grep -F "$$(sed -n 1p $(2)/place.txt)" | grep -qF "at $$(sed -n 2p $(2)/place.txt)" && \
grep '^check_sram_spacing: FAIL ' $(2)/check.log | grep -F "$$(sed -n 3p $(2)/place.txt)" | grep -qF "at $$(sed -n 4p $(2)/place.txt)" && \
echo "check_sram_spacing failed on the moved wire and the narrowed wire alone, as expected"
endef

check-sram-spacing-fails: $(FINAL_GDS)
	@$(call sram_spacing_fails,$(FINAL_GDS),$(SPACING_FAULT))

check-sram-spacing-wide-metal-fails: $$(WIDE_METAL_GDS)
	@$(call sram_spacing_fails,$(WIDE_METAL_GDS),$(CHECKS_DIR)/sram_spacing_fault_wide_metal)

# ===========================================================================
# Metal revision 2 of the wide derivative
# ===========================================================================

# The checks of the level and their faulty inputs, as the wide block runs
# them on its own layout, which is also compared with the wide block's.
checks-wide-metal: scan-shift-wide-metal four-state-wide-metal check-targets-wide-metal \
                   check-sram-spacing-wide-metal check-eco-wide-metal check-gates-wide-metal

checks-wide-metal-fails: scan-shift-wide-metal-fails four-state-wide-metal-fails check-targets-wide-metal-fails \
                         check-sram-spacing-wide-metal-fails check-eco-wide-metal-fails check-gates-wide-metal-fails \
                         check-floorplan-fails-wide-metal

# ===========================================================================
# Stalled list run
# ===========================================================================

# stalled-list-bench runs the stalled_list run of tb/stalled_list.patch on
# rtl/. With cmd0_ready held low in lane 0's LO level, a list of 17 events
# whose head lies in the lane's window must not hold back an MO event or an
# event of a bank of lane 1, and every event must be applied once ready
# rises. stalled-list-bench-fails runs it on the whole RTL of 4c5f500, whose
# scheduler asks such a list in every cycle, and passes only if the run
# fails first on the MO event.
.PHONY: stalled-list-bench stalled-list-bench-fails

STALLED_LIST_DIR    := $(CHECKS_DIR)/stalled_list
STALLED_LIST_COMMIT := 4c5f500

# stalled_list_run FOLDER, LABEL, COMMIT: the patched bench and model in
# FOLDER and one four-state run, on rtl/ unless a COMMIT is given. The run's
# exit status is left in status.
define stalled_list_run
rm -rf $(1) && mkdir -p $(1) && cp -r tb model $(1)/ && patch -s -p1 -d $(1) < tb/stalled_list.patch && \
python3 tests/cases/stalled_list_fault.py $(1) $(3) > /dev/null || exit 1; \
python3 scripts/four_state.py --design $(1)/design.json --runs stalled_list --timeout $(CHECK_TIMEOUT) \
    --label $(2) --out $(1)/run \
    -- $(CHECK_PIN) $(call SIM_RUN,$(1)/run/files.f,odu_cae_tb,$(THREADS)) \
    > $(1).log; status=$$?
endef

stalled-list-bench:
	@$(call stalled_list_run,$(STALLED_LIST_DIR),stalled_list); \
	log=$(STALLED_LIST_DIR)/run/stalled_list.log; \
	head -n 1 $(STALLED_LIST_DIR).log; \
	grep '^run stalled_list: ' $$log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "stalled_list: PASS"; \
	else \
	    grep -m 3 '^BENCH FAIL' $$log; echo "stalled_list: FAIL exit $$status"; exit 1; \
	fi

stalled-list-bench-fails:
	@$(call stalled_list_run,$(STALLED_LIST_DIR)_fault,stalled_list_fault,$(STALLED_LIST_COMMIT)); \
	head -n 1 $(STALLED_LIST_DIR)_fault.log; \
	grep -m 3 '^BENCH FAIL' $(STALLED_LIST_DIR)_fault/run/stalled_list.log; \
	if [ $$status -eq 1 ] && grep -q '^four_state: FAIL stalled_list_fault stalled_list: .* first: [^:]*: stalled_list: MO event not applied while cmd0_ready is low' \
	        $(STALLED_LIST_DIR)_fault.log; then \
	    echo "stalled_list: the run failed on the scheduler of $(STALLED_LIST_COMMIT) as expected"; \
	else \
	    echo "stalled_list: FAIL the run did not fail first on the MO event"; exit 1; \
	fi

# ===========================================================================
# Busy list run
# ===========================================================================

# busy-list-bench runs the busy_list run of tb/busy_list.patch on rtl/. After
# each of four core resets, a list of 24 events waits for its SRAM, which 64
# backward reads and their consumes take in nearly every cycle, and a BIP-8
# count for a free SRAM must come back from the second request after its
# acceptance, in the MO round once the MO level has ended. After a fifth,
# the lists of both mid SRAMs wait at once behind such requests, and a count
# for a state bank must come back from the first request after it falls due.
# After a sixth, with the whole tree in service, the lists of state banks 0
# and 1 are long as lane 0 ends its LO level, backward reads take the two
# banks by turns, two cycles of every four each, and three counts for MO
# ODUs must each come back from a request 30 cycles after acceptance.
# busy-list-bench-fails runs it on the whole RTL of 48f0ed3, whose scheduler
# asks a long list first while higher-ranked accesses take its SRAM, and
# passes only if the run fails first on the count. busy-list-bench-turns-fails
# runs it on the whole RTL of 5c8eeb5, whose scheduler drops a long list's
# precedence only two cycles after a higher-ranked access took its SRAM,
# and passes only if the run fails first on the count of round 5.
.PHONY: busy-list-bench busy-list-bench-fails busy-list-bench-turns-fails

BUSY_LIST_DIR          := $(CHECKS_DIR)/busy_list
BUSY_LIST_COMMIT       := 48f0ed3
BUSY_LIST_TURNS_COMMIT := 5c8eeb5

# busy_list_run FOLDER, LABEL, COMMIT: the patched bench and model in FOLDER
# and one four-state run, on rtl/ unless a COMMIT is given. The run's exit
# status is left in status.
define busy_list_run
rm -rf $(1) && mkdir -p $(1) && cp -r tb model $(1)/ && patch -s -p1 -d $(1) < tb/busy_list.patch && \
python3 tests/cases/busy_list_fault.py $(1) $(3) > /dev/null || exit 1; \
python3 scripts/four_state.py --design $(1)/design.json --runs busy_list --timeout $(CHECK_TIMEOUT) \
    --label $(2) --out $(1)/run \
    -- $(CHECK_PIN) $(call SIM_RUN,$(1)/run/files.f,odu_cae_tb,$(THREADS)) \
    > $(1).log; status=$$?
endef

busy-list-bench:
	@$(call busy_list_run,$(BUSY_LIST_DIR),busy_list); \
	log=$(BUSY_LIST_DIR)/run/busy_list.log; \
	head -n 1 $(BUSY_LIST_DIR).log; \
	grep '^run busy_list: ' $$log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "busy_list: PASS"; \
	else \
	    grep -m 3 '^BENCH FAIL' $$log; echo "busy_list: FAIL exit $$status"; exit 1; \
	fi

busy-list-bench-fails:
	@$(call busy_list_run,$(BUSY_LIST_DIR)_fault,busy_list_fault,$(BUSY_LIST_COMMIT)); \
	head -n 1 $(BUSY_LIST_DIR)_fault.log; \
	grep -m 3 '^BENCH FAIL' $(BUSY_LIST_DIR)_fault/run/busy_list.log; \
	if [ $$status -eq 1 ] && grep -q '^four_state: FAIL busy_list_fault busy_list: .* first: [^:]*: busy_list: count not returned in time' \
	        $(BUSY_LIST_DIR)_fault.log; then \
	    echo "busy_list: the run failed on the scheduler of $(BUSY_LIST_COMMIT) as expected"; \
	else \
	    echo "busy_list: FAIL the run did not fail first on the count"; exit 1; \
	fi

busy-list-bench-turns-fails:
	@$(call busy_list_run,$(BUSY_LIST_DIR)_turns_fault,busy_list_turns_fault,$(BUSY_LIST_TURNS_COMMIT)); \
	head -n 1 $(BUSY_LIST_DIR)_turns_fault.log; \
	grep -m 3 '^BENCH FAIL' $(BUSY_LIST_DIR)_turns_fault/run/busy_list.log; \
	if [ $$status -eq 1 ] && grep -q '^four_state: FAIL busy_list_turns_fault busy_list: .* first: [^:]*: busy_list: count not returned in time: .* while lists 0 and 1 wait$$' \
	        $(BUSY_LIST_DIR)_turns_fault.log; then \
	    echo "busy_list: the run failed on the scheduler of $(BUSY_LIST_TURNS_COMMIT) as expected"; \
	else \
	    echo "busy_list: FAIL the run did not fail first on the count of round 5"; exit 1; \
	fi
