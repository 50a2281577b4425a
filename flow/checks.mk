# -----------------------------------------------------------------------------
# checks.mk
# Vt, hold buffer and utilization limits of a level
# -----------------------------------------------------------------------------

.PHONY: check-shares check-shares-bad

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

SLVT_LIMIT_PCT ?= 28

HOLD_LIMIT_PCT_l1d_bank := 10
HOLD_LIMIT_PCT_l1d_top  := 8
HOLD_LIMIT_PCT ?= $(HOLD_LIMIT_PCT_$(LEVEL))

UTIL_MIN_PCT_l1d_bank := 50
UTIL_MAX_PCT_l1d_bank := 60
UTIL_MIN_PCT ?= $(UTIL_MIN_PCT_$(LEVEL))
UTIL_MAX_PCT ?= $(UTIL_MAX_PCT_$(LEVEL))

# -----------------------------------------------------------------------------
# Shares
# -----------------------------------------------------------------------------

# The final database if there is one, else the placed one. A CHECK_DB given to
# make is taken as it is. The database is not a prerequisite, so that a check
# never starts a stage, and a missing one fails the check.
SHARES_DB := $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(firstword $(wildcard $(B)/6_final.odb) $(B)/4_place.odb))

check-shares:
	@echo "shares: $(LEVEL) $(SHARES_DB)"
	@CHECK_DB=$(SHARES_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	  UTIL_MIN_PCT=$(UTIL_MIN_PCT) UTIL_MAX_PCT=$(UTIL_MAX_PCT) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit tests/checks/shares.tcl

# Limits no database can meet; each of the three checks must report a failure.
check-shares-bad:
	@echo "bad case: shares"
	@if output=$$($(MAKE) --no-print-directory check-shares CHECK_DB=$(SHARES_DB) \
	  SLVT_LIMIT_PCT=0 HOLD_LIMIT_PCT=0 UTIL_MAX_PCT=0 2>&1); then \
	  echo "$$output"; echo "FAIL: shares passed"; exit 1; fi; \
	echo "$$output" | grep "^CHECK FAIL"; \
	for check in slvt hold utilization; do \
	  if ! echo "$$output" | grep -q "^CHECK FAIL $$check:"; then \
	    echo "FAIL: shares failed without 'CHECK FAIL $$check'"; exit 1; fi; \
	done
	@echo "ok: shares failed as expected"
