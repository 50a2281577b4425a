# -----------------------------------------------------------------------------
# backend.mk
# Scan, clock tree, routing and GDS of a partition
# -----------------------------------------------------------------------------

.PHONY: scan cts route finish gds backend scan-sim scan-sim-bad

scan: $(B)/5_1_scan.odb
cts: $(B)/5_2_cts.odb
route: $(B)/5_4_route.odb
finish: $(B)/6_final.odb
gds: $(B)/6_final.gds
backend: gds

back_scripts = $(or_scripts) $(FLOW_DIR)/scripts/corners.tcl

# Detailed routing runs on more threads than the other stages: 8 for the
# partition, 12 for the top, whose detailed routing is the longest stage of
# a build (5,874 s on 8 threads in top-route-14). It is a level's own
# setting, so that the top's make, which brings the partition's views up to
# date, does not hand its count to the partition's stamps.
ROUTE_THREADS ?= $(if $(filter l1d_top,$(LEVEL)),12,8)

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

$(B)/scan.sha: $(B)/4_place.odb FORCE
	$(call stamp,$(B)/place.sha $(FLOW_DIR)/scripts/scan_stitch.tcl $(wildcard $(LEVEL_DIR)/scan_settings.tcl),)

$(B)/5_1_scan.odb: $(B)/scan.sha
	$(call or_stage,$(FLOW_DIR)/scripts/scan_stitch.tcl,5_1_scan)
	@cat $(B)/reports/5_1_scan_chains.txt

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

$(B)/cts.sha: $(B)/5_1_scan.odb FORCE
	$(call stamp,$(B)/scan.sha $(back_scripts) $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/clock_gate_split.tcl $(wildcard $(LEVEL_DIR)/cts_settings.tcl) $(if $(PARTITIONS),$(FLOW_DIR)/scripts/partition_trunk.tcl $(FLOW_DIR)/scripts/trunk_lib.tcl) $(if $(wildcard $(LEVEL_DIR)/cts_settings.tcl),$(FLOW_DIR)/scripts/top_clock_tree.tcl $(FLOW_DIR)/scripts/trunk_lib.tcl),)

$(B)/5_2_cts.odb: $(B)/cts.sha
	$(call or_stage,$(FLOW_DIR)/scripts/cts.tcl,5_2_cts)
	@cat $(B)/reports/5_2_cts_clock.txt

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(B)/global_route.sha: $(B)/5_2_cts.odb FORCE
	$(call stamp,$(B)/cts.sha $(FLOW_DIR)/scripts/global_route.tcl $(wildcard $(LEVEL_DIR)/route_settings.tcl),)

# A session that the router stops with GRT-0183 during repair saves its
# database and ends with code 3 (global_route.tcl); the stage then starts
# again from that database, up to GR_TRIES sessions in all.
GR_TRIES := 1 2 3 4 5 6
$(B)/5_3_global_route.odb: $(B)/global_route.sha
	@mkdir -p $(B)/logs $(B)/reports
	@echo "global_route: $(LEVEL)"
	@start=$$(date +%s); rm -f $(B)/5_3_global_route_resume.odb; resume=; ok=0; \
	for try in $(GR_TRIES); do \
	  log=$(B)/logs/5_3_global_route$${resume:+_$$try}.log; \
	  if [ -n "$$resume" ]; then mv -f $(B)/5_3_global_route_resume.odb $(B)/5_3_global_route_resume_in.odb; \
	    resume=$(B)/5_3_global_route_resume_in.odb; echo "global_route: $(LEVEL), session $$try from the saved database"; fi; \
	  GR_RESUME=$$resume $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/scripts/global_route.tcl > $$log 2>&1; rc=$$?; \
	  if [ $$rc = 0 ]; then ok=1; break; fi; \
	  if [ $$rc != 3 ] || [ ! -f $(B)/5_3_global_route_resume.odb ]; then tail -n 20 $$log; exit 1; fi; \
	  grep "^global_route:" $$log; resume=1; \
	done; \
	if [ $$ok != 1 ]; then echo "global_route: still stopped after $(words $(GR_TRIES)) sessions"; exit 1; fi; \
	rm -f $(B)/5_3_global_route_resume_in.odb; \
	echo "global_route $$(( $$(date +%s) - start )) s" > $(B)/logs/5_3_global_route.time
	@cat $(B)/reports/5_3_global_route.txt

$(B)/route.sha: $(B)/5_3_global_route.odb FORCE
	$(call stamp,$(B)/global_route.sha $(FLOW_DIR)/scripts/detail_route.tcl,$(ROUTE_THREADS))

$(B)/5_4_route.odb: $(B)/route.sha
	$(MAKE) --no-print-directory THREADS=$(ROUTE_THREADS) detail-route-stage

.PHONY: detail-route-stage
detail-route-stage:
	$(call or_stage,$(FLOW_DIR)/scripts/detail_route.tcl,5_4_route)
	@grep -E "violations|Total wire length" $(B)/logs/5_4_route.log | tail -3

# -----------------------------------------------------------------------------
# Hold ECO
# -----------------------------------------------------------------------------

# On a level with ECO_<level> = 1, the last hold misses are mended on the
# routed database (eco.tcl), timed on its own extraction, which a session of
# its own writes first (extract.tcl). The stage's database then goes to fill.
ECO_l1d_top := 1
ECO_l1d_bank := 1
# Detailed routing of the ECO is tried this many times; each DRT-1231 names
# one more instance whose nets are routed anew (eco_route.tcl)
ECO_ROUTE_TRIES := 1 2 3 4 5 6
ECO         := $(ECO_$(LEVEL))
# Passes of the stage: each after the first edits the last one's routing on
# its extraction (eco.tcl). The top's pin buffers of its first pass are timed
# without wires there, so its second pass repairs setup on their real wires,
# and its third by threshold-voltage swaps alone (eco_settings.tcl).
ECO_PASSES_l1d_top := 1 2 3
ECO_PASSES  := $(or $(ECO_PASSES_$(LEVEL)),1)
export FINISH_INPUT := $(if $(filter 1,$(ECO)),5_5_eco,5_4_route)

$(B)/eco.sha: $(B)/5_4_route.odb FORCE
	$(call stamp,$(B)/route.sha $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/keep_wires.tcl $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/extract.tcl $(wildcard $(LEVEL_DIR)/eco_settings.tcl) $(wildcard constraints/$(LEVEL)_eco_*.sdc),$(ROUTE_THREADS) $(ECO_PASSES))

$(B)/5_5_eco.odb: $(B)/eco.sha
	$(MAKE) --no-print-directory THREADS=$(ROUTE_THREADS) eco-stage

.PHONY: eco eco-stage
eco: $(B)/5_5_eco.odb
eco-stage:
	@mkdir -p $(B)/logs $(B)/reports
	EXTRACT_DB=$(B)/5_4_route.odb EXTRACT_SPEF=$(B)/5_5_eco_before.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/scripts/extract.tcl \
	  > $(B)/logs/5_5_extract.log 2>&1 || (tail -n 20 $(B)/logs/5_5_extract.log; exit 1)
	@: > $(B)/5_5_eco_destroy.txt; \
	for pass in $(ECO_PASSES); do \
	  suffix=$$([ $$pass = 1 ] || echo _$$pass); \
	  echo "eco: $(LEVEL), pass $$pass"; start=$$(date +%s); \
	  if ! ECO_PASS=$$pass $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/scripts/eco.tcl \
	       > $(B)/logs/5_5_eco$$suffix.log 2>&1; then tail -n 20 $(B)/logs/5_5_eco$$suffix.log; exit 1; fi; \
	  echo "eco $$(( $$(date +%s) - start )) s" > $(B)/logs/5_5_eco$$suffix.time; \
	  rm -f $(B)/5_5_eco.odb; ok=0; \
	  for try in $(ECO_ROUTE_TRIES); do \
	    log=$(B)/logs/5_5_eco_route$${suffix}_$$try.log; echo "eco_route: $(LEVEL), pass $$pass, try $$try"; \
	    if ECO_PASS=$$pass ECO_DESTROY=$(B)/5_5_eco_destroy.txt $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	         $(FLOW_DIR)/scripts/eco_route.tcl > $$log 2>&1; then ok=1; break; fi; \
	    pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -n 1); \
	    if [ -z "$$pin" ]; then \
	      broken=$$(sed -n 's/.*checkConnectivity break, net \(.*\)$$/\1/p' $$log | head -n 1); \
	      if [ -z "$$broken" ]; then tail -n 20 $$log; exit 1; fi; \
	      echo "route: net $$broken left broken (DRT-0206); routed anew"; echo "net $$broken" >> $(B)/5_5_eco_destroy.txt; continue; fi; \
	    echo "eco_route: $$pin has no access point; its instance's nets are routed anew"; \
	    echo "$${pin%/*}" >> $(B)/5_5_eco_destroy.txt; \
	  done; \
	  if [ $$ok != 1 ]; then echo "eco_route: still DRT-1231 after $(words $(ECO_ROUTE_TRIES)) tries"; exit 1; fi; \
	  grep -E "^(pass|Hold|before|after|[0-9]+ buffers|[0-9]+ partition|cut nets|unrouted)" $(B)/reports/5_5_eco$$suffix.txt; \
	  if [ $$pass != $(lastword $(ECO_PASSES)) ]; then \
	    mv -f $(B)/5_5_eco.odb $(B)/5_5_eco_$$pass.odb; mv -f $(B)/5_5_eco_after.spef $(B)/5_5_eco_$$pass.spef; \
	  fi; \
	done

# -----------------------------------------------------------------------------
# Fill and final views
# -----------------------------------------------------------------------------

$(B)/finish.sha: $(B)/$(FINISH_INPUT).odb FORCE
	$(call stamp,$(if $(filter 1,$(ECO)),$(B)/eco.sha,$(B)/route.sha) $(FLOW_DIR)/scripts/finish.tcl,)

$(B)/6_final.odb: $(B)/finish.sha
	$(call or_stage,$(FLOW_DIR)/scripts/finish.tcl,6_final)
	@cat $(B)/reports/6_final_timing.txt

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The fake SRAMs have no layout and stay empty instances, which sign-off
# takes as black boxes.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
design_macros = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN_JSON))
kit_macros = $(filter-out $(PARTITIONS),$(design_macros))
gds_lefs  = $(TECH_LEF) $(PLACE_LEFS) $(foreach name,$(kit_macros),$(KIT_LEF)/$(name).lef) \
  $(foreach name,$(PARTITIONS),$(BUILD)/$(name)/views/$(name).lef)
gds_cells = $(foreach vt,$(PLACE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A hardened partition's own GDS is merged into the level's
partition_gds = $(foreach name,$(PARTITIONS),$(BUILD)/$(name)/6_final.gds)

$(B)/gds.sha: $(B)/6_final.odb FORCE
	$(call stamp,$(B)/finish.sha $(FLOW_DIR)/scripts/stream_gds.py $(partition_gds),$(design_macros))

$(B)/6_final.gds: $(B)/gds.sha
	@echo "stream_gds: $(LEVEL)"
	@start=$$(date +%s); \
	if ! $(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/stream_gds.py --def $(B)/6_final.def --top $(LEVEL) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(gds_lefs) --gds $(gds_cells) \
	  $(if $(PARTITIONS),--partition-gds $(partition_gds)) \
	  --allow-empty '$(subst $(eval) ,|,$(kit_macros))' --out $@ > $(B)/logs/6_gds.log 2>&1; then \
	  tail -n 20 $(B)/logs/6_gds.log; exit 1; fi; \
	echo "stream_gds $$(( $$(date +%s) - start )) s" > $(B)/logs/6_gds.time
	@rm -f $@.*.tmp.gds
	@tail -n 1 $(B)/logs/6_gds.log

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

SCAN_SIM ?= $(B)/scan_sim
SCAN_NETLIST ?= $(B)/6_final.v
SCAN_CHAINS := $(B)/reports/5_1_scan_chains.txt

# At the top, the partitions' chains follow the top's own, four to an instance
SCAN_PARTITIONS_l1d_top := 4
SCAN_PARTITION_NETLIST ?= $(BUILD)/$(PARTITIONS)/6_final.v
scan_partition_args = $(if $(PARTITIONS),--partitions $(SCAN_PARTITIONS_$(LEVEL)) \
  --partition-netlist $(SCAN_PARTITION_NETLIST) --partition-chains $(BUILD)/$(PARTITIONS)/reports/5_1_scan_chains.txt)

# Revision B0: the ECO keeps every chain's order, so the chains are A0's and
# the netlists B0's, the partition's among them.
.PHONY: scan-sim-b0
scan-sim-b0:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/$(LEVEL)_b0/6_final.v SCAN_SIM=$(BUILD)/$(LEVEL)_b0/scan_sim \
	  $(if $(PARTITIONS),SCAN_PARTITION_NETLIST=$(BUILD)/$(PARTITIONS)_b0/6_final.v)

$(B)/6_final.v: $(B)/6_final.odb
	@test -f $@

scan-sim: $(SCAN_NETLIST)
	$(PYTHON) tests/scan/run_scan_sim.py --top $(LEVEL) --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) $(scan_partition_args) --work $(SCAN_SIM)/good

# One chain link is cut in a run-time copy of the netlist, and the run must
# report a lost bit on that chain.
scan-sim-bad: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_SIM)
	$(PYTHON) tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_SIM)/broken.v > $(SCAN_SIM)/broken.txt
	@cat $(SCAN_SIM)/broken.txt
	@if $(PYTHON) tests/scan/run_scan_sim.py --top $(LEVEL) --netlist $(SCAN_SIM)/broken.v \
	  --chains $(SCAN_CHAINS) $(scan_partition_args) --work $(SCAN_SIM)/bad > $(SCAN_SIM)/bad.log 2>&1; then \
	  echo "FAIL: the broken chain passed"; exit 1; fi
	@if ! grep -q "SCAN FAIL chain $$(cut -d' ' -f2 $(SCAN_SIM)/broken.txt)" $(SCAN_SIM)/bad.log; then \
	  echo "FAIL: the broken chain failed for another reason"; tail -n 20 $(SCAN_SIM)/bad.log; exit 1; fi
	@grep -m 3 "SCAN FAIL" $(SCAN_SIM)/bad.log
	@echo "ok: the broken chain failed as expected"
