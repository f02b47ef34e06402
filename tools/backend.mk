# tree bounds
# The tree builder's bounds on skew and slew and its copies of clock gates are options of the layout tool's
# own, so they are passed here. The slew aim at the slow corner keeps the clock pins within the
# specification's 150 ps at the typical corner.
CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 0.15 -max_slew 0.2 -clone_clock_gates
BACKEND_FLOW = $(FLOW) CTS_ARGS="$(CTS_ARGS)"
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v

# stage databases as DEF
# The open tools cannot read the layout tool's databases, so each stage's database is written as DEF.
define write_stage_def
	ODB_FILE=$(FLOW_RESULTS)/$(1).odb DEF_FILE=$(FLOW_RESULTS)/$(1).def laypnr -exit flow/write_def.tcl \
	  > $(FLOW_LOGS)/$(1)_def.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/$(1)_def.log; exit 1; }
endef

.PHONY: cts global-route route final

# clock tree and timing repair
CTS_INPUTS := tools/backend.mk flow/backend.mk flow/cts.tcl flow/post_cts.tcl flow/stage_report.tcl \
  flow/detail_place.tcl $(SDC_FILES)

cts: $(GRADE_STAMP_DIR)/cts.done

$(GRADE_STAMP_DIR)/cts.sha256: $(GRADE_STAMP_DIR)/place.done $(CTS_INPUTS) FORCE
	$(call stamp,$(FLOW_RESULTS)/3_place.odb $(CTS_INPUTS),laypnr --version,$(FLOW_RESULTS)/4_cts.odb)

$(GRADE_STAMP_DIR)/cts.done: $(GRADE_STAMP_DIR)/cts.sha256
	rm -f $@
	$(BACKEND_FLOW) do-cts > $(FLOW_WORK)/cts.log 2>&1 || { tail -n 30 $(FLOW_WORK)/cts.log; exit 1; }
	$(call write_stage_def,4_cts)
	grep -E 'wns|clock pin slew' $(FLOW_REPORTS)/4_cts.rpt
	touch $@

# global routing, with timing repair and antenna repair
# The rule fails where the last full route leaves a gcell edge with more wires than it has tracks. Overflow
# within the tracks that the layer adjustments keep back for the detailed router is printed and left to it,
# and the detailed route's own rule fails on any violation.
# state of the guides that detailed routing gets
# The repairs after the first route reroute incrementally, so the rule reads the last of laypnr's overflow lines:
# GRT-9038 of the first route's passes, or the incremental reroute's line, which ends in "all have free tracks" or
# counts the gcell edges that "have more wires than free tracks".
route_state = overflow=$$(grep -E '^Total ' $(1) | tail -n 1 | awk '{print $$NF}'); \
  last=$$(grep -E 'GRT-[0-9]+\].*(edges short of tracks|all have free tracks|more wires than free tracks)' $(1) | tail -n 1); \
  case "$$last" in \
    *"all have free tracks"*) short=0 ;; \
    *"edges short of tracks"*) short=$$(echo "$$last" | sed -n 's/.* \([0-9][0-9]*\) edges short of tracks.*/\1/p') ;; \
    *"more wires than free tracks"*) short=$$(echo "$$last" | sed -n 's/.* \([0-9][0-9]*\) \(gcell edges \)\{0,1\}have more wires than free tracks.*/\1/p') ;; \
    *) short= ;; \
  esac; \
  echo "global route overflow: $$overflow tracks within the detailed router's share after the first route; last: $$last"; \
  echo "global route: $$short edges over their tracks in the guides"; \
  test -n "$$overflow" && test -n "$$short" && test "$$short" = 0

GLOBAL_ROUTE_INPUTS := tools/backend.mk flow/backend.mk flow/pre_global_route.tcl flow/global_route.tcl \
  flow/post_global_route.tcl flow/stage_report.tcl flow/detail_place.tcl

global-route: $(GRADE_STAMP_DIR)/global_route.done

$(GRADE_STAMP_DIR)/global_route.sha256: $(GRADE_STAMP_DIR)/cts.done $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call stamp,$(FLOW_RESULTS)/4_cts.odb $(GLOBAL_ROUTE_INPUTS),laypnr --version,$(FLOW_RESULTS)/5_1_grt.odb)

$(GRADE_STAMP_DIR)/global_route.done: $(GRADE_STAMP_DIR)/global_route.sha256
	rm -f $@
	$(BACKEND_FLOW) do-5_1_grt > $(FLOW_WORK)/global_route.log 2>&1 || \
	  { tail -n 30 $(FLOW_WORK)/global_route.log; exit 1; }
	$(call write_stage_def,5_1_grt)
	grep -E 'wns|clock pin slew|antenna' $(FLOW_REPORTS)/5_1_grt.rpt
	$(call route_state,$(FLOW_LOGS)/5_1_grt.log)
	touch $@

# detailed routing and filler cells
# The rule fails where the router leaves a violation.
ROUTE_INPUTS := tools/backend.mk flow/backend.mk

route: $(GRADE_STAMP_DIR)/route.done

$(GRADE_STAMP_DIR)/route.sha256: $(GRADE_STAMP_DIR)/global_route.done $(ROUTE_INPUTS) FORCE
	$(call stamp,$(FLOW_RESULTS)/5_1_grt.odb $(ROUTE_INPUTS),laypnr --version,$(FLOW_RESULTS)/5_route.odb)

$(GRADE_STAMP_DIR)/route.done: $(GRADE_STAMP_DIR)/route.sha256
	rm -f $@
	$(BACKEND_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_WORK)/route.log 2>&1 || \
	  { tail -n 30 $(FLOW_WORK)/route.log; exit 1; }
	$(call write_stage_def,5_route)
	test -f $(FLOW_REPORTS)/5_route_drc.rpt || { echo "the router wrote no violation report"; exit 1; }
	violations=$$(grep -c 'violation type' $(FLOW_REPORTS)/5_route_drc.rpt || true); \
	  echo "router violations: $$violations"; \
	  test "$$violations" = 0
ifeq ($(SPARE_BANK),1)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_base.odb
	cp $(FLOW_RESULTS)/5_route.def $(FLOW_RESULTS)/5_route_base.def
endif
	touch $@

# spares after detailed routing
# With a spare bank the routed base is saved as 5_route_base, and the step puts the spares of the grade's
# table on their sites of it and routes their tie nets into 5_route. It fails when the saved base's digest
# or the trial's own table differs from the committed table, when a site is not free, or when the router
# leaves a violation. The step's check then compares the two DEFs: no cell of the base added, moved, resized
# or removed, with the base nets whose routes changed listed. The floorplan check judges the utilization with
# the spares on the step's DEF.
SPARE_STEP_INPUTS := tools/backend.mk flow/backend.mk flow/spare_step.tcl $(SPARE_MIX) scripts/spare_mix.py \
  scripts/check_spare_step.py
SPARE_STEP_DEF := $(FLOW_RESULTS)/5_route.def

.PHONY: spare-step
spare-step: $(GRADE_STAMP_DIR)/spare_step.done

$(GRADE_STAMP_DIR)/spare_step.sha256: $(GRADE_STAMP_DIR)/spare_trial.done $(SPARE_STEP_INPUTS) FORCE
	$(call stamp,$(FLOW_RESULTS)/5_route_base.odb $(SPARE_TABLE_BUILT) $(SPARE_STEP_INPUTS),laypnr --version,$(FLOW_RESULTS)/5_route.odb)

$(GRADE_STAMP_DIR)/spare_step.done: $(GRADE_STAMP_DIR)/spare_step.sha256
	rm -f $@
	$(call spare_digest,$(FLOW_RESULTS)/5_route_base.def,$(SPARE_MIX))
	cmp -s $(SPARE_TABLE_BUILT) $(SPARE_MIX) || { diff $(SPARE_MIX) $(SPARE_TABLE_BUILT) | head -n 20; \
	  echo "the trial's table differs from $(SPARE_MIX); make spare-mix GRADE=$(GRADE) SPARE_BANK=1 writes it"; exit 1; }
	$(FLOW) SPARE_MIX=$(abspath $(SPARE_MIX)) RUN_SCRIPT=$(abspath flow/spare_step.tcl) RUN_LOG_NAME_STEM=5_4_spare_step run \
	  > $(FLOW_WORK)/spare_step.log 2>&1 || { tail -n 30 $(FLOW_WORK)/spare_step.log; exit 1; }
	$(call write_stage_def,5_route)
	grep -E 'FLW-0338' $(FLOW_LOGS)/5_4_spare_step.log
	violations=$$(grep -c 'violation type' $(FLOW_REPORTS)/spare_step_drc.rpt || true); \
	  echo "router violations: $$violations"; \
	  test "$$violations" = 0
	python3 scripts/check_spare_step.py --before $(FLOW_RESULTS)/5_route_base.def --after $(SPARE_STEP_DEF) \
	  --prefix $(SPARE_PREFIX) --out $(FLOW_REPORTS)/spare_step_check.txt > $(FLOW_LOGS)/spare_step_check.log 2>&1 || \
	  { tail -n 20 $(FLOW_LOGS)/spare_step_check.log; exit 1; }
	grep -E '^(base|spares|fillers|PASS|FAIL)' $(FLOW_REPORTS)/spare_step_check.txt
	FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) CHECK_STAGE=place CHECK_DEF=$(SPARE_STEP_DEF) $(CHECK_FLOORPLAN) | \
	  grep -E '^(PASS|FAIL|INFO)  utilization|checks failed'
	touch $@

# final report, netlist and GDS
# The merged GDS carries block pins on the pin datatype only, so their shapes are copied to the drawing
# datatype, where wires of the level above can meet them.
FINAL_INPUTS := tools/backend.mk flow/backend.mk flow/final_timing.tcl flow/stage_report.tcl flow/gds_pins.py

final: $(GRADE_STAMP_DIR)/final.done

FINAL_AFTER := $(GRADE_STAMP_DIR)/$(if $(filter 1,$(SPARE_BANK)),spare_step,route).done

$(GRADE_STAMP_DIR)/final.sha256: $(FINAL_AFTER) $(FINAL_INPUTS) FORCE
	$(call stamp,$(FLOW_RESULTS)/5_route.odb $(FINAL_INPUTS),laypnr --version,$(FLOW_RESULTS)/6_final.def)

$(GRADE_STAMP_DIR)/final.done: $(GRADE_STAMP_DIR)/final.sha256
	rm -f $@
	$(BACKEND_FLOW) do-finish do-gds > $(FLOW_WORK)/final.log 2>&1 || { tail -n 30 $(FLOW_WORK)/final.log; exit 1; }
	klayout -b -r flow/gds_pins.py -rd gds=$(FINAL_GDS) > $(FLOW_LOGS)/6_gds_pins.log 2>&1 || \
	  { tail -n 20 $(FLOW_LOGS)/6_gds_pins.log; exit 1; }
	test -s $(FINAL_DEF) && test -s $(FINAL_NETLIST)
	grep -E 'wns|clock pin slew' $(FLOW_REPORTS)/6_final.rpt
	touch $@
