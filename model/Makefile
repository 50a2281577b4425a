# -----------------------------------------------------------------------------
# Makefile
# Build and run the Murphi protocol models
# -----------------------------------------------------------------------------

BUILD   ?= ../build/model
THREADS ?= 4
MODELS  := l1d_messages l1d_pipeline

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS      := -O2 -mcx16

BINARIES := $(MODELS:%=$(BUILD)/%)

.PHONY: all mutants rumur clean
.SECONDARY:

all: $(MODELS:%=run-%)

rumur:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | rumur $(BUILD)
	rumur $< --output $@ $(RUMUR_FLAGS)

$(BINARIES): $(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the checker exits cleanly and says so.
run-%: $(BUILD)/%
	$< > $(BUILD)/$*.log 2>&1 || (tail -40 $(BUILD)/$*.log; false)
	grep -q "No error found" $(BUILD)/$*.log
	@echo "$*: $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | tr -s ' \t' ' ')"

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------

# Each mutant changes one rule of a model with a sed expression, and its run
# must fail with the message given. This shows that each check can fail.
comma := ,

define mutant
	sed -e '$(3)' $(2).m > $(BUILD)/mutants/$(2).$(1).m
	! cmp -s $(2).m $(BUILD)/mutants/$(2).$(1).m
	rumur $(BUILD)/mutants/$(2).$(1).m --output $(BUILD)/mutants/$(2).$(1).c $(RUMUR_FLAGS) >/dev/null
	cc $(CFLAGS) -o $(BUILD)/mutants/$(2).$(1) $(BUILD)/mutants/$(2).$(1).c -lpthread
	! $(BUILD)/mutants/$(2).$(1) > $(BUILD)/mutants/$(2).$(1).log 2>&1
	grep -q "$(4)" $(BUILD)/mutants/$(2).$(1).log
	@echo "mutant $(1) caught: $(4)"
endef

mutants: | rumur $(BUILD)
	mkdir -p $(BUILD)/mutants
	$(call mutant,1,l1d_messages,s/STORE_DATA_FIRST    : true/STORE_DATA_FIRST    : false/,older than an acknowledged store)
	$(call mutant,2,l1d_messages,s/FILL_RESET_HOLD     : true/FILL_RESET_HOLD     : false/,fill credits than the fill buffer)
	$(call mutant,3,l1d_messages,s/FETCH_IN_FILL_RESET : false/FETCH_IN_FILL_RESET : true/,a pending sector lost its fetch)
	$(call mutant,4,l1d_messages,/^procedure retire/$(comma)/^end;/s/^  wake_blocked();//,no deadlock while work is outstanding)
	$(call mutant,5,l1d_messages,s/REPLAY_LIMIT  : 8/REPLAY_LIMIT  : 2/,load replayed too often)
	$(call mutant,6,l1d_pipeline,s/FORWARD_DEPTH   : 2/FORWARD_DEPTH   : 1/,B3 decision differs from the sequential reference)
	$(call mutant,7,l1d_pipeline,s/HISTORY_FORWARD : true/HISTORY_FORWARD : false/,history words differ from the sequential reference)
	$(call mutant,8,l1d_pipeline,s/REPLAY_MASK     : 2/REPLAY_MASK     : 1/,REPLAY granted for an entry that is not ready)
	$(call mutant,9,l1d_messages,s/replay | lines\[w\].sectors\[s\] != D/true/,woken load returns data older than an acknowledged store)
	$(call mutant,10,l1d_messages,s/answer := entries\[e\].allowed/answer := false/,load replayed too often without new loads)
	$(call mutant,11,l1d_messages,s/e != self & exists s/false \& exists s/,woken load returns data of another line)
	$(call mutant,12,l1d_messages,/^  -- Data written also/$(comma)/^$$/s/^  data_sram\(.*\);$$/  if lines[w].sectors[s] = P then data_sram\1; end;/,woken load reads a sector that no fill wrote)

clean:
	rm -rf $(BUILD)
