# -----------------------------------------------------------------------------
# Makefile
# Longbill-L1D implementation flow and checks
# -----------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_DIR := flow
include $(FLOW_DIR)/settings.mk

LEVEL       ?= l1d_bank
BUILD       ?= build
LEVEL_BUILD := $(BUILD)/$(LEVEL)
B           := $(LEVEL_BUILD)

DESIGN_JSON_l1d_bank := designs/l1d_bank.json
DESIGN_JSON_l1d_top  := design.json
DESIGN_JSON ?= $(DESIGN_JSON_$(LEVEL))

MODE ?= func
SDC  ?= constraints/$(LEVEL)_$(MODE).sdc

# Level scripts; a test case may point these elsewhere
LEVEL_DIR  ?= $(FLOW_DIR)/$(LEVEL)
SETTINGS   ?= $(FLOW_DIR)/$(LEVEL)/settings.tcl
PDN_SCRIPT ?= $(FLOW_DIR)/scripts/pdn.tcl

rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export LEVEL LEVEL_BUILD FLOW_DIR LEVEL_DIR SETTINGS SDC THREADS KIT_LEF KIT_LIB FLOW_HOME PLATFORM_DIR
export SYNTH_LIBS = $(call LIB_SS,$(SYNTH_VT))
export SYNTH_DFF_LIB = $(filter %SEQ_$(firstword $(SYNTH_VT))VT_SS_nldm_220123.lib,$(SYNTH_LIBS))
export PLACE_LIBS = $(call LIB_SS,$(PLACE_VT))
export PLACE_LEFS = $(foreach vt,$(PLACE_VT),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export TECH_LEF = $(KIT_LEF)/asap7_tech_1x_201209.lef

# Hardened partitions of a level, and the folder of their abstract views
PARTITIONS_l1d_top := l1d_bank
PARTITIONS   := $(PARTITIONS_$(LEVEL))
export BUILD_ROOT := $(BUILD)
partition_views = $(foreach name,$(PARTITIONS),$(foreach file,.lef _ss.lib _ff.lib _clock_ss.txt,$(BUILD)/$(name)/views/$(name)$(file)))

.PHONY: ci all synth floorplan pdn global_place place abstract partition-views picture \
        check-stage check-floorplan early ci-flow ci-flow-bad check-floorplan-bad model \
        clean-level run-script FORCE

all: place

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Kit views are not part of a stamp; they stay fixed for the life of a checkout.
common_scripts = $(FLOW_DIR)/settings.mk $(FLOW_DIR)/scripts/kit.tcl $(SETTINGS)
or_scripts     = $(common_scripts) $(FLOW_DIR)/scripts/libraries.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(B)/1_synth.v

$(B)/synth.sha: partition-views FORCE
	$(call stamp,$(rtl_files) $(common_scripts) $(FLOW_DIR)/scripts/synth.tcl $(partition_views),$(LEVEL) $(SYNTH_VT))

$(B)/1_synth.v: $(B)/synth.sha
	@mkdir -p $(B)/logs
	@echo "synth: $(LEVEL)"
	@start=$$(date +%s); \
	if ! TMPDIR=/tmp RTL_FILES="$(rtl_files)" $(YOSYS) -c $(FLOW_DIR)/scripts/synth.tcl > $(B)/logs/1_synth.log 2>&1; then \
	  tail -n 20 $(B)/logs/1_synth.log; exit 1; fi; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(B)/logs/1_synth.time
	@test -f $(B)/synth_stat.first.txt || cp $(B)/synth_stat.txt $(B)/synth_stat.first.txt
	@grep -E "Number of cells|Chip area" $(B)/synth_stat.txt | tail -2

# -----------------------------------------------------------------------------
# Physical stages
# -----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own.
define or_stage
	@mkdir -p $(B)/logs $(B)/reports
	@echo "$(notdir $(basename $(1))): $(LEVEL)"
	@start=$$(date +%s); \
	if ! $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(B)/logs/$(2).log 2>&1; then \
	  tail -n 20 $(B)/logs/$(2).log; exit 1; fi; \
	echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s" > $(B)/logs/$(2).time
endef

floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
global_place: $(B)/4_1_global_place.odb
place: $(B)/4_place.odb

# The floorplan reads the partitions' abstract LEFs, which the synthesized
# netlist does not reflect: a partition rebuilt with the same pins must still
# redo the level above it from here (top-route-2 kept bank-route-2's
# obstructions and failed macros:lef).
$(B)/floorplan.sha: $(B)/1_synth.v FORCE
	$(call stamp,$(B)/1_synth.v $(SDC) $(or_scripts) $(FLOW_DIR)/scripts/floorplan.tcl $(filter-out %/cts_settings.tcl %/scan_settings.tcl %/route_settings.tcl %/eco_settings.tcl %/b0_settings.tcl,$(wildcard $(LEVEL_DIR)/*.tcl)) $(partition_views),$(PLACE_VT))

$(B)/2_floorplan.odb: $(B)/floorplan.sha
	$(call or_stage,$(FLOW_DIR)/scripts/floorplan.tcl,2_floorplan)

$(B)/pdn.sha: $(B)/2_floorplan.odb FORCE
	$(call stamp,$(B)/floorplan.sha $(FLOW_DIR)/scripts/pdn.tcl $(PDN_SCRIPT),)

$(B)/3_pdn.odb: $(B)/pdn.sha
	$(call or_stage,$(PDN_SCRIPT),3_pdn)

$(B)/global_place.sha: $(B)/3_pdn.odb FORCE
	$(call stamp,$(B)/pdn.sha $(FLOW_DIR)/scripts/global_place.tcl $(FLOW_DIR)/scripts/scan_swap.tcl,)

$(B)/4_1_global_place.odb: $(B)/global_place.sha
	$(call or_stage,$(FLOW_DIR)/scripts/global_place.tcl,4_1_global_place)

$(B)/place.sha: $(B)/4_1_global_place.odb FORCE
	$(call stamp,$(B)/global_place.sha $(FLOW_DIR)/scripts/place.tcl,)

$(B)/4_place.odb: $(B)/place.sha
	$(call or_stage,$(FLOW_DIR)/scripts/place.tcl,4_place)
	@echo "place: $(LEVEL) timing on placement's wire estimate with ideal clocks; the clock tree, global routing and ECO stages repair it, and 6_final's report gives the level's figures"
	@cat $(B)/reports/4_place_timing.txt

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# The abstract LEF and a timing model for each corner, from the routed
# partition (or from placement, to start the top early). Each corner gets a
# session of its own with only its Liberty loaded, and the SDC drops the input
# driving cell, which the model would otherwise count into every arc. A second
# session of the corner times the inputs with the SDC's derates and puts the
# derated setup and hold margins into the model (view_checks.tcl).
VIEWS := $(B)/views
CORNERS := ss tt ff
ABSTRACT_STAGE ?= 6_final

abstract: $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_clock_ss.txt $(foreach corner,$(CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib)

# The views are redone when the content of their inputs changes, not their
# dates: a new checkout gives every script a new date.
$(VIEWS)/views.sha: $(B)/$(ABSTRACT_STAGE).odb FORCE
	$(call stamp,$(B)/$(ABSTRACT_STAGE).odb $(SDC) $(or_scripts) $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/view_checks.tcl $(partition_views),$(ABSTRACT_STAGE) $(PLACE_VT))

$(VIEWS)/$(LEVEL)_views.sdc: $(VIEWS)/views.sha
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC) > $@
	@! grep -q set_driving_cell $@

define view_rule
$(VIEWS)/$(LEVEL)_$(1).lib: $(VIEWS)/views.sha $(VIEWS)/$(LEVEL)_views.sdc
	@mkdir -p $(B)/logs
	@echo "abstract $(1): $(LEVEL)"
	@start=$$$$(date +%s); \
	if ! PLACE_LIBS="$(call LIB_CORNER,$(PLACE_VT),$(shell echo $(1) | tr a-z A-Z))" VIEW_CORNER=$(1) \
	  VIEW_LEF=$(2) VIEW_STAGE=$(ABSTRACT_STAGE) VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/$(LEVEL)_views.sdc \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/scripts/abstract.tcl \
	  > $(B)/logs/5_abstract_$(1).log 2>&1; then tail -n 20 $(B)/logs/5_abstract_$(1).log; exit 1; fi; \
	if ! PLACE_LIBS="$(call LIB_CORNER,$(PLACE_VT),$(shell echo $(1) | tr a-z A-Z))" VIEW_CORNER=$(1) \
	  VIEW_STAGE=$(ABSTRACT_STAGE) VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/$(LEVEL)_views.sdc VIEW_LIB=$(VIEWS)/$(LEVEL)_$(1).lib \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/scripts/view_checks.tcl \
	  > $(B)/logs/5_abstract_checks_$(1).log 2>&1; then tail -n 20 $(B)/logs/5_abstract_checks_$(1).log; rm -f $$@; exit 1; fi; \
	echo "abstract $(1) $$$$(( $$$$(date +%s) - start )) s" > $(B)/logs/5_abstract_$(1).time
endef
$(eval $(call view_rule,ss,1))
$(eval $(call view_rule,tt,0))
$(eval $(call view_rule,ff,0))

$(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_clock_ss.txt: $(VIEWS)/$(LEVEL)_ss.lib
	@test -f $@

# A partition's views are brought up to date by a make run of its own level,
# which must not inherit this level's scripts and constraints.
partition-views:
	@$(foreach name,$(PARTITIONS),env -u LEVEL_BUILD -u LEVEL_DIR -u SETTINGS -u SDC \
	  $(MAKE) --no-print-directory LEVEL=$(name) abstract &&) true

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# make picture: the placed level; make picture PICTURE_STAGE=route: the
# routed level with its wires
PICTURE_STAGE ?= place
PICTURE_DB_place := $(B)/4_place.odb
PICTURE_DB_route := $(B)/6_final.odb
PICTURE_DB ?= $(PICTURE_DB_$(PICTURE_STAGE))

picture: $(B)/reports/$(LEVEL)_$(PICTURE_STAGE).png

$(B)/reports/picture_$(PICTURE_STAGE).sha: $(PICTURE_DB) FORCE
	$(call stamp,$(PICTURE_DB) $(FLOW_DIR)/scripts/picture.tcl,)

$(B)/reports/$(LEVEL)_$(PICTURE_STAGE).png: $(B)/reports/picture_$(PICTURE_STAGE).sha
	@mkdir -p $(@D) $(B)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PICTURE_DB) PICTURE=$@ PICTURE_ROUTED=$(if $(filter route,$(PICTURE_STAGE)),1,0) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  $(FLOW_DIR)/scripts/picture.tcl > $(B)/logs/picture.log 2>&1 || { tail -n 20 $(B)/logs/picture.log; exit 1; }
	@test -s $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Stage checks: names in the SDC that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies
CHECK_DB ?= $(B)/4_1_global_place.odb

# Cells are legal only from detailed placement on
CHECK_LEGAL ?= $(if $(filter %/4_place.odb,$(CHECK_DB)),1,0)

check-stage: $(CHECK_DB)
	@mkdir -p $(B)/logs
	@CHECK_DB=$(CHECK_DB) CHECK_LEGAL=$(CHECK_LEGAL) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  $(FLOW_DIR)/scripts/check_stage.tcl > $(B)/logs/check_$(notdir $(basename $(CHECK_DB))).log 2>&1; \
	  status=$$?; grep -E "^CHECK|Error" $(B)/logs/check_$(notdir $(basename $(CHECK_DB))).log; exit $$status

# Floorplan targets held against a placed database and the level's settings
check-floorplan: $(CHECK_DB)
	@mkdir -p $(B)/logs
	@CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  tests/flow/floorplan_targets.tcl 2>&1 | tee $(B)/logs/floorplan_targets.log | grep -E "^(ok|CHECK)|Error"

# Constraints and taps by the sign-off tool: the placed partition, and the
# top's netlist until the top is placed
EARLY_INPUT_l1d_bank := $(BUILD)/l1d_bank/4_place.odb
EARLY_INPUT_l1d_top  := $(BUILD)/l1d_top/1_synth.v
EARLY_INPUT ?= $(EARLY_INPUT_$(LEVEL))

early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(EARLY_INPUT) --out $(B)/signoff_early

# -----------------------------------------------------------------------------
# CI: l1d_bank through global placement, and each check seen to fail
# -----------------------------------------------------------------------------

# The floorplan database is checked before the long placement step, so that a
# bad macro, supply or constraint stops the run early.
ci-flow:
	$(MAKE) LEVEL=l1d_bank pdn
	$(MAKE) LEVEL=l1d_bank check-stage CHECK_DB=$(BUILD)/l1d_bank/3_pdn.odb
	$(MAKE) LEVEL=l1d_bank global_place
	$(MAKE) LEVEL=l1d_bank check-stage CHECK_DB=$(BUILD)/l1d_bank/4_1_global_place.odb
	$(MAKE) LEVEL=l1d_bank check-floorplan CHECK_DB=$(BUILD)/l1d_bank/4_1_global_place.odb

# Each bad case runs ci-flow in a build folder of its own, seeded with the
# good netlist, and must fail with the message given.
BAD_BUILD := $(BUILD)/flow_dev/bad

define expect_failure
	@rm -rf $(BAD_BUILD)/$(1) && mkdir -p $(BAD_BUILD)/$(1)/l1d_bank
	@cp $(BUILD)/l1d_bank/1_synth.v $(BUILD)/l1d_bank/synth.sha $(BAD_BUILD)/$(1)/l1d_bank/
	@touch $(BAD_BUILD)/$(1)/l1d_bank/1_synth.v
	@echo "bad case: $(1)"
	@if $(MAKE) --no-print-directory BUILD=$(BAD_BUILD)/$(1) $(2) > $(BAD_BUILD)/$(1).log 2>&1; then \
	  echo "FAIL: $(1) passed"; exit 1; fi
	@if ! grep -q "$(3)" $(BAD_BUILD)/$(1).log; then \
	  echo "FAIL: $(1) failed without '$(3)'"; tail -n 20 $(BAD_BUILD)/$(1).log; exit 1; fi
	@grep -m 3 "$(3)" $(BAD_BUILD)/$(1).log
	@echo "ok: $(1) failed as expected"
endef

ci-flow-bad: $(BUILD)/l1d_bank/1_synth.v
	$(call expect_failure,sdc_unmatched,SDC=tests/cases/l1d_bank_unmatched.sdc ci-flow,CHECK FAIL sdc)
	$(call expect_failure,unconstrained,SDC=tests/cases/l1d_bank_unconstrained.sdc ci-flow,CHECK FAIL unconstrained)
	$(call expect_failure,macro_overlap,LEVEL_DIR=tests/cases/l1d_bank_overlap ci-flow,CHECK FAIL macro)
	$(call expect_failure,supply_open,PDN_SCRIPT=tests/cases/l1d_bank_supply_open.tcl ci-flow,CHECK FAIL supply)

check-floorplan-bad: $(BUILD)/l1d_bank/4_1_global_place.odb
	$(call expect_failure,floorplan_targets,LEVEL=l1d_bank SETTINGS=tests/cases/l1d_bank_bad_settings.tcl check-floorplan CHECK_DB=$(BUILD)/l1d_bank/4_1_global_place.odb,CHECK FAIL)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Bench and mutants at both levels, l1d_bank through placement with its checks,
# l1d_top synthesis, early sign-off of each level and every bad case
ci:
	tests/ci/run.sh

# -----------------------------------------------------------------------------
# Models and housekeeping
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C model

clean-level:
	rm -rf $(B)

# A script of one's own on a level's databases, in the stages' environment
# (make run-script LEVEL=... SCRIPT=...), for experiments outside the flow
run-script:
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(SCRIPT)

FORCE:

include flow/backend.mk
include flow/checks.mk
include flow/flat.mk
include flow/b0.mk
include flow/b0_eco.mk
include flow/reset.mk
include flow/release.mk
