# -----------------------------------------------------------------------------
# reset.mk
# Four-state reset simulation of both levels
# -----------------------------------------------------------------------------

.PHONY: reset-sim reset-sim-bad reset-sim-gates

RESET_WORK  := $(BUILD)/reset_dev
RESET_FRONT ?= yosys
RESET_RUN    = $(PYTHON) tests/reset/run_reset.py --front $(RESET_FRONT) --threads $(THREADS)

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

# Both levels run even when the first fails. Icarus 13 cannot compile a
# variable index into an inner packed dimension, which the RTL uses, so the
# RTL is elaborated by Yosys first and Icarus simulates the result with four
# states. RESET_FRONT=icarus compiles the RTL directly.
reset-sim:
	@status=0; \
	for level in l1d_bank l1d_top; do \
	  echo "reset: $$level, $(RESET_FRONT)"; \
	  $(RESET_RUN) --level $$level --work $(RESET_WORK)/$$level || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Lost reset
# -----------------------------------------------------------------------------

# A copy of the RTL in which ret_valid of the bank keeps its value in reset.
# The bank must name ret_valid, and the top its response valids.
RESET_BAD := $(RESET_WORK)/bad

reset-sim-bad:
	@echo "bad case: reset of ret_valid dropped"
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	@cp -r rtl $(RESET_BAD)/
	@sed -i "/^\s*ret_valid <= 1'b0;$$/d" $(RESET_BAD)/rtl/l1d_bank.sv
	@if [ "$$(diff rtl/l1d_bank.sv $(RESET_BAD)/rtl/l1d_bank.sv | grep -c '^<')" != 1 ]; then \
	  echo "FAIL: the edit did not remove exactly one line of rtl/l1d_bank.sv"; exit 1; fi
	@for level in l1d_bank l1d_top; do \
	  if $(RESET_RUN) --level $$level --root $(RESET_BAD) --work $(RESET_BAD)/$$level \
	    > $(RESET_BAD)/$$level.log 2>&1; then \
	    cat $(RESET_BAD)/$$level.log; echo "FAIL: $$level passed without the reset"; exit 1; fi; \
	  case $$level in l1d_bank) expected="unknown outputs:.* ret_valid";; *) expected="unknown outputs:.* lsu_ret0_valid";; esac; \
	  if ! grep -q "^RESET FAIL $$level: .*$$expected" $(RESET_BAD)/$$level.log; then \
	    tail -n 20 $(RESET_BAD)/$$level.log; echo "FAIL: $$level failed for another reason"; exit 1; fi; \
	  grep "^RESET FAIL $$level:" $(RESET_BAD)/$$level.log; \
	done
	@echo "ok: the lost reset failed as expected"

# -----------------------------------------------------------------------------
# Partition netlist
# -----------------------------------------------------------------------------

RESET_NETLIST ?= $(BUILD)/signoff/l1d_bank/layout/final.v

reset-sim-gates:
	@echo "reset: l1d_bank, $(RESET_NETLIST)"
	@$(RESET_RUN) --level l1d_bank --netlist $(RESET_NETLIST) --work $(RESET_WORK)/gates

# Revision B0: the same run on the B0 partition's netlist as its B0 sign-off
# read it.
RESET_NETLIST_B0 ?= $(BUILD)/signoff/l1d_bank_b0/layout/final.v

.PHONY: reset-sim-gates-b0
reset-sim-gates-b0:
	@echo "reset: l1d_bank B0, $(RESET_NETLIST_B0)"
	@$(RESET_RUN) --level l1d_bank --netlist $(RESET_NETLIST_B0) --work $(RESET_WORK)/gates_b0

# -----------------------------------------------------------------------------
# Top netlist
# -----------------------------------------------------------------------------

# The top's netlist as its sign-off read it, with the partition's netlist
# from the partition's sign-off for the four instances of l1d_bank, at A0
# and at B0.
RESET_TOP_NETLIST    ?= $(BUILD)/signoff/l1d_top/layout/final.v
RESET_TOP_NETLIST_B0 ?= $(BUILD)/signoff/l1d_top_b0/layout/final.v

.PHONY: reset-sim-gates-top reset-sim-gates-top-b0
reset-sim-gates-top:
	@echo "reset: l1d_top, $(RESET_TOP_NETLIST) with $(RESET_NETLIST)"
	@$(RESET_RUN) --level l1d_top --netlist $(RESET_TOP_NETLIST) $(RESET_NETLIST) --work $(RESET_WORK)/gates_top

reset-sim-gates-top-b0:
	@echo "reset: l1d_top B0, $(RESET_TOP_NETLIST_B0) with $(RESET_NETLIST_B0)"
	@$(RESET_RUN) --level l1d_top --netlist $(RESET_TOP_NETLIST_B0) $(RESET_NETLIST_B0) --work $(RESET_WORK)/gates_top_b0
