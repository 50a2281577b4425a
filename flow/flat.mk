# -----------------------------------------------------------------------------
# flat.mk
# Flat timing and clock insertion across both levels
# -----------------------------------------------------------------------------

.PHONY: check-flat check-flat-bad check-insertion check-insertion-bad

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

STA ?= sta

BANK_SIGNOFF  ?= build/signoff/l1d_bank
TOP_SIGNOFF   ?= build/signoff/l1d_top
BANK_NETLIST  ?= $(BANK_SIGNOFF)/layout/final.v
BANK_SPEF_DIR ?= $(BANK_SIGNOFF)/parasitics
TOP_NETLIST   ?= $(TOP_SIGNOFF)/layout/final.v
TOP_SPEF_DIR  ?= $(TOP_SIGNOFF)/parasitics

FLAT_BUILD   ?= $(BUILD)/flat_dev
FLAT_LOGS    ?= $(FLAT_BUILD)/logs
FLAT_SDC_DIR ?= constraints
FLAT_MODES   ?= func capture shift
FLAT_THREADS ?= 4

UNANNOTATED_LIMIT       ?= 10
INSERTION_LIMIT_PS      ?= 590
PARTITION_SKEW_LIMIT_PS ?= 80
LEVEL_SKEW_LIMIT_PS     ?= 100

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

# One corner's views: the placement Vt families and the three SRAMs. OpenSTA
# passes no rising edge through an ICG whose ENA or SE is held at 1, which
# leaves every gated register untimed in capture and shift mode. The
# sequential views are therefore read from copies without the condition on
# the ICG's clock arc, as sign-off reads them.
FLAT_LIBERTY := $(FLAT_BUILD)/liberty

flat_libs = $(foreach lib,$(call LIB_CORNER,$(PLACE_VT),$(1)),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIBERTY)/$(notdir $(lib)),$(lib))) \
  $(foreach name,fakeram_256x128 fakeregfile_32x46 fakeram7_256x32,$(KIT_LIB)/$(name).lib)
flat_copies = $(filter $(FLAT_LIBERTY)/%,$(call flat_libs,$(1)))

$(FLAT_LIBERTY)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	@test $$(( $$(grep -c 'ENA) + (!ENA \* SE)' $<) - $$(grep -c 'ENA) + (!ENA \* SE)' $@) )) -gt 0

# -----------------------------------------------------------------------------
# Top without sign-off
# -----------------------------------------------------------------------------

# With TOP_SPEF_OPTIONAL=1 and no signed-off top, the top's netlist is written
# from its placed database and its nets are estimated from placement. The
# partitions keep their extracted parasitics.
TOP_SPEF_OPTIONAL ?= 0
TOP_DB            ?= $(BUILD)/l1d_top/4_place.odb
TOP_ESTIMATE_DIR  := $(FLAT_BUILD)/top_estimate
TOP_ESTIMATE      :=

ifeq ($(TOP_SPEF_OPTIONAL),1)
ifeq ($(wildcard $(TOP_NETLIST)),)
TOP_NETLIST  := $(TOP_ESTIMATE_DIR)/final.v
TOP_ESTIMATE := $(TOP_ESTIMATE_DIR)/estimate.spef
endif
endif

define top_estimate_tcl
foreach library {$(call LIB_SS,$(PLACE_VT)) $(KIT_LIB)/fakeram7_256x32.lib} {
  read_liberty $$library
}
read_db $(TOP_DB)

source $(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

write_verilog -remove_cells {FILLER* TAPCELL*} $(TOP_ESTIMATE_DIR)/final.v
estimate_parasitics -placement -spef_file $(TOP_ESTIMATE_DIR)/estimate.spef
endef

$(TOP_ESTIMATE_DIR):
	@mkdir -p $@

# The database is a prerequisite only if it exists, so that a check never
# starts a stage.
$(TOP_ESTIMATE_DIR)/estimate.spef: $(wildcard $(TOP_DB)) flow/flat.mk | $(TOP_ESTIMATE_DIR)
	@echo "top estimate: $(TOP_DB)"
	$(file >$(@D)/estimate.tcl,$(top_estimate_tcl))
	@$(OPENROAD) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(@D)/estimate.tcl > $(@D)/estimate.log 2>&1 \
	  || { tail -n 20 $(@D)/estimate.log; exit 1; }

$(TOP_ESTIMATE_DIR)/final.v: $(TOP_ESTIMATE_DIR)/estimate.spef
	@test -f $@

# -----------------------------------------------------------------------------
# Flat sessions
# -----------------------------------------------------------------------------

# Environment of one session, by mode and corner
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_DIR)/l1d_top_$(1).sdc \
  FLAT_LIBS="$(strip $(call flat_libs,$(2)))" \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF_DIR)/$(2).spef \
  TOP_SPEF_OPTIONAL=$(TOP_SPEF_OPTIONAL) TOP_ESTIMATE=$(TOP_ESTIMATE) \
  BANK_NETLIST=$(BANK_NETLIST) BANK_SPEF=$(BANK_SPEF_DIR)/$(2).spef \
  UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT)

# One session for each mode and corner, its log kept and its summary printed
define flat_run
.PHONY: flat-$(1)-$(2)
flat-$(1)-$(2): $(TOP_ESTIMATE) $(call flat_copies,$(2))
	@mkdir -p $(FLAT_LOGS)
	@echo "flat: $(1) $(2)"
	@$(call flat_env,$(1),$(2)) $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit \
	  tests/checks/flat_timing.tcl > $(FLAT_LOGS)/flat_$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E '^(FLAT|CHECK|note|annotation|  u_bank|  max )' $(FLAT_LOGS)/flat_$(1)_$(2).log; exit $$$$status
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,SS FF,$(eval $(call flat_run,$(mode),$(corner)))))

flat_runs = $(foreach mode,$(FLAT_MODES),flat-$(mode)-SS flat-$(mode)-FF)

# Each session takes about 3.5 GB and FLAT_THREADS threads, so two run at once
check-flat: $(TOP_ESTIMATE) $(call flat_copies,SS) $(call flat_copies,FF)
	@$(MAKE) --no-print-directory -k -j 2 -O $(flat_runs)

check-insertion: $(TOP_ESTIMATE) $(call flat_copies,SS)
	@mkdir -p $(FLAT_LOGS)
	@echo "insertion: func SS"
	@$(call flat_env,func,SS) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
	  PARTITION_SKEW_LIMIT_PS=$(PARTITION_SKEW_LIMIT_PS) LEVEL_SKEW_LIMIT_PS=$(LEVEL_SKEW_LIMIT_PS) \
	  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit tests/checks/clock_insertion.tcl \
	  > $(FLAT_LOGS)/insertion.log 2>&1; \
	  status=$$?; grep -E '^(INSERTION|CHECK|note|annotation|  )' $(FLAT_LOGS)/insertion.log; exit $$status

# -----------------------------------------------------------------------------
# Revision B0
# -----------------------------------------------------------------------------

# Flat timing and insertion of the B0 hierarchy: both levels' B0 sign-off
# netlists and parasitics, each mode's constraints with the B0 rules read
# after them (10 ps of hold uncertainty, 100 ps of transition).
B0_FLAT_BUILD := $(BUILD)/flat_b0
B0_FLAT_SDC   := $(B0_FLAT_BUILD)/sdc
B0_FLAT_VARS   = FLAT_BUILD=$(B0_FLAT_BUILD) FLAT_SDC_DIR=$(B0_FLAT_SDC) \
  BANK_SIGNOFF=$(dir $(BANK_SIGNOFF))l1d_bank_b0 TOP_SIGNOFF=$(dir $(TOP_SIGNOFF))l1d_top_b0

$(B0_FLAT_SDC)/l1d_top_%.sdc: constraints/l1d_top_%.sdc constraints/l1d_top_b0.sdc
	@mkdir -p $(@D)
	cat $^ > $@

.PHONY: check-flat-b0 check-insertion-b0
check-flat-b0: $(foreach mode,$(FLAT_MODES),$(B0_FLAT_SDC)/l1d_top_$(mode).sdc)
	@$(MAKE) --no-print-directory $(B0_FLAT_VARS) check-flat

check-insertion-b0: $(B0_FLAT_SDC)/l1d_top_func.sdc
	@$(MAKE) --no-print-directory $(B0_FLAT_VARS) check-insertion

# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------

# Each case runs a check on a bad input and must fail with every message given.
FLAT_BAD := $(FLAT_BUILD)/bad

define flat_expect_failure
	@mkdir -p $(FLAT_BAD)
	@echo "bad case: $(1)"
	@if $(MAKE) --no-print-directory FLAT_LOGS=$(FLAT_BAD)/$(1) $(2) > $(FLAT_BAD)/$(1).log 2>&1; then \
	  echo "FAIL: $(1) passed"; exit 1; fi
	@for topic in $(3); do \
	  if ! grep -q "^CHECK FAIL $$topic" $(FLAT_BAD)/$(1).log; then \
	    echo "FAIL: $(1) failed without 'CHECK FAIL $$topic'"; tail -n 20 $(FLAT_BAD)/$(1).log; exit 1; fi; \
	  grep -m 1 "^CHECK FAIL $$topic" $(FLAT_BAD)/$(1).log; \
	done
	@echo "ok: $(1) failed as expected"
endef

# The clock period is cut to 300 ps and the load-store outputs lose their
# budgets, so that setup fails and those outputs are left unconstrained.
$(FLAT_BAD)/short_period/l1d_top_func.sdc: $(FLAT_SDC_DIR)/l1d_top_func.sdc
	@mkdir -p $(@D)
	sed -e 's/-period 943/-period 300/' -e '/^set_output_delay.*lsu_outputs/d' $< > $@
	@grep -q -- '-period 300' $@ && ! grep -q '^set_output_delay.*lsu_outputs' $@

# A transition limit of 20 ps, which many nets exceed
$(FLAT_BAD)/tight_transition/l1d_top_func.sdc: $(FLAT_SDC_DIR)/l1d_top_func.sdc
	@mkdir -p $(@D)
	cat $< > $@
	echo 'set_max_transition 20 [current_design]' >> $@

# A netlist that defines no l1d_bank
$(FLAT_BAD)/no_partition/final.v:
	@mkdir -p $(@D)
	printf 'module l1d_spare (a);\n  input a;\nendmodule\n' > $@

# The partition's SPEF cut after its first net, so that every other net of
# the partitions is left unannotated
$(FLAT_BAD)/no_nets/SS.spef: $(wildcard $(BANK_SPEF_DIR)/SS.spef)
	@mkdir -p $(@D)
	awk '/^\*D_NET/ { if (++nets > 1) exit } { print }' $(BANK_SPEF_DIR)/SS.spef > $@
	@test $$(grep -c '^\*D_NET' $@) -eq 1

check-flat-bad: $(FLAT_BAD)/short_period/l1d_top_func.sdc $(FLAT_BAD)/tight_transition/l1d_top_func.sdc \
  $(FLAT_BAD)/no_partition/final.v $(FLAT_BAD)/no_nets/SS.spef
	$(call flat_expect_failure,no_spef,BANK_SPEF_DIR=$(FLAT_BAD)/none flat-func-SS,input)
	$(call flat_expect_failure,no_partition,BANK_NETLIST=$(FLAT_BAD)/no_partition/final.v flat-func-SS,link)
	$(call flat_expect_failure,no_nets,BANK_SPEF_DIR=$(FLAT_BAD)/no_nets flat-func-SS,annotation)
	$(call flat_expect_failure,short_period,FLAT_SDC_DIR=$(FLAT_BAD)/short_period flat-func-SS,setup unconstrained)
	$(call flat_expect_failure,tight_transition,FLAT_SDC_DIR=$(FLAT_BAD)/tight_transition flat-func-SS,electrical)

# Limits no clock tree can meet
check-insertion-bad:
	$(call flat_expect_failure,insertion_limits,INSERTION_LIMIT_PS=100 PARTITION_SKEW_LIMIT_PS=0 LEVEL_SKEW_LIMIT_PS=0 check-insertion,insertion skew)
