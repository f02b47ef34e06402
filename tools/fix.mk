# the watchdog-release fix
# Revision 0x03 is the base's final layout with the fix added by the stage that adds cells, on base layers of its
# own. Revision 0x04 is 0x03's final layout with the edge rule in metal, on the spare bank, as 0x02 is on the base.
# A no-go fails the rule after the GDS is written, so that the layout can be looked at.
FIX_TOOLS := laypnr --version; gatesyn --version; yosys -V; echo SPARE_BANK=$(SPARE_BANK)

.PHONY: fix-layout eco-fix-layout fix-equivalence eco-fix-equivalence

fix-layout: $(GRADE_STAMP_DIR)/fix_layout.done
eco-fix-layout: $(GRADE_STAMP_DIR)/eco_fix_layout.done

# 0x03 on the base's final layout
# Every cell and net that the stage makes takes the prefix wdr_, since the edge rule's stage on 0x03 makes its
# names from the same counters. The changed registers must keep 75 ps of setup slack, 50 ps and the largest loss
# that the edge rule's loads caused on 0x01 (23 ps), so that 0x04 can still hold them as unchanged endpoints.
FIX_PREFIX := wdr_
FIX_SETUP_MARGIN := 0.075
FIX_WORK := build/fix_flow$(G)
FIX_REPORTS := $(FIX_WORK)/reports/sky130hd/hawkmoth/base
fix_RESULTS := $(FIX_RESULTS)
FIX_LOGS := $(FIX_WORK)/logs/sky130hd/hawkmoth/base
FIX_FLOW := env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FIX_WORK)) OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=4
FIX_LAYOUT_INPUTS := tools/fix.mk tools/eco_patch.tcl flow/config.mk flow/backend.mk flow/eco_patch.tcl flow/eco.tcl \
  flow/eco_logic.tcl flow/eco_cones.tcl flow/eco_common.tcl flow/detail_place.tcl flow/final_timing.tcl \
  flow/stage_report.tcl flow/gds_pins.py

$(GRADE_STAMP_DIR)/fix_layout.sha256: $(GRADE_STAMP_DIR)/final.done $(FIX_NETLIST) $(FIX_POINTS) $(FIX_LAYOUT_INPUTS) FORCE
	$(call stamp,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FIX_NETLIST) $(FIX_POINTS) build/fix_diff/strap_moves.txt \
	  $(FIX_RTL_FILES) $(FIX_LAYOUT_INPUTS),$(FIX_TOOLS))

$(GRADE_STAMP_DIR)/fix_layout.done: $(GRADE_STAMP_DIR)/fix_layout.sha256
	rm -rf $(FIX_WORK) $@
	mkdir -p $(FIX_RESULTS) $(FIX_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(FIX_RESULTS)/5_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(FIX_RESULTS)/5_eco_start.sdc
	gatesyn ref --top hawkmoth --lib $(CELL_LIB) --lib $(SRAM_LIB) --threads 4 -o $(FIX_RESULTS)/eco_reference.v $(FIX_RTL_FILES) \
	  > $(FIX_LOGS)/eco_reference.log 2>&1 || { tail -n 30 $(FIX_LOGS)/eco_reference.log; exit 1; }
	ECO_REFERENCE=$(FIX_RESULTS)/eco_reference.v ECO_POINTS=$(FIX_POINTS) ECO_CONES=$(FIX_RESULTS)/eco_cone \
	  yosys -q -l $(FIX_LOGS)/eco_cones.log -c flow/eco_cones.tcl > /dev/null || { tail -n 30 $(FIX_LOGS)/eco_cones.log; exit 1; }
	$(FIX_FLOW) ECO_NETLIST=$(abspath $(FIX_NETLIST)) ECO_POINTS=$(abspath $(FIX_POINTS)) ECO_CONES=$(abspath $(FIX_RESULTS))/eco_cone \
	  ECO_GATED_PATCH=1 RUN_SCRIPT=$(abspath flow/eco_patch.tcl) RUN_LOG_NAME_STEM=eco_patch run > $(FIX_WORK)/eco_patch.log 2>&1 || \
	  { tail -n 30 $(FIX_WORK)/eco_patch.log; exit 1; }
	grep -E 'FLW-020[48]' $(FIX_LOGS)/eco_patch.log
	gatesyn tools/eco_patch.tcl $(FIX_RESULTS)/eco_patch.v $(FIX_RESULTS)/eco_patch_netlist.v $(KIT_LIBS) \
	  > $(FIX_LOGS)/eco_patch_synth.log 2>&1 || { tail -n 30 $(FIX_LOGS)/eco_patch_synth.log; exit 1; }
	grep -E 'PROOF-001|FLOW-040' $(FIX_LOGS)/eco_patch_synth.log
	$(FIX_FLOW) ECO_PATCH_NETLIST=$(abspath $(FIX_RESULTS))/eco_patch_netlist.v ECO_POINTS=$(abspath $(FIX_POINTS)) \
	  ECO_STRAP_MOVES=$(abspath build/fix_diff/strap_moves.txt) ECO_GATED_PATCH=1 ECO_NAME_PREFIX=$(FIX_PREFIX) \
	  ECO_GO_SETUP_MARGIN=$(FIX_SETUP_MARGIN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco run \
	  > $(FIX_WORK)/eco.log 2>&1 || { tail -n 30 $(FIX_WORK)/eco.log; exit 1; }
	grep -E 'FLW-02(07|09|14|15)' $(FIX_LOGS)/eco.log
	test -s $(FIX_RESULTS)/6_final.def && test -s $(FIX_RESULTS)/6_final.v
	cp $(FIX_RESULTS)/5_eco_start.sdc $(FIX_RESULTS)/6_final.sdc
	$(FIX_FLOW) do-gds > $(FIX_WORK)/gds.log 2>&1 || { tail -n 30 $(FIX_WORK)/gds.log; exit 1; }
	klayout -b -r flow/gds_pins.py -rd gds=$(FIX_RESULTS)/6_final.gds > $(FIX_LOGS)/6_gds_pins.log 2>&1 || \
	  { tail -n 20 $(FIX_LOGS)/6_gds_pins.log; exit 1; }
	violations=$$(grep -c 'violation type' $(FIX_REPORTS)/eco_route_drc.rpt || true); \
	  echo "router violations: $$violations"; \
	  test "$$violations" = 0
	cat $(FIX_REPORTS)/eco.rpt $(FIX_REPORTS)/eco_go.rpt
	tail -n 1 $(FIX_REPORTS)/eco_go.rpt | grep -qx GO
	touch $@

# 0x04 on 0x03's final layout, in metal alone
# The edge rule's own trial and spare table serve, since 0x03 keeps every spare of the base in its place. Only the
# register comparison and the strap moves are 0x03's to 0x04's. The stage that made 0x03 names its nets from the
# same counters as the trial, so the listed nets are first sorted on the trial's base into those that the trial
# made, which the metal-only stage makes again under names of its own, and those of the base, whose drivers it
# holds to the trial base's.
ECO_FIX_WORK := build/eco_fix_flow$(G)
ECO_FIX_REPORTS := $(ECO_FIX_WORK)/reports/sky130hd/hawkmoth/base
ECO_FIX_LOGS := $(ECO_FIX_WORK)/logs/sky130hd/hawkmoth/base
eco_fix_RESULTS := $(ECO_FIX_RESULTS)
ECO_FIX_FLOW := env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_FIX_WORK)) OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=4
TRIAL_BASE := $(SPARE_TRIAL_RESULTS)/5_eco_start.odb
ECO_FIX_LAYOUT_INPUTS := tools/fix.mk flow/config.mk flow/backend.mk flow/trial_nets.tcl flow/eco_metal.tcl \
  flow/eco_logic.tcl flow/eco_common.tcl flow/detail_place.tcl flow/final_timing.tcl flow/stage_report.tcl flow/gds_pins.py

$(GRADE_STAMP_DIR)/eco_fix_layout.sha256: $(GRADE_STAMP_DIR)/fix_layout.done $(GRADE_STAMP_DIR)/spare_trial.done $(ECO_FIX_NETLIST) \
  $(ECO_FIX_POINTS) $(ECO_FIX_LAYOUT_INPUTS) FORCE
	$(call stamp,$(FIX_RESULTS)/6_final.odb $(FIX_RESULTS)/6_final.sdc $(TRIAL_BASE) $(SPARE_TRIAL_LISTING) $(ECO_FIX_NETLIST) \
	  $(ECO_FIX_POINTS) build/eco_fix_diff/strap_moves.txt $(ECO_FIX_RTL_FILES) $(ECO_FIX_LAYOUT_INPUTS),$(FIX_TOOLS))

$(GRADE_STAMP_DIR)/eco_fix_layout.done: $(GRADE_STAMP_DIR)/eco_fix_layout.sha256
	test "$(SPARE_BANK)" = 1 || { echo "the edge rule on 0x03 needs the spare bank: SPARE_BANK=1"; exit 1; }
	rm -rf $(ECO_FIX_WORK) $@
	mkdir -p $(ECO_FIX_RESULTS) $(ECO_FIX_LOGS)
	cp $(FIX_RESULTS)/6_final.odb $(ECO_FIX_RESULTS)/5_eco_start.odb
	cp $(FIX_RESULTS)/6_final.sdc $(ECO_FIX_RESULTS)/5_eco_start.sdc
	cp $(SPARE_TRIAL_LISTING) $(ECO_FIX_RESULTS)/spare_trial.txt
	ECO_TRIAL_BASE=$(TRIAL_BASE) ECO_TRIAL=$(ECO_FIX_RESULTS)/spare_trial.txt ECO_TRIAL_NETS=$(ECO_FIX_RESULTS)/trial_nets.txt \
	  laypnr -threads 4 -exit flow/trial_nets.tcl > $(ECO_FIX_LOGS)/trial_nets.log 2>&1 || \
	  { tail -n 20 $(ECO_FIX_LOGS)/trial_nets.log; exit 1; }
	grep 'FLW-0351' $(ECO_FIX_LOGS)/trial_nets.log
	$(ECO_FIX_FLOW) ECO_TRIAL=$(abspath $(ECO_FIX_RESULTS))/spare_trial.txt \
	  ECO_TRIAL_NETS=$(abspath $(ECO_FIX_RESULTS))/trial_nets.txt ECO_POINTS=$(abspath $(ECO_FIX_POINTS)) \
	  ECO_STRAP_MOVES=$(abspath build/eco_fix_diff/strap_moves.txt) ECO_ROUTE_ARGS=-bridge_antennas \
	  RUN_SCRIPT=$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=eco run > $(ECO_FIX_WORK)/eco.log 2>&1 || \
	  { tail -n 30 $(ECO_FIX_WORK)/eco.log; exit 1; }
	grep -E 'FLW-0(273|279|300)|FLW-03(40|41|42|53|55|57)' $(ECO_FIX_LOGS)/eco.log
	test -s $(ECO_FIX_RESULTS)/6_final.def && test -s $(ECO_FIX_RESULTS)/6_final.v
	cp $(ECO_FIX_RESULTS)/5_eco_start.sdc $(ECO_FIX_RESULTS)/6_final.sdc
	$(ECO_FIX_FLOW) do-gds > $(ECO_FIX_WORK)/gds.log 2>&1 || { tail -n 30 $(ECO_FIX_WORK)/gds.log; exit 1; }
	klayout -b -r flow/gds_pins.py -rd gds=$(ECO_FIX_RESULTS)/6_final.gds > $(ECO_FIX_LOGS)/6_gds_pins.log 2>&1 || \
	  { tail -n 20 $(ECO_FIX_LOGS)/6_gds_pins.log; exit 1; }
	violations=$$(grep -c 'violation type' $(ECO_FIX_REPORTS)/eco_route_drc.rpt || true); \
	  echo "router violations: $$violations"; \
	  test "$$violations" = 0
	cat $(ECO_FIX_REPORTS)/eco.rpt $(ECO_FIX_REPORTS)/eco_go.rpt
	tail -n 1 $(ECO_FIX_REPORTS)/eco_go.rpt | grep -qx GO
	touch $@

# nets with two drivers, and nets of 0x03 on a spare, in the 0x04 layout
DRIVERS = python3 scripts/check_drivers.py --lef $(CELL_LEF) --spare-prefix $(SPARE_PREFIX) --own-prefix $(FIX_PREFIX)

.PHONY: eco-fix-drivers check-drivers-case trial-net-case
eco-fix-drivers: $(GRADE_STAMP_DIR)/eco_fix_layout.done
	$(DRIVERS) --lef $(MACRO_LEF) --def $(ECO_FIX_RESULTS)/6_final.def

check-drivers-case: scripts/check_drivers.py tests/cases/drivers.def
	mkdir -p $(CASE_DIR)
	status=0; $(DRIVERS) --def tests/cases/drivers.def > $(CASE_DIR)/drivers.out 2>&1 || status=$$?; \
	cat $(CASE_DIR)/drivers.out; \
	if [ $$status -ne 1 ] || ! grep -qF 'FAIL  two_drivers  _3_: 2 drivers, _1_.X, _2_.X' $(CASE_DIR)/drivers.out || \
	   ! grep -qF 'FAIL  own_on_spare wdr_clear reaches spare_p0.A' $(CASE_DIR)/drivers.out || \
	   [ $$(grep -c '^FAIL' $(CASE_DIR)/drivers.out) -ne 2 ]; then \
	  echo "the driver check did not refuse tests/cases/drivers.def (exit $$status)"; exit 1; \
	fi

# 0x01's final layout with an extra net named like the trial's first made net
# With the table of the trial's nets the metal-only stage must bind around that net and log its pins as they
# were, and without the table it must stop at the net's two drivers. A table that gives the first net of the
# base another driver must stop it before binding.
TRIAL_NET_CASE = $(CASE_DIR)/trial_net_taken
TRIAL_NET_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(TRIAL_NET_CASE))/$(1) OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=4 ECO_TRIAL=$(abspath $(SPARE_TRIAL_LISTING)) ECO_POINTS=$(abspath $(ECO_POINTS)) \
  ECO_STRAP_MOVES=$(abspath $(ECO_STRAP_MOVES)) ECO_ROUTE_ARGS=-bridge_antennas RUN_SCRIPT=$(abspath flow/eco_metal.tcl) \
  RUN_LOG_NAME_STEM=eco $(2) run > $(TRIAL_NET_CASE)/$(1).log 2>&1
TRIAL_NET_LOG = $(TRIAL_NET_CASE)/$(1)/logs/sky130hd/hawkmoth/base/eco.log

trial-net-case: $(GRADE_STAMP_DIR)/final.done $(GRADE_STAMP_DIR)/spare_trial.done $(ECO_POINTS) flow/trial_nets.tcl \
  flow/eco_metal.tcl tests/cases/trial_net_taken.tcl
	test "$(SPARE_BANK)" = 1 || { echo "the case needs a base with spares: SPARE_BANK=1"; exit 1; }
	rm -rf $(TRIAL_NET_CASE)
	for run in table plain driver; do \
	  mkdir -p $(TRIAL_NET_CASE)/$$run/results/sky130hd/hawkmoth/base $(TRIAL_NET_CASE)/$$run/logs/sky130hd/hawkmoth/base; \
	  cp $(FLOW_RESULTS)/6_final.sdc $(TRIAL_NET_CASE)/$$run/results/sky130hd/hawkmoth/base/5_eco_start.sdc; \
	done
	ECO_TRIAL_BASE=$(TRIAL_BASE) ECO_TRIAL=$(SPARE_TRIAL_LISTING) ECO_TRIAL_NETS=$(TRIAL_NET_CASE)/trial_nets.txt \
	  laypnr -threads 4 -exit flow/trial_nets.tcl > $(TRIAL_NET_CASE)/trial_nets.log 2>&1 || \
	  { tail -n 20 $(TRIAL_NET_CASE)/trial_nets.log; exit 1; }
	START_ODB=$(FLOW_RESULTS)/6_final.odb ECO_TRIAL_NETS=$(TRIAL_NET_CASE)/trial_nets.txt SPARE_PREFIX=$(SPARE_PREFIX) \
	  TAKEN_ODB=$(TRIAL_NET_CASE)/table/results/sky130hd/hawkmoth/base/5_eco_start.odb \
	  laypnr -threads 4 -exit tests/cases/trial_net_taken.tcl > $(TRIAL_NET_CASE)/taken.log 2>&1 || \
	  { tail -n 20 $(TRIAL_NET_CASE)/taken.log; exit 1; }
	grep '^net .* made, driven by' $(TRIAL_NET_CASE)/taken.log
	cp $(TRIAL_NET_CASE)/table/results/sky130hd/hawkmoth/base/5_eco_start.odb $(TRIAL_NET_CASE)/plain/results/sky130hd/hawkmoth/base
	cp $(TRIAL_NET_CASE)/table/results/sky130hd/hawkmoth/base/5_eco_start.odb $(TRIAL_NET_CASE)/driver/results/sky130hd/hawkmoth/base
	awk '!moved && $$1 == "base" {$$3 = "elsewhere/X"; moved = 1} {print}' $(TRIAL_NET_CASE)/trial_nets.txt \
	  > $(TRIAL_NET_CASE)/driver_moved.txt
	$(call TRIAL_NET_RUN,table,ECO_TRIAL_NETS=$(abspath $(TRIAL_NET_CASE))/trial_nets.txt) || \
	  { tail -n 30 $(TRIAL_NET_CASE)/table.log; echo "the stage failed on the case with the table"; exit 1; }
	grep -E 'FLW-03(53|57)' $(call TRIAL_NET_LOG,table)
	grep -q 'FLW-0357.*keeps its pins' $(call TRIAL_NET_LOG,table)
	status=0; $(call TRIAL_NET_RUN,plain,) || status=$$?; \
	grep -E 'FLW-0356' $(call TRIAL_NET_LOG,plain) || \
	  { echo "the stage did not stop at two drivers without the table (exit $$status)"; exit 1; }; \
	test $$status -ne 0
	status=0; $(call TRIAL_NET_RUN,driver,ECO_TRIAL_NETS=$(abspath $(TRIAL_NET_CASE))/driver_moved.txt) || status=$$?; \
	grep -E 'FLW-0354' $(call TRIAL_NET_LOG,driver) || \
	  { echo "the stage did not stop at a driver other than the trial base's (exit $$status)"; exit 1; }; \
	test $$status -ne 0

# 0x01's final layout with the net on the fix's first gated pin held
# The stage that adds cells must stop on the held net before it writes a result. The database refuses the new
# connection to a held net (ODB-0373) before the stage's own check of held nets' pins after repair (FLW-0210).
FIX_HELD_CASE = $(CASE_DIR)/fix_held
FIX_HELD_RESULTS = $(FIX_HELD_CASE)/results/sky130hd/hawkmoth/base

.PHONY: fix-held-case
fix-held-case: $(GRADE_STAMP_DIR)/fix_layout.done tests/cases/held_net.tcl
	rm -rf $(FIX_HELD_CASE)
	mkdir -p $(FIX_HELD_RESULTS) $(FIX_HELD_CASE)/logs/sky130hd/hawkmoth/base
	pin=$$(sed -n 's/^\[INFO FLW-0208\] [^ ]* \([^ ]*\) gated .*/\1/p' $(FIX_LOGS)/eco_patch.log | head -n 1); \
	test -n "$$pin" || { echo "no gated pin in $(FIX_LOGS)/eco_patch.log"; exit 1; }; \
	START_ODB=$(FLOW_RESULTS)/6_final.odb HELD_PIN=$$pin HELD_ODB=$(FIX_HELD_RESULTS)/5_eco_start.odb \
	  laypnr -threads 4 -exit tests/cases/held_net.tcl > $(FIX_HELD_CASE)/held.log 2>&1 || { tail -n 20 $(FIX_HELD_CASE)/held.log; exit 1; }
	grep '^net .* held' $(FIX_HELD_CASE)/held.log
	cp $(FLOW_RESULTS)/6_final.sdc $(FIX_HELD_RESULTS)/5_eco_start.sdc
	status=0; env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(FIX_HELD_CASE)) OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=4 \
	  ECO_PATCH_NETLIST=$(abspath $(FIX_RESULTS))/eco_patch_netlist.v ECO_POINTS=$(abspath $(FIX_POINTS)) \
	  ECO_STRAP_MOVES=$(abspath build/fix_diff/strap_moves.txt) ECO_GATED_PATCH=1 ECO_NAME_PREFIX=$(FIX_PREFIX) \
	  RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco run > $(FIX_HELD_CASE)/eco.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qE 'ODB-0373.*dont_touch net|FLW-0210' $(FIX_HELD_CASE)/logs/sky130hd/hawkmoth/base/eco.log; then \
	  tail -n 5 $(FIX_HELD_CASE)/eco.log; echo "the stage did not stop on the held net (exit $$status)"; exit 1; \
	fi
	test ! -e $(FIX_HELD_RESULTS)/6_final.odb
	grep -m 1 -E 'ODB-0373|FLW-0210' $(FIX_HELD_CASE)/logs/sky130hd/hawkmoth/base/eco.log

# equivalence of each fix netlist with its patched RTL
# As for the ECO: scan outputs off both sides, unused spares off the netlist, the revision's synthesis stages as
# hints, and the checker in the real folder.
define fix_equivalence
$(1)_EQCHECK_DIR := build/$(1)_eqcheck$$(G)
TOOL_BUILD_DIRS += build/$(1)_eqcheck build/$(1)_eqcheck_100

$(2)-equivalence: $$(GRADE_STAMP_DIR)/$(1)_layout.done
	rm -rf $$($(1)_EQCHECK_DIR)
	mkdir -p $$($(1)_EQCHECK_DIR)/inputs
	gatesyn ref --top hawkmoth --lib $$(CELL_LIB) --lib $$(SRAM_LIB) --remove-port scan_out --threads 4 \
	  --findings $$($(1)_EQCHECK_DIR)/inputs/findings.txt -o $$($(1)_EQCHECK_DIR)/inputs/reference.v $$($(3)) \
	  > $$($(1)_EQCHECK_DIR)/reference.log 2>&1 || { tail -n 30 $$($(1)_EQCHECK_DIR)/reference.log; exit 1; }
	tclsh tools/remove_port.tcl scan_out $$($(1)_RESULTS)/6_final.v $$($(1)_EQCHECK_DIR)/ports_removed.v
	python3 scripts/strip_spares.py $$($(1)_EQCHECK_DIR)/ports_removed.v $$($(1)_EQCHECK_DIR)/inputs/netlist.v
	cp -r build/$(1)_synth/stages $$($(1)_EQCHECK_DIR)/inputs/stages
	sed -e 's|@CELL_LIB@|$$(CELL_LIB)|' -e 's|@SRAM_LIB@|$$(SRAM_LIB)|' tools/eco_eqcheck.yaml > $$($(1)_EQCHECK_DIR)/job.yaml
	cd $$$$(realpath $$($(1)_EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -n 30 eqcheck.out; exit 1; }
	tail -n 1 $$($(1)_EQCHECK_DIR)/eqcheck.out
endef

$(eval $(call fix_equivalence,fix,fix,FIX_RTL_FILES))
$(eval $(call fix_equivalence,eco_fix,eco-fix,ECO_FIX_RTL_FILES))
