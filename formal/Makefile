# ---------------------------------------------------------------------------
# Makefile : model checks of the bank pipeline and the handshake
# ---------------------------------------------------------------------------

BUILD   ?= ../build/formal
THREADS ?= 4
CPUS    ?= 0-$(shell expr $(THREADS) - 1)
LIMIT   ?= 300

RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
RUN     := timeout $(LIMIT) taskset -c $(CPUS)

MODELS  := bank_rmw bank_bei apb_handshake

fault_numbers_bank_rmw      := 1 2 3 4 5
fault_numbers_bank_bei      := 1 2 3 4
fault_numbers_apb_handshake := 1 2 3 4 5

FAULTS  := $(foreach m,$(MODELS),$(foreach n,$(fault_numbers_$(m)),$(m)_fault$(n)))

.PHONY: all faults cases install clean check-tool $(MODELS) $(FAULTS)
.SECONDARY:

all: $(MODELS)
faults: $(FAULTS)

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

$(BUILD)/apb_handshake_fault%.m: apb_handshake.m Makefile
	@mkdir -p $(BUILD)
	sed -E -e 's/^( +FAULT +: )0;/\1$*;/' $(call limits,apb_handshake_fault$*) $< > $@
	@grep -q "FAULT *: $*;" $@

# One thread, so that the search is breadth first and the trace shortest.
$(BUILD)/%.c: $(BUILD)/%.m | check-tool
	$(RUMUR) --quiet --threads 1 --pack-state off --output $@ $<

# input value that means no request, for the trace filter
none_bank_rmw := $(shell sed -n 's/^ *WORDS *: *\([0-9]*\);.*/\1/p' bank_rmw.m)
none_bank_bei := $(shell sed -n 's/^ *WORDS *: *\([0-9]*\);.*/\1/p' bank_bei.m)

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
# Counterexamples kept as testbench cases
# ---------------------------------------------------------------------------

CASES := ../tests/cases

cases: $(FAULTS)
	@for f in $(FAULTS); do \
	  model=$${f%_fault*}; n=$${f##*_fault}; \
	  { echo "# make -C formal $$f"; \
	    sed -n "s/^  -- $$n /# removed: /p" $$model.m; \
	    cat $(BUILD)/$$f.trace; } > $(CASES)/$$f.trace; \
	  echo "$(CASES)/$$f.trace"; \
	done

clean:
	rm -rf $(BUILD)
