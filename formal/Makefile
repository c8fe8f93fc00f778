# ---------------------------------------------------------------------------
# Makefile : model checks of the bank pipeline, handshake and credits
# ---------------------------------------------------------------------------

BUILD   ?= ../build/formal
THREADS ?= 4
CPUS    ?= 0-$(shell expr $(THREADS) - 1)
LIMIT   ?= 300

RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
RUN     := timeout $(LIMIT) taskset -c $(CPUS)

MODELS  := bank_rmw bank_bei bank_issue apb_handshake

fault_numbers_bank_rmw      := 1 2 3 4 5
fault_numbers_bank_bei      := 1 2 3 4
fault_numbers_bank_issue    := 1 2 3
fault_numbers_apb_handshake := 1 2 3 4 5

FAULTS  := $(foreach m,$(MODELS),$(foreach n,$(fault_numbers_$(m)),$(m)_fault$(n)))

.PHONY: all faults cases install clean check-tool check-sby credits credits-fault \
        handshake-miter handshake-miter-fault handshake-miter-free $(MODELS) $(FAULTS)
.SECONDARY:

all: $(MODELS) credits handshake-miter
faults: $(FAULTS) credits-fault handshake-miter-fault

install:
	apt-get install -y rumur

check-tool:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found, run make -C formal install"; exit 1; }

# ---------------------------------------------------------------------------
# Models as specified
# ---------------------------------------------------------------------------

$(BUILD)/%.c: %.m | check-tool
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%
	@$(RUN) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -h "cover\|states, " $(BUILD)/$@.log | sed 's/^[ \t]*/  /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  awk -v none="$(none_$@)" -f trace.awk $(BUILD)/$@.log; \
	  echo "$@: FAIL (status $$status, log $(BUILD)/$@.log)"; exit 1; \
	fi; \
	echo "$@: PASS"

# ---------------------------------------------------------------------------
# Fault versions, one removed fix each
# ---------------------------------------------------------------------------

expect_bank_rmw_fault1      := at most one read-modify-write in flight per word
expect_bank_rmw_fault2      := lane lost too many cycles in one sweep
expect_bank_rmw_fault3      := lane waits for an event that started after the level began
expect_bank_rmw_fault4      := write-back buffer overflow
expect_bank_rmw_fault5      := at most one read-modify-write in flight per word
expect_bank_bei_fault1      := settled word holds every count not returned
expect_bank_bei_fault2      := settled word holds every count not returned
expect_bank_bei_fault3      := settled word holds the last update of the other field
expect_bank_bei_fault4      := settled word holds every count not returned
expect_bank_issue_fault1    := event for a free SRAM held back
expect_bank_issue_fault2    := no event lost or applied twice
expect_bank_issue_fault3    := settled word holds every count not returned
expect_apb_handshake_fault1 := busy core has not applied its access yet
expect_apb_handshake_fault2 := deadlock
expect_apb_handshake_fault3 := request raised while the core is busy
expect_apb_handshake_fault4 := request raised during core reset or init ended OK
expect_apb_handshake_fault5 := deadlock

# A reset ends any wait, so a hang shows only once no reset is left.
limits_apb_handshake_fault2 := APB_RESETS=0 CORE_RESETS=1
limits_apb_handshake_fault5 := APB_RESETS=1 CORE_RESETS=1

# The lane meets its own write-back only when sweeps follow each other at
# once, and events and indirect writes take no part.
limits_bank_rmw_fault5      := GAP=1 EVENTS_FRAME=0 INDIRECT_FRAME=0

limits = $(foreach kv,$(limits_$(1)),\
           -e 's/^( +$(word 1,$(subst =, ,$(kv))) +: )[0-9]+;/\1$(word 2,$(subst =, ,$(kv)));/')

$(BUILD)/bank_rmw_fault%.m: bank_rmw.m Makefile
	@mkdir -p $(BUILD)
	sed -E -e 's/^( +FAULT +: )0;/\1$*;/' $(call limits,bank_rmw_fault$*) $< > $@
	@grep -q "FAULT *: $*;" $@

$(BUILD)/bank_bei_fault%.m: bank_bei.m Makefile
	@mkdir -p $(BUILD)
	sed -E -e 's/^( +FAULT +: )0;/\1$*;/' $< > $@
	@grep -q "FAULT *: $*;" $@

$(BUILD)/bank_issue_fault%.m: bank_issue.m Makefile
	@mkdir -p $(BUILD)
	sed -E -e 's/^( +FAULT +: )0;/\1$*;/' $< > $@
	@grep -q "FAULT *: $*;" $@

$(BUILD)/apb_handshake_fault%.m: apb_handshake.m Makefile
	@mkdir -p $(BUILD)
	sed -E -e 's/^( +FAULT +: )0;/\1$*;/' $(call limits,apb_handshake_fault$*) $< > $@
	@grep -q "FAULT *: $*;" $@

# One thread, so that the search is breadth first and the trace shortest.
$(BUILD)/%.c: $(BUILD)/%.m | check-tool
	$(RUMUR) --quiet --threads 1 --pack-state off --output $@ $<

# input values that mean no request, for the trace filter
model_const    = $(shell sed -n 's/^ *$(1) *: *\([0-9]*\);.*/\1/p' $(2))
none_bank_rmw   := $(call model_const,WORDS,bank_rmw.m)
none_bank_bei   := $(call model_const,WORDS,bank_bei.m)
none_bank_issue := ($(shell expr $(call model_const,SRAMS,bank_issue.m) \* $(call model_const,WORDS,bank_issue.m))|KIND_NONE)

$(FAULTS): %: $(BUILD)/%
	@$(RUN) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	awk -v none="$(none_$(firstword $(subst _fault, ,$@)))" -f trace.awk \
	  $(BUILD)/$@.log > $(BUILD)/$@.trace; \
	if [ $$status -eq 1 ] && grep -q "$(expect_$@)" $(BUILD)/$@.log; then \
	  echo "$@: fails as expected ($(expect_$@)), trace in $(BUILD)/$@.trace"; \
	else \
	  echo "$@: did not fail on '$(expect_$@)' (status $$status)"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Lane credits against the command FIFO, by k-induction
# ---------------------------------------------------------------------------

SBY         := sby
SBY_RUN     := $(RUN) $(SBY) -f -j $(THREADS)
CREDITS_SRC := credits.sby credit_check.sv \
               $(addprefix ../rtl/,odu_cae_pkg.sv secded_64_57_encode.sv sweep_sequencer.sv sweep_lane.sv cmd_port.sv)
FAULT_LANE  := $(BUILD)/credits_rtl/sweep_lane.sv

check-sby:
	@command -v $(SBY) >/dev/null || { echo "sby not found"; exit 1; }
	@yosys -m slang -q -p "help read_slang" >/dev/null 2>&1 || { echo "yosys has no slang plugin"; exit 1; }

# Both lanes by induction, and the covers that show the FIFO full. Every
# task must end in PASS, so an undecided induction or an unreached cover
# fails.
credits: $(CREDITS_SRC) | check-sby
	@mkdir -p $(BUILD)
	@$(SBY_RUN) --prefix $(BUILD)/credits credits.sby lane0 lane1 reach > $(BUILD)/credits.log 2>&1; status=$$?; \
	grep -h "successful proof\|reached cover\|DONE" $(BUILD)/credits.log | sed 's/^SBY [0-9:]* /  /'; \
	if [ $$status -ne 0 ] || [ $$(grep -c "DONE (PASS, rc=0)" $(BUILD)/credits.log) -ne 3 ] || \
	   [ $$(grep -c "successful proof by k-induction" $(BUILD)/credits.log) -ne 2 ] || \
	   [ $$(grep -c "reached cover statement" $(BUILD)/credits.log) -ne 3 ]; then \
	  echo "credits: FAIL (status $$status, log $(BUILD)/credits.log)"; exit 1; \
	fi; \
	echo "credits: PASS"

$(FAULT_LANE): ../rtl/sweep_lane.sv ../tests/cases/credit_fault.py
	python3 ../tests/cases/credit_fault.py $< $@

# Signals of the counterexample, inputs first
CREDITS_TRACE := reset init_active other_lane_done allowed cmd_ready level_start level \
                 u_sweep_lane.issuing u_sweep_lane.position u_sweep_lane.go u_sweep_lane.credits \
                 u_sweep_lane.tag_valid u_sweep_lane.fetch_valid u_sweep_lane.push push_valid \
                 credit_return u_cmd_port.count cmd_valid push_ready

# The copy breaks the credit lemma at once, and the run goes on to the
# push into the full FIFO, which must fail.
credits-fault: $(CREDITS_SRC) $(FAULT_LANE) | check-sby
	@mkdir -p $(BUILD)
	@CREDITS_FAULT_LANE=$(abspath $(FAULT_LANE)) $(SBY_RUN) -d $(BUILD)/credits_fault credits.sby fault \
	  > $(BUILD)/credits_fault.log 2>&1; status=$$?; \
	found=$$(awk '/counterexample trace:/ { trace = $$NF } \
	  /failed assertion credit_check.push_taken / { print trace, $$NF; exit }' $(BUILD)/credits_fault.log); \
	if [ $$status -eq 2 ] && [ -n "$$found" ] && grep -q "DONE (FAIL, rc=2)" $(BUILD)/credits_fault.log && \
	   python3 vcd_trace.py --last $${found#* } $${found% *} $(CREDITS_TRACE) > $(BUILD)/credits_fault.trace; then \
	  echo "credits-fault: fails as expected (push_taken at step $${found#* }), trace in $(BUILD)/credits_fault.trace"; \
	else \
	  echo "credits-fault: did not fail on push_taken (status $$status, log $(BUILD)/credits_fault.log)"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Handshake pair against its mutated copies, by k-induction
# ---------------------------------------------------------------------------

HANDSHAKE_LIMIT ?= 1800
HANDSHAKE_RUN   := timeout $(HANDSHAKE_LIMIT) taskset -c $(CPUS) $(SBY) -f -j $(THREADS)
HANDSHAKE_RTL   := $(addprefix ../rtl/,odu_cae_pkg.sv sync_2ff.sv clock_gate.sv secded_64_57_encode.sv \
                     secded_32_26_encode.sv init_engine.sv apb_bridge.sv apb_slave.sv indirect_access.sv)
HANDSHAKE_SRC   := handshake.sby handshake_miter.sv handshake_pair.sv clock_ratio.v $(HANDSHAKE_RTL) \
                   ../sim/cells/ICGx1_ASAP7_75t_R.sv
RENAME_MUTANT   := sed -E 's/\b(apb_bridge|apb_slave|indirect_access|handshake_pair)\b/\1_mutant/g'

# The mutated copy of the pair, from the RTL copy of mutant_faults.py with
# its modules renamed, so that both copies can be read into one design.
$(BUILD)/handshake_%/handshake_pair_mutant.sv: $(HANDSHAKE_RTL) handshake_pair.sv ../tests/cases/mutant_faults.py
	@mkdir -p $(@D)
	python3 ../tests/cases/mutant_faults.py $* ../rtl $(@D)/rtl > /dev/null
	for name in apb_bridge apb_slave indirect_access; do \
	  $(RENAME_MUTANT) $(@D)/rtl/$$name.sv > $(@D)/$${name}_mutant.sv; \
	done
	$(RENAME_MUTANT) handshake_pair.sv > $@

# handshake_sby TASK, MUTANT: one task of handshake.sby into its own folder
handshake_sby = HANDSHAKE_MUTANT=$(abspath $(BUILD)/handshake_$(2)) $(HANDSHAKE_RUN) \
                -d $(BUILD)/handshake_$(1) handshake.sby $(1) > $(BUILD)/handshake_$(1).log 2>&1

# Both survivors by induction. Each task must end in PASS, so an undecided
# induction fails.
handshake-miter: $(HANDSHAKE_SRC) $(BUILD)/handshake_answer_always/handshake_pair_mutant.sv \
                 $(BUILD)/handshake_armed_always/handshake_pair_mutant.sv | check-sby
	@( $(call handshake_sby,answer,answer_always) ) & ( $(call handshake_sby,armed,armed_always) ); wait; \
	failed=0; \
	for task in answer armed; do \
	  grep -h "successful proof\|DONE\|Elapsed clock" $(BUILD)/handshake_$$task.log | sed 's/^SBY [0-9:]* /  /'; \
	  if ! grep -q "DONE (PASS, rc=0)" $(BUILD)/handshake_$$task.log || \
	     ! grep -q "successful proof by k-induction" $(BUILD)/handshake_$$task.log; then \
	    echo "handshake-miter: $$task FAIL (log $(BUILD)/handshake_$$task.log)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "handshake-miter: PASS"

# Signals of a counterexample, inputs first
HANDSHAKE_TRACE := apb_pclk core_reset apb_reset apb_psel apb_penable apb_pwrite apb_paddr port_grant \
                   u_original.u_apb_slave.start u_original.u_apb_slave.u_bridge.ind_request \
                   u_original.u_apb_slave.u_bridge.busy u_original.u_apb_slave.u_bridge.u_core_sync.stage_second \
                   u_original.u_indirect_access.u_request_sync.stage_second u_original.u_indirect_access.state \
                   u_original.u_indirect_access.armed u_mutant.u_indirect_access.state u_mutant.u_indirect_access.armed \
                   u_original.apb_prdata u_mutant.apb_prdata u_original.port_request u_mutant.port_request \
                   u_original.port_decoded u_mutant.port_decoded

# handshake_fails TASK, MUTANT, OUTPUTS: passes only if the task finds a
# counterexample in which one of OUTPUTS differs, and keeps its trace
define handshake_fails
$(call handshake_sby,$(1),$(2)); status=$$?; \
set -- $$(awk '/counterexample trace:/ { trace = $$NF } \
  /failed assertion handshake_miter.same_($(3)) / { print trace, $$(NF-4), $$NF; exit }' $(BUILD)/handshake_$(1).log); \
if [ $$status -eq 2 ] && [ $$# -eq 3 ] && grep -q "DONE (FAIL, rc=2)" $(BUILD)/handshake_$(1).log && \
   python3 vcd_trace.py --last $$3 $$1 $(HANDSHAKE_TRACE) > $(BUILD)/handshake_$(1).trace; then \
  echo "handshake $(1): fails as expected ($${2#handshake_miter.} at step $$3), trace in $(BUILD)/handshake_$(1).trace"; \
else \
  echo "handshake $(1): did not fail on an output (status $$status, log $(BUILD)/handshake_$(1).log)"; exit 1; \
fi
endef

# The copy that loads the read data in every cycle differs at apb_prdata.
handshake-miter-fault: $(HANDSHAKE_SRC) $(BUILD)/handshake_read_data_always/handshake_pair_mutant.sv | check-sby
	@$(call handshake_fails,fault,read_data_always,prdata)

# Survivor K shows at the core's outputs once the APB pins break APB3
handshake-miter-free: $(HANDSHAKE_SRC) $(BUILD)/handshake_armed_always/handshake_pair_mutant.sv | check-sby
	@$(call handshake_fails,armed_free,armed_always,port_[a-z]*|ho_write[a-z_]*|counter_[a-z]*)

# ---------------------------------------------------------------------------
# Counterexamples kept as testbench cases
# ---------------------------------------------------------------------------

CASES := ../tests/cases

cases: $(FAULTS) credits-fault handshake-miter-fault handshake-miter-free
	@for f in $(FAULTS); do \
	  model=$${f%_fault*}; n=$${f##*_fault}; \
	  { echo "# make -C formal $$f"; \
	    sed -n "s/^  -- $$n /# removed: /p" $$model.m; \
	    cat $(BUILD)/$$f.trace; } > $(CASES)/$$f.trace; \
	  echo "$(CASES)/$$f.trace"; \
	done
	@{ echo "# make -C formal credits-fault"; \
	  echo "# changed: the lane holds 9 command credits after reset"; \
	  echo "error: assertion push_taken failed, a push offered while all 8 entries are in use"; \
	  cat $(BUILD)/credits_fault.trace; } > $(CASES)/credits_fault.trace
	@echo "$(CASES)/credits_fault.trace"
	@{ echo "# make -C formal handshake-miter-fault"; \
	  echo "# changed: the APB side loads the core's read data in every cycle"; \
	  echo "error: assertion same_prdata failed, apb_prdata of the two copies differs"; \
	  cat $(BUILD)/handshake_fault.trace; } > $(CASES)/handshake_fault.trace
	@echo "$(CASES)/handshake_fault.trace"
	@{ echo "# make -C formal handshake-miter-free"; \
	  echo "# changed: survivor K, the core arms in IDLE while core_ready is high"; \
	  echo "error: an output of the core side differs between the two copies, APB pins free"; \
	  cat $(BUILD)/handshake_armed_free.trace; } > $(CASES)/handshake_free.trace
	@echo "$(CASES)/handshake_free.trace"

clean:
	rm -rf $(BUILD)
