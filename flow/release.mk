# -----------------------------------------------------------------------------
# release.mk
# Full sign-off of every level, and the hand-off views of a level
# -----------------------------------------------------------------------------

.PHONY: signoff signoff-levels handoff handoff-b0

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# make signoff builds both levels to GDS from whatever the build folder holds
# (from a clean checkout, everything), then runs the sign-off command on each
# level and the project's own scripts. Every step runs even when one before
# it fails; the summary lists each step's result, and make fails if any step
# did. Each sign-off run writes its figures to runs/signoff.csv (--record).
# Revision B0 of each level is made by its ECO from that level's A0
# database, the partition first, and signed off by its own configuration,
# whose build folder is given to the command (-D build). It is not part of
# CI. From an empty build folder (run clean-1) the partition's A0 took 44
# minutes and its B0 27, the top's A0 3 h 24 min at the default threads;
# the top's B0 takes about three to four hours by top-b0-9's round times,
# and each sign-off run 25 minutes (partition) to 1.5 hours (top).
SIGNOFF_OUT     ?= $(BUILD)/signoff
SIGNOFF_JOBS    ?= 8
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt

define signoff_step
	@start=$$(date +%s); \
	if $(2) > $(SIGNOFF_OUT)/logs/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	printf "%-28s %-5s %5d s  %s\n" "$(1)" $$result $$(( $$(date +%s) - start )) \
	  "$$(grep -h -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_OUT)/logs/$(1).log | tail -n 1)" \
	  | tee -a $(SIGNOFF_SUMMARY)
endef

# Each level is made by a make of its own, which must not inherit the level
# variables that this make exports (LEVEL_DIR, SETTINGS and SDC would give the
# top the partition's scripts and constraints).
LEVEL_MAKE := env -u LEVEL -u LEVEL_BUILD -u LEVEL_DIR -u SETTINGS -u SDC $(MAKE) --no-print-directory

signoff-levels:
	$(LEVEL_MAKE) LEVEL=l1d_bank gds abstract
	$(LEVEL_MAKE) LEVEL=l1d_top gds
	$(LEVEL_MAKE) LEVEL=l1d_bank b0 b0-abstract
	$(LEVEL_MAKE) LEVEL=l1d_top b0
	@grep -qF "module '\\l1d_top'" $(BUILD)/l1d_top/synth_stat.txt || { echo "signoff: the top level was not synthesized as l1d_top"; exit 1; }

signoff: signoff-levels
	@mkdir -p $(SIGNOFF_OUT)/logs
	@echo "make signoff at $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), $$(date -u +%FT%TZ)" > $(SIGNOFF_SUMMARY)
	$(call signoff_step,signoff-l1d_bank,signoff run signoff/l1d_bank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/l1d_bank --record)
	$(call signoff_step,signoff-l1d_top,signoff run signoff/l1d_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/l1d_top --record)
	$(call signoff_step,signoff-l1d_bank_b0,signoff run signoff/l1d_bank_b0.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/l1d_bank_b0 --record)
	$(call signoff_step,signoff-l1d_top_b0,signoff run signoff/l1d_top_b0.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/l1d_top_b0 --record)
	$(call signoff_step,scan-sim-l1d_bank,$(LEVEL_MAKE) LEVEL=l1d_bank scan-sim)
	$(call signoff_step,scan-sim-l1d_top,$(LEVEL_MAKE) LEVEL=l1d_top scan-sim)
	$(call signoff_step,scan-sim-l1d_bank_b0,$(LEVEL_MAKE) LEVEL=l1d_bank scan-sim-b0)
	$(call signoff_step,scan-sim-l1d_top_b0,$(LEVEL_MAKE) LEVEL=l1d_top scan-sim-b0)
	$(call signoff_step,shares-l1d_bank,$(LEVEL_MAKE) LEVEL=l1d_bank check-shares)
	$(call signoff_step,shares-l1d_top,$(LEVEL_MAKE) LEVEL=l1d_top check-shares)
	$(call signoff_step,b0-l1d_bank,$(LEVEL_MAKE) LEVEL=l1d_bank check-b0)
	$(call signoff_step,b0-l1d_top,$(LEVEL_MAKE) LEVEL=l1d_top check-b0)
	$(call signoff_step,flat-timing,$(LEVEL_MAKE) check-flat BANK_SIGNOFF=$(SIGNOFF_OUT)/l1d_bank TOP_SIGNOFF=$(SIGNOFF_OUT)/l1d_top)
	$(call signoff_step,clock-insertion,$(LEVEL_MAKE) check-insertion BANK_SIGNOFF=$(SIGNOFF_OUT)/l1d_bank TOP_SIGNOFF=$(SIGNOFF_OUT)/l1d_top)
	$(call signoff_step,flat-timing-b0,$(LEVEL_MAKE) check-flat-b0 BANK_SIGNOFF=$(SIGNOFF_OUT)/l1d_bank TOP_SIGNOFF=$(SIGNOFF_OUT)/l1d_top)
	$(call signoff_step,clock-insertion-b0,$(LEVEL_MAKE) check-insertion-b0 BANK_SIGNOFF=$(SIGNOFF_OUT)/l1d_bank TOP_SIGNOFF=$(SIGNOFF_OUT)/l1d_top)
	$(call signoff_step,four-state-reset,$(LEVEL_MAKE) reset-sim)
	$(call signoff_step,four-state-reset-gates,$(LEVEL_MAKE) reset-sim-gates RESET_NETLIST=$(SIGNOFF_OUT)/l1d_bank/layout/final.v)
	$(call signoff_step,four-state-reset-gates-b0,$(LEVEL_MAKE) reset-sim-gates-b0 RESET_NETLIST_B0=$(SIGNOFF_OUT)/l1d_bank_b0/layout/final.v)
	$(call signoff_step,four-state-reset-gates-top,$(LEVEL_MAKE) reset-sim-gates-top RESET_TOP_NETLIST=$(SIGNOFF_OUT)/l1d_top/layout/final.v RESET_NETLIST=$(SIGNOFF_OUT)/l1d_bank/layout/final.v)
	$(call signoff_step,four-state-reset-gates-top-b0,$(LEVEL_MAKE) reset-sim-gates-top-b0 RESET_TOP_NETLIST_B0=$(SIGNOFF_OUT)/l1d_top_b0/layout/final.v RESET_NETLIST_B0=$(SIGNOFF_OUT)/l1d_bank_b0/layout/final.v)
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q " FAIL " $(SIGNOFF_SUMMARY)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of
# every mode and the summary of the revision's sign-off run (its verdict and
# figures, from SIGNOFF_OUT/NAME/report.json) of one level, with a manifest
# of their hashes. The views come from the routed level (ABSTRACT_STAGE =
# 6_final). A hand-off without its sign-off report fails.
REVISION ?= A0
HANDOFF := $(BUILD)/handoff/$(LEVEL)
MODES   := func capture shift
handoff_summary = $(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
  print("configuration", sys.argv[2]); print("verdict", r["verdict"]); \
  [print(k, v) for k, v in sorted(r["figures"].items())]' $(1) $(2) > $(3)

ifeq ($(REVISION),B0)
handoff: handoff-b0
else
handoff: $(B)/6_final.gds $(B)/6_final.v abstract
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(B)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(B)/6_final.v $(HANDOFF)/$(LEVEL).v
	cp $(B)/6_final.spef $(HANDOFF)/$(LEVEL).spef
	cp $(VIEWS)/$(LEVEL).lef $(HANDOFF)/$(LEVEL).lef
	$(foreach corner,$(CORNERS),cp $(VIEWS)/$(LEVEL)_$(corner).lib $(HANDOFF)/ &&) true
	$(foreach mode,$(MODES),cp constraints/$(LEVEL)_$(mode).sdc $(HANDOFF)/ &&) true
	$(call handoff_summary,$(SIGNOFF_OUT)/$(LEVEL)/report.json,signoff/$(LEVEL).toml,$(HANDOFF)/signoff_summary.txt)
	@cd $(HANDOFF) && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST && cat MANIFEST
endif

# Revision B0 (make handoff REVISION=B0) hands off what make b0 wrote and
# fails where it has not run, so that a hand-off never starts the ECO. Each
# mode's SDC has the B0 rules appended.
HANDOFF_B0 := $(BUILD)/handoff/$(LEVEL)_b0

handoff-b0: b0-abstract
	@for file in 6_final.gds 6_final.v 6_final.spef; do \
	  test -f $(B0_BUILD)/$$file || { echo "handoff: no $$file in $(B0_BUILD); make b0 LEVEL=$(LEVEL) first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_B0) && mkdir -p $(HANDOFF_B0)
	cp $(B0_BUILD)/6_final.gds $(HANDOFF_B0)/$(LEVEL).gds
	cp $(B0_BUILD)/6_final.v $(HANDOFF_B0)/$(LEVEL).v
	cp $(B0_BUILD)/6_final.spef $(HANDOFF_B0)/$(LEVEL).spef
	cp $(B0_VIEWS)/$(LEVEL).lef $(HANDOFF_B0)/$(LEVEL).lef
	$(foreach corner,$(CORNERS),cp $(B0_VIEWS)/$(LEVEL)_$(corner).lib $(HANDOFF_B0)/ &&) true
	$(foreach mode,$(MODES),cat constraints/$(LEVEL)_$(mode).sdc $(B0_SDC) > $(HANDOFF_B0)/$(LEVEL)_$(mode).sdc &&) true
	$(call handoff_summary,$(SIGNOFF_OUT)/$(LEVEL)_b0/report.json,signoff/$(LEVEL)_b0.toml,$(HANDOFF_B0)/signoff_summary.txt)
	@cd $(HANDOFF_B0) && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST && cat MANIFEST
