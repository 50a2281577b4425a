# -----------------------------------------------------------------------------
# b0_eco.mk
# B0 timing ECO of a level from its routed A0 database
# -----------------------------------------------------------------------------

.PHONY: b0 b0-stage b0-abstract b0-partition-views

# -----------------------------------------------------------------------------
# Start and rules
# -----------------------------------------------------------------------------

# The ECO starts from the level's routed A0 database and its extraction, and
# writes a folder of its own beside the level's, so that A0 stays as make
# builds it. The B0 rules come from an SDC read after each mode's own.
B0_BUILD      := $(BUILD)/$(LEVEL)_b0
B0_START      := $(B)/6_final.odb
B0_START_SPEF := $(B)/6_final.spef
B0_SDC        := constraints/$(LEVEL)_b0.sdc
B0_MODE_SDC   := constraints/$(LEVEL)_func.sdc
# A level's ECO overlay (the top's: the capture mode's timed reset) is read
# by the edit as well, as by the A0 ECO stage.
B0_OVERLAY_SDC := $(wildcard constraints/$(LEVEL)_eco_test.sdc)

# Each round edits the last round's routing, timed on its extraction. Each
# DRT-1231 names one more instance whose nets are routed anew, in that round
# and the ones after it.
# Violations that a round's detailed routing leaves (its DRC report) name
# their nets, which are routed anew from the next round on; any left after
# the last round stop the ECO.
B0_ROUNDS_l1d_bank := 1 2 3
B0_ROUNDS_l1d_top  := 1 2 3 4 5 6
B0_ROUNDS      := $(B0_ROUNDS_$(LEVEL))
B0_ROUTE_TRIES := 1 2 3 4 5 6
B0_ROUTED      := $(B0_BUILD)/6_2_b0_route_$(lastword $(B0_ROUNDS)).odb

b0_tool = LEVEL_BUILD=$(B0_BUILD) $(if $(PARTITIONS),BUILD_ROOT=$(B0_ROOT)) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

b0: $(B0_BUILD)/6_final.gds

# -----------------------------------------------------------------------------
# Partitions at B0
# -----------------------------------------------------------------------------

# The stages read a partition's timing models from BUILD_ROOT/NAME/views
# (corners.tcl). A level's B0 sessions get a root of their own, whose
# folders link to the partitions' B0 views.
B0_ROOT := $(B0_BUILD)/partitions
b0_partition_views = $(foreach name,$(PARTITIONS),$(foreach file,.lef _ss.lib _tt.lib _ff.lib _clock_ss.txt,$(BUILD)/$(name)_b0/views/$(name)$(file)))
b0_partition_gds   = $(foreach name,$(PARTITIONS),$(BUILD)/$(name)_b0/6_final.gds)

# The partitions' views are brought up to date by a make of their own level,
# which never starts a partition's ECO.
b0-partition-views:
	@$(foreach name,$(PARTITIONS),env -u LEVEL_BUILD -u LEVEL_DIR -u SETTINGS -u SDC \
	  $(MAKE) --no-print-directory LEVEL=$(name) b0-abstract &&) true
	@$(foreach name,$(PARTITIONS),test -f $(BUILD)/$(name)_b0/6_final.gds || { echo "b0: no B0 GDS of $(name)"; exit 1; } &&) true
	@$(foreach name,$(PARTITIONS),mkdir -p $(B0_ROOT)/$(name) && ln -sfn ../../../$(name)_b0/views $(B0_ROOT)/$(name)/views &&) true

# -----------------------------------------------------------------------------
# Edit and route
# -----------------------------------------------------------------------------

# The A0 database is no prerequisite: the ECO never starts a build of A0,
# and fails when A0 is missing.
$(B0_BUILD)/b0.sha: b0-partition-views FORCE
	@test -f $(B0_START) -a -f $(B0_START_SPEF) || { echo "b0: no routed A0 database in $(B)"; exit 1; }
	$(call stamp,$(B0_START) $(B0_START_SPEF) $(B0_MODE_SDC) $(B0_SDC) $(B0_OVERLAY_SDC) $(back_scripts) $(FLOW_DIR)/scripts/extract.tcl $(FLOW_DIR)/scripts/keep_wires.tcl $(FLOW_DIR)/scripts/b0_edit.tcl $(FLOW_DIR)/scripts/b0_route.tcl $(wildcard $(LEVEL_DIR)/b0_settings.tcl) $(b0_partition_views),$(B0_ROUNDS) $(ROUTE_THREADS))

$(B0_ROUTED): $(B0_BUILD)/b0.sha
	$(MAKE) --no-print-directory THREADS=$(ROUTE_THREADS) b0-stage

b0-stage:
	@mkdir -p $(B0_BUILD)/logs $(B0_BUILD)/reports
	@input=$(B0_START); spef=$(B0_START_SPEF); : > $(B0_BUILD)/6_2_b0_destroy.txt; \
	for round in $(B0_ROUNDS); do \
	  echo "b0_edit: $(LEVEL), round $$round"; \
	  if ! B0_ROUND=$$round B0_INPUT=$$input B0_INPUT_SPEF=$$spef B0_MODE_SDC=$(B0_MODE_SDC) B0_SDC=$(B0_SDC) B0_OVERLAY_SDC="$(B0_OVERLAY_SDC)" \
	       $(b0_tool) $(FLOW_DIR)/scripts/b0_edit.tcl > $(B0_BUILD)/logs/6_1_b0_edit_$$round.log 2>&1; then \
	    tail -n 20 $(B0_BUILD)/logs/6_1_b0_edit_$$round.log; exit 1; fi; \
	  grep -E "^[0-9]+ |^edited" $(B0_BUILD)/reports/6_1_b0_edit_$$round.txt; \
	  rm -f $(B0_BUILD)/6_2_b0_route_$$round.odb; ok=0; \
	  for try in $(B0_ROUTE_TRIES); do \
	    log=$(B0_BUILD)/logs/6_2_b0_route_$${round}_$$try.log; echo "b0_route: $(LEVEL), round $$round, try $$try"; \
	    if B0_ROUND=$$round B0_DESTROY=$(B0_BUILD)/6_2_b0_destroy.txt \
	         $(b0_tool) $(FLOW_DIR)/scripts/b0_route.tcl > $$log 2>&1; then ok=1; break; fi; \
	    pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -n 1); \
	    if [ -z "$$pin" ]; then \
	      broken=$$(sed -n 's/.*checkConnectivity break, net \(.*\)$$/\1/p' $$log | head -n 1); \
	      if [ -z "$$broken" ]; then tail -n 20 $$log; exit 1; fi; \
	      echo "route: net $$broken left broken (DRT-0206); routed anew"; echo "net $$broken" >> $(B0_BUILD)/6_2_b0_destroy.txt; continue; fi; \
	    echo "b0_route: $$pin has no access point; its instance's nets are routed anew"; \
	    echo "$${pin%/*}" >> $(B0_BUILD)/6_2_b0_destroy.txt; \
	  done; \
	  if [ $$ok != 1 ]; then echo "b0_route: still DRT-1231 after $(words $(B0_ROUTE_TRIES)) tries"; exit 1; fi; \
	  drc=$(B0_BUILD)/reports/6_2_b0_route_$${round}_drc.rpt; \
	  left=$$(grep -c '^violation type' $$drc 2>/dev/null || true); \
	  if [ -n "$$left" ] && [ "$$left" != 0 ]; then \
	    if [ $$round = $(lastword $(B0_ROUNDS)) ]; then echo "b0_route: $$left violations left after the last round ($$drc)"; exit 1; fi; \
	    echo "b0_route: $$left violations left after round $$round; their nets are routed anew in the next round"; \
	    sed -n 's/^[[:space:]]*srcs: //p' $$drc | tr ' ' '\n' | sed -n 's/^net://p' | sort -u | sed 's/^/net /' >> $(B0_BUILD)/6_2_b0_destroy.txt; \
	  fi; \
	  input=$(B0_BUILD)/6_2_b0_route_$$round.odb; spef=$(B0_BUILD)/6_2_b0_route_$$round.spef; \
	  if [ $$round != $(lastword $(B0_ROUNDS)) ]; then \
	    EXTRACT_DB=$$input EXTRACT_SPEF=$$spef $(b0_tool) $(FLOW_DIR)/scripts/extract.tcl \
	      > $(B0_BUILD)/logs/6_2_b0_extract_$$round.log 2>&1 || { tail -n 20 $(B0_BUILD)/logs/6_2_b0_extract_$$round.log; exit 1; }; \
	  fi; \
	done

# -----------------------------------------------------------------------------
# Fill, final views and GDS
# -----------------------------------------------------------------------------

# The finishing stage of A0, on the ECO's folder, times the main mode under
# the B0 rules.
$(B0_BUILD)/finish.sha: $(B0_ROUTED) FORCE
	$(call stamp,$(B0_BUILD)/b0.sha $(FLOW_DIR)/scripts/finish.tcl,)

$(B0_BUILD)/6_final.odb: $(B0_BUILD)/finish.sha
	@echo "finish: $(LEVEL) B0"
	@cat $(B0_MODE_SDC) $(B0_SDC) > $(B0_BUILD)/$(LEVEL)_b0_func.sdc
	@FINISH_INPUT=$(basename $(notdir $(B0_ROUTED))) SDC=$(B0_BUILD)/$(LEVEL)_b0_func.sdc \
	  $(b0_tool) $(FLOW_DIR)/scripts/finish.tcl > $(B0_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -n 20 $(B0_BUILD)/logs/6_final.log; exit 1; }
	@cat $(B0_BUILD)/reports/6_final_timing.txt

# A level above the partitions takes their B0 abstracts and merges their B0
# GDS.
b0_gds_lefs = $(filter-out $(foreach name,$(PARTITIONS),$(BUILD)/$(name)/views/$(name).lef),$(gds_lefs)) \
  $(foreach name,$(PARTITIONS),$(B0_ROOT)/$(name)/views/$(name).lef)

$(B0_BUILD)/gds.sha: $(B0_BUILD)/6_final.odb FORCE
	$(call stamp,$(B0_BUILD)/finish.sha $(FLOW_DIR)/scripts/stream_gds.py $(b0_partition_gds),)

$(B0_BUILD)/6_final.gds: $(B0_BUILD)/gds.sha
	@echo "stream_gds: $(LEVEL) B0"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/stream_gds.py --def $(B0_BUILD)/6_final.def --top $(LEVEL) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(b0_gds_lefs) --gds $(gds_cells) \
	  $(if $(PARTITIONS),--partition-gds $(b0_partition_gds)) \
	  --allow-empty '$(subst $(eval) ,|,$(kit_macros))' --out $@ > $(B0_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(B0_BUILD)/logs/6_gds.log; exit 1; }
	@rm -f $@.*.tmp.gds
	@tail -n 1 $(B0_BUILD)/logs/6_gds.log

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# The abstract LEF, the clock table and a timing model for each corner with
# its derated check margins, as the A0 abstract rule writes them, from the B0 database and an SDC that
# holds the B0 rules and no driving cell. The views carry a stamp of the B0
# database instead of depending on it, so that they never start the ECO.
B0_VIEWS := $(B0_BUILD)/views

b0-abstract: $(B0_VIEWS)/$(LEVEL).lef $(B0_VIEWS)/$(LEVEL)_clock_ss.txt $(foreach corner,$(CORNERS),$(B0_VIEWS)/$(LEVEL)_$(corner).lib)

$(B0_VIEWS)/views.sha: b0-partition-views FORCE
	@test -f $(B0_BUILD)/6_final.odb -a -f $(B0_BUILD)/6_final.spef || { echo "b0-abstract: no B0 database in $(B0_BUILD)"; exit 1; }
	$(call stamp,$(B0_BUILD)/6_final.odb $(B0_BUILD)/6_final.spef $(B0_MODE_SDC) $(B0_SDC) $(or_scripts) $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/view_checks.tcl $(b0_partition_views),$(PLACE_VT))

$(B0_VIEWS)/$(LEVEL)_views.sdc: $(B0_VIEWS)/views.sha
	cat $(B0_MODE_SDC) $(B0_SDC) | grep -v '^set_driving_cell' > $@
	@! grep -q set_driving_cell $@

define b0_view_rule
$(B0_VIEWS)/$(LEVEL)_$(1).lib: $(B0_VIEWS)/views.sha $(B0_VIEWS)/$(LEVEL)_views.sdc
	@mkdir -p $(B0_BUILD)/logs
	@echo "abstract $(1): $(LEVEL) B0"
	@start=$$$$(date +%s); \
	if ! PLACE_LIBS="$(call LIB_CORNER,$(PLACE_VT),$(shell echo $(1) | tr a-z A-Z))" VIEW_CORNER=$(1) \
	  VIEW_LEF=$(2) VIEW_STAGE=6_final VIEW_DIR=$(B0_VIEWS) VIEW_SDC=$(B0_VIEWS)/$(LEVEL)_views.sdc \
	  $(b0_tool) $(FLOW_DIR)/scripts/abstract.tcl > $(B0_BUILD)/logs/7_abstract_$(1).log 2>&1; then \
	  tail -n 20 $(B0_BUILD)/logs/7_abstract_$(1).log; exit 1; fi; \
	if ! PLACE_LIBS="$(call LIB_CORNER,$(PLACE_VT),$(shell echo $(1) | tr a-z A-Z))" VIEW_CORNER=$(1) \
	  VIEW_STAGE=6_final VIEW_DIR=$(B0_VIEWS) VIEW_SDC=$(B0_VIEWS)/$(LEVEL)_views.sdc VIEW_LIB=$(B0_VIEWS)/$(LEVEL)_$(1).lib \
	  $(b0_tool) $(FLOW_DIR)/scripts/view_checks.tcl > $(B0_BUILD)/logs/7_abstract_checks_$(1).log 2>&1; then \
	  tail -n 20 $(B0_BUILD)/logs/7_abstract_checks_$(1).log; rm -f $$@; exit 1; fi; \
	echo "abstract $(1) $$$$(( $$$$(date +%s) - start )) s" > $(B0_BUILD)/logs/7_abstract_$(1).time
endef
$(eval $(call b0_view_rule,ss,1))
$(eval $(call b0_view_rule,tt,0))
$(eval $(call b0_view_rule,ff,0))

$(B0_VIEWS)/$(LEVEL).lef $(B0_VIEWS)/$(LEVEL)_clock_ss.txt: $(B0_VIEWS)/$(LEVEL)_ss.lib
	@test -f $@
