# ECO trial synthesis
# The patch changes logic only in the checker, and elsewhere only the revision constant of the ID register. Two
# syntheses of the whole block differ by up to a few hundred cells that synthesis draws anew far from any change (the
# revision constant alone moved the count by 234), so the trial synthesizes the checker alone, before and after the
# patch, and fails when the patch adds more cells or flip-flops than the layout ECO may place.
ECO_PATCH ?= eco/edge_rule.patch
ECO_DIR ?= build/eco
ECO_CELL_LIMIT := 300
ECO_FLOP_LIMIT := 4
ECO_INPUTS := tools/eco_trial.tcl $(ECO_PATCH) $(RTL_FILES)

.PHONY: eco-trial

$(ECO_DIR)/trial.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),gatesyn --version)

# both revisions of the checker
# The patch is applied to a copy of rtl/ alone, so a patch that touches any other file fails.
$(ECO_DIR)/trial.done: $(ECO_DIR)/trial.sha256
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/base $(ECO_DIR)/eco $@
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_DIR) -i $(abspath $(ECO_PATCH))
	gatesyn tools/eco_trial.tcl $(ECO_DIR)/base $(KIT_LIBS) rtl > $(ECO_DIR)/base.log 2>&1 || { tail -n 30 $(ECO_DIR)/base.log; exit 1; }
	gatesyn tools/eco_trial.tcl $(ECO_DIR)/eco $(KIT_LIBS) $(ECO_DIR)/rtl > $(ECO_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_DIR)/eco.log; exit 1; }
	touch $@

# cells and flip-flops added
eco_cells = awk '$$1 == "cells" {print $$2}' $(1)/results.txt
eco_flops = awk '$$1 == "registers" {print $$2}' $(1)/results.txt

eco-trial: $(ECO_DIR)/trial.done
	@base_cells=$$($(call eco_cells,$(ECO_DIR)/base)); \
	base_flops=$$($(call eco_flops,$(ECO_DIR)/base)); \
	eco_cells=$$($(call eco_cells,$(ECO_DIR)/eco)); \
	eco_flops=$$($(call eco_flops,$(ECO_DIR)/eco)); \
	if ! [[ "$$base_cells $$base_flops $$eco_cells $$eco_flops" =~ ^[0-9]+\ [0-9]+\ [0-9]+\ [0-9]+$$ ]]; then \
	  echo "eco-trial: a cell or flip-flop count is missing from the synthesis reports"; exit 1; \
	fi; \
	added_cells=$$((eco_cells - base_cells)); \
	added_flops=$$((eco_flops - base_flops)); \
	{ \
	  echo "patch $(ECO_PATCH), checker at 20 telltales"; \
	  printf '%-9s %7s %11s\n' revision cells flip-flops; \
	  printf '%-9s %7d %11d\n' base $$base_cells $$base_flops; \
	  printf '%-9s %7d %11d\n' eco $$eco_cells $$eco_flops; \
	  printf '%-9s %+7d %+11d\n' added $$added_cells $$added_flops; \
	  printf '%-9s %7d %11d\n' limit $(ECO_CELL_LIMIT) $(ECO_FLOP_LIMIT); \
	  if [ $$added_cells -gt $(ECO_CELL_LIMIT) ]; then echo "FAIL  more than $(ECO_CELL_LIMIT) cells added"; fi; \
	  if [ $$added_flops -gt $(ECO_FLOP_LIMIT) ]; then echo "FAIL  more than $(ECO_FLOP_LIMIT) flip-flops added"; fi; \
	  if [ $$added_cells -le $(ECO_CELL_LIMIT) ] && [ $$added_flops -le $(ECO_FLOP_LIMIT) ]; then echo "PASS  within both limits"; fi; \
	} > $(ECO_DIR)/trial.txt; \
	cat $(ECO_DIR)/trial.txt; \
	! grep -q '^FAIL' $(ECO_DIR)/trial.txt

# synthesis of each revision
# The synthesis script reads rtl/ and constraints/ from its working folder, so it runs in the revision's patched
# copy of both, with the base's script and settings.
ECO_SYNTH_DIR := build/eco_synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/hawkmoth.v
FIX_NETLIST := build/fix_synth/hawkmoth.v
ECO_FIX_NETLIST := build/eco_fix_synth/hawkmoth.v

.PHONY: eco-synth fix-synth eco-fix-synth eco-layout eco-equivalence

eco-synth: $(ECO_NETLIST)
fix-synth: $(FIX_NETLIST)
eco-fix-synth: $(ECO_FIX_NETLIST)

define revision_synth
$(STAMP_DIR)/$(1)_synth.sha256: $(STAMP_DIR)/$(1)_rtl.done tools/synth.tcl FORCE
	$$(call stamp,tools/synth.tcl $$(patsubst rtl/%,build/$(1)_rtl/rtl/%,$$(RTL_FILES)) build/$(1)_rtl/constraints/*.sdc,gatesyn --version)

build/$(1)_synth/hawkmoth.v: $(STAMP_DIR)/$(1)_synth.sha256
	rm -rf build/$(1)_synth
	mkdir -p build/$(1)_synth
	cd build/$(1)_rtl && GRADE=88.8 gatesyn --run-record $$(abspath build/$(1)_synth)/run.json $$(abspath tools/synth.tcl) \
	  $$(abspath build/$(1)_synth) $$(KIT_LIBS) > $$(abspath build/$(1)_synth)/synth.log 2>&1 || \
	  { tail -n 30 build/$(1)_synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' build/$(1)_synth/synth.log
endef

$(foreach revision,eco fix eco_fix,$(eval $(call revision_synth,$(revision))))

# registers whose next state changed
# The revision straps of the two synthesized netlists are compared first, and each strap bit that differs is
# moved to its tie cell's other output in a copy of the start's netlist, as the layout step moves it in the
# database. That copy and the revision's netlist are then compared register by register. They must differ,
# and the points where they do are listed for the layout step, which rebuilds the logic in front of those
# registers alone; a read-data register among them means that the strap did not account for the revision
# field, and fails. The check's diagnosis left 345 points undecided in one of seven runs on a busy machine,
# and none in the others, so it runs up to three times until every point is decided. Each revision is compared
# with the revision that its layout starts from: the ECO and the fix with the base, the ECO with the fix with
# the fix.
ECO_DIFF_DIR := build/eco_diff
ECO_POINTS := $(ECO_DIFF_DIR)/points.txt
ECO_STRAP_MOVES := $(ECO_DIFF_DIR)/strap_moves.txt
ECO_DIFF_INPUTS := tools/eco_diff.yaml tools/eco_points.tcl scripts/strap_move.py scripts/check_strap.py
FIX_POINTS := build/fix_diff/points.txt
ECO_FIX_POINTS := build/eco_fix_diff/points.txt

.PHONY: fix-points eco-fix-points
fix-points: $(FIX_POINTS)
eco-fix-points: $(ECO_FIX_POINTS)

define revision_diff
$(STAMP_DIR)/$(1)_diff.sha256: $(2) build/$(1)_synth/hawkmoth.v $$(ECO_DIFF_INPUTS) FORCE
	$$(call stamp,$(2) build/$(1)_synth/hawkmoth.v $$(ECO_DIFF_INPUTS),eqcheck --version)

build/$(1)_diff/points.txt: $(STAMP_DIR)/$(1)_diff.sha256
	rm -rf build/$(1)_diff
	mkdir -p build/$(1)_diff/inputs
	python3 scripts/strap_move.py $(2) build/$(1)_synth/hawkmoth.v build/$(1)_diff/inputs/base.v build/$(1)_diff/strap_moves.txt
	cp build/$(1)_synth/hawkmoth.v build/$(1)_diff/inputs/eco.v
	sed -e 's|@CELL_LIB@|$$(CELL_LIB)|' -e 's|@SRAM_LIB@|$$(SRAM_LIB)|' tools/eco_diff.yaml > build/$(1)_diff/job.yaml
	for run in 1 2 3; do \
	  status=0; \
	  (cd $$$$(realpath build/$(1)_diff) && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$$$$?; \
	  if [ $$$$status -ne 1 ]; then tail -n 20 build/$(1)_diff/eqcheck.out; echo "the revisions must differ, and the comparison ended with exit $$$$status"; exit 1; fi; \
	  if tclsh tools/eco_points.tcl build/$(1)_diff/report.json > $$@.new; then break; fi; \
	  rm -f $$@.new; \
	done
	if grep -q 'access_rdata' $$@.new; then echo "read-data registers still differ after the strap moves:"; \
	  grep 'access_rdata' $$@.new; exit 1; fi
	mv $$@.new $$@
	echo "$$$$(wc -l < $$@) points differ"
endef

$(eval $(call revision_diff,eco,$(SYNTH_NETLIST)))
$(eval $(call revision_diff,fix,$(SYNTH_NETLIST)))
$(eval $(call revision_diff,eco_fix,$(FIX_NETLIST)))

# layout ECO on the base's routed database
# The step runs in the stock flow's environment, in a work folder of its own, and the GDS is merged there
# as in the base's final stage.
ECO_WORK := build/eco_flow$(G)
ECO_RESULTS := $(ECO_WORK)/results/sky130hd/hawkmoth/base
ECO_REPORTS := $(ECO_WORK)/reports/sky130hd/hawkmoth/base
ECO_LOGS := $(ECO_WORK)/logs/sky130hd/hawkmoth/base
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_FLOW := env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_WORK)) OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=4
ECO_PATCH_LOGIC := $(ECO_RESULTS)/eco_patch.v
ECO_PATCH_NETLIST := $(ECO_RESULTS)/eco_patch_netlist.v
ECO_REFERENCE := $(ECO_RESULTS)/eco_reference.v
ECO_CONES := $(ECO_RESULTS)/eco_cone
ECO_LAYOUT_INPUTS := tools/eco.mk tools/eco_patch.tcl flow/config.mk flow/backend.mk flow/eco_patch.tcl flow/eco.tcl \
  flow/eco_logic.tcl flow/eco_cones.tcl flow/detail_place.tcl flow/final_timing.tcl flow/stage_report.tcl flow/gds_pins.py \
  flow/eco_common.tcl flow/eco_metal.tcl

# trial of the metal-only ECO on the saved routed base
# With a spare bank the base is saved after detailed routing, before the spares go in. The trial cuts and
# synthesizes the patch on that base as the ECO that adds cells does, and the trial stage legalizes, sizes and
# lists it with alternates and tie cells. The grade's table of spares is written from that listing into the
# trial's folder; the spare step compares it with the committed table, and make spare-mix commits it.
SPARE_TRIAL_WORK := build/spare_trial$(G)
SPARE_TRIAL_RESULTS := $(SPARE_TRIAL_WORK)/results/sky130hd/hawkmoth/base
SPARE_TRIAL_LOGS := $(SPARE_TRIAL_WORK)/logs/sky130hd/hawkmoth/base
SPARE_TRIAL_LISTING := $(SPARE_TRIAL_RESULTS)/spare_trial.txt
SPARE_TABLE_BUILT := $(SPARE_TRIAL_WORK)/spare_mix.txt
SPARE_MIX := flow/spare_mix_$(GRADE).txt
SPARE_MIX_BOUND := 1
SPARE_TRIAL_FLOW := env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(SPARE_TRIAL_WORK)) OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=4
SPARE_TRIAL_INPUTS := tools/eco.mk tools/eco_patch.tcl flow/config.mk flow/eco_patch.tcl flow/spare_trial.tcl \
  flow/eco_logic.tcl flow/eco_cones.tcl flow/detail_place.tcl flow/eco_common.tcl scripts/spare_mix.py

.PHONY: spare-trial spare-mix
spare-trial: $(GRADE_STAMP_DIR)/spare_trial.done

$(GRADE_STAMP_DIR)/spare_trial.sha256: $(GRADE_STAMP_DIR)/route.done $(ECO_NETLIST) $(ECO_POINTS) $(SPARE_TRIAL_INPUTS) FORCE
	$(call stamp,$(FLOW_RESULTS)/5_route_base.odb $(ECO_NETLIST) $(ECO_POINTS) $(ECO_STRAP_MOVES) $(ECO_RTL_FILES) \
	  $(SPARE_TRIAL_INPUTS),laypnr --version; gatesyn --version; yosys -V,$(SPARE_TABLE_BUILT))

$(GRADE_STAMP_DIR)/spare_trial.done: $(GRADE_STAMP_DIR)/spare_trial.sha256
	test "$(SPARE_BANK)" = 1 || { echo "the trial belongs to a base with a spare bank: SPARE_BANK=1"; exit 1; }
	rm -rf $(SPARE_TRIAL_WORK) $@
	mkdir -p $(SPARE_TRIAL_RESULTS) $(SPARE_TRIAL_LOGS)
	cp $(FLOW_RESULTS)/5_route_base.odb $(SPARE_TRIAL_RESULTS)/5_eco_start.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(SPARE_TRIAL_RESULTS)/5_eco_start.sdc
	gatesyn ref --top hawkmoth --lib $(CELL_LIB) --lib $(SRAM_LIB) --threads 4 -o $(SPARE_TRIAL_RESULTS)/eco_reference.v \
	  $(ECO_RTL_FILES) > $(SPARE_TRIAL_LOGS)/eco_reference.log 2>&1 || { tail -n 30 $(SPARE_TRIAL_LOGS)/eco_reference.log; exit 1; }
	ECO_REFERENCE=$(SPARE_TRIAL_RESULTS)/eco_reference.v ECO_POINTS=$(ECO_POINTS) ECO_CONES=$(SPARE_TRIAL_RESULTS)/eco_cone \
	  yosys -q -l $(SPARE_TRIAL_LOGS)/eco_cones.log -c flow/eco_cones.tcl > /dev/null || \
	  { tail -n 30 $(SPARE_TRIAL_LOGS)/eco_cones.log; exit 1; }
	$(SPARE_TRIAL_FLOW) ECO_NETLIST=$(abspath $(ECO_NETLIST)) ECO_POINTS=$(abspath $(ECO_POINTS)) \
	  ECO_CONES=$(abspath $(SPARE_TRIAL_RESULTS))/eco_cone RUN_SCRIPT=$(abspath flow/eco_patch.tcl) \
	  RUN_LOG_NAME_STEM=eco_patch run > $(SPARE_TRIAL_WORK)/eco_patch.log 2>&1 || { tail -n 30 $(SPARE_TRIAL_WORK)/eco_patch.log; exit 1; }
	gatesyn tools/eco_patch.tcl $(SPARE_TRIAL_RESULTS)/eco_patch.v $(SPARE_TRIAL_RESULTS)/eco_patch_netlist.v $(KIT_LIBS) \
	  > $(SPARE_TRIAL_LOGS)/eco_patch_synth.log 2>&1 || { tail -n 30 $(SPARE_TRIAL_LOGS)/eco_patch_synth.log; exit 1; }
	grep -E 'PROOF-001|FLOW-040' $(SPARE_TRIAL_LOGS)/eco_patch_synth.log
	$(SPARE_TRIAL_FLOW) ECO_PATCH_NETLIST=$(abspath $(SPARE_TRIAL_RESULTS))/eco_patch_netlist.v ECO_POINTS=$(abspath $(ECO_POINTS)) \
	  ECO_STRAP_MOVES=$(abspath $(ECO_STRAP_MOVES)) RUN_SCRIPT=$(abspath flow/spare_trial.tcl) RUN_LOG_NAME_STEM=spare_trial run \
	  > $(SPARE_TRIAL_WORK)/spare_trial.log 2>&1 || { tail -n 30 $(SPARE_TRIAL_WORK)/spare_trial.log; exit 1; }
	grep -E 'FLW-032[0-3]' $(SPARE_TRIAL_LOGS)/spare_trial.log
	figures=$$(CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DEF) $(CHECK_FLOORPLAN) | \
	  sed -n 's/^[A-Z]*  *utilization  *cells \([0-9]*\) um2 over \([0-9]*\) um2 free .*/\1 \2/p'); \
	test -n "$$figures" || { echo "the floorplan check gave no cell and free area"; exit 1; }; \
	set -- $$figures; \
	python3 scripts/spare_mix.py --trial $(SPARE_TRIAL_LISTING) --def $(FLOW_RESULTS)/5_route_base.def \
	  --lef $(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --cell-area $$1 --free-area $$2 --bound $(SPARE_MIX_BOUND) \
	  --grade $(GRADE) --prefix $(SPARE_PREFIX) --out $(SPARE_TABLE_BUILT)
	touch $@

# the grade's table from its trial, to commit
spare-mix: $(GRADE_STAMP_DIR)/spare_trial.done
	cp $(SPARE_TABLE_BUILT) $(SPARE_MIX)
	head -n 5 $(SPARE_MIX)

# On a base with spares the stage binds the trial's patch to the spares on its sites and neither synthesizes,
# sizes nor places anything of its own.
ECO_TRIAL_INPUTS := $(if $(filter 1,$(SPARE_BANK)),$(SPARE_TRIAL_LISTING))

eco-layout: $(GRADE_STAMP_DIR)/eco_layout.done

$(GRADE_STAMP_DIR)/eco_layout.sha256: $(GRADE_STAMP_DIR)/final.done $(ECO_NETLIST) $(ECO_POINTS) $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$(FLOW_RESULTS)/6_final.odb $(ECO_NETLIST) $(ECO_POINTS) $(ECO_STRAP_MOVES) $(ECO_RTL_FILES) $(ECO_LAYOUT_INPUTS) \
	  $(ECO_TRIAL_INPUTS),laypnr --version; yosys -V; echo SPARE_BANK=$(SPARE_BANK))

$(GRADE_STAMP_DIR)/eco_layout.done: $(GRADE_STAMP_DIR)/eco_layout.sha256
	rm -rf $(ECO_WORK) $@
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
ifeq ($(SPARE_BANK),1)
	cp $(SPARE_TRIAL_LISTING) $(ECO_RESULTS)/spare_trial.txt
	$(ECO_FLOW) ECO_TRIAL=$(abspath $(ECO_RESULTS))/spare_trial.txt ECO_POINTS=$(abspath $(ECO_POINTS)) \
	  ECO_STRAP_MOVES=$(abspath $(ECO_STRAP_MOVES)) ECO_ROUTE_ARGS=-bridge_antennas RUN_SCRIPT=$(abspath flow/eco_metal.tcl) \
	  RUN_LOG_NAME_STEM=eco run \
	  > $(ECO_WORK)/eco.log 2>&1 || { tail -n 30 $(ECO_WORK)/eco.log; exit 1; }
	grep -E 'FLW-0(273|279|300)|FLW-03(40|41|42)' $(ECO_LOGS)/eco.log
else
	gatesyn ref --top hawkmoth --lib $(CELL_LIB) --lib $(SRAM_LIB) --threads 4 -o $(ECO_REFERENCE) $(ECO_RTL_FILES) \
	  > $(ECO_LOGS)/eco_reference.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_reference.log; exit 1; }
	ECO_REFERENCE=$(ECO_REFERENCE) ECO_POINTS=$(ECO_POINTS) ECO_CONES=$(ECO_CONES) yosys -q -l $(ECO_LOGS)/eco_cones.log \
	  -c flow/eco_cones.tcl > /dev/null || { tail -n 30 $(ECO_LOGS)/eco_cones.log; exit 1; }
	$(ECO_FLOW) ECO_NETLIST=$(abspath $(ECO_NETLIST)) ECO_POINTS=$(abspath $(ECO_POINTS)) ECO_CONES=$(abspath $(ECO_CONES)) \
	  RUN_SCRIPT=$(abspath flow/eco_patch.tcl) RUN_LOG_NAME_STEM=eco_patch run > $(ECO_WORK)/eco_patch.log 2>&1 || \
	  { tail -n 30 $(ECO_WORK)/eco_patch.log; exit 1; }
	grep -E 'FLW-020[48]' $(ECO_LOGS)/eco_patch.log
	gatesyn tools/eco_patch.tcl $(ECO_PATCH_LOGIC) $(ECO_PATCH_NETLIST) $(KIT_LIBS) > $(ECO_LOGS)/eco_patch_synth.log 2>&1 || \
	  { tail -n 30 $(ECO_LOGS)/eco_patch_synth.log; exit 1; }
	grep -E 'PROOF-001|FLOW-040' $(ECO_LOGS)/eco_patch_synth.log
	$(ECO_FLOW) ECO_PATCH_NETLIST=$(abspath $(ECO_PATCH_NETLIST)) ECO_POINTS=$(abspath $(ECO_POINTS)) \
	  ECO_STRAP_MOVES=$(abspath $(ECO_STRAP_MOVES)) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco run > $(ECO_WORK)/eco.log 2>&1 || \
	  { tail -n 30 $(ECO_WORK)/eco.log; exit 1; }
endif
	test -s $(ECO_DEF) && test -s $(ECO_FINAL_NETLIST)
	cp $(ECO_RESULTS)/5_eco_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-gds > $(ECO_WORK)/gds.log 2>&1 || { tail -n 30 $(ECO_WORK)/gds.log; exit 1; }
	klayout -b -r flow/gds_pins.py -rd gds=$(ECO_GDS) > $(ECO_LOGS)/6_gds_pins.log 2>&1 || \
	  { tail -n 20 $(ECO_LOGS)/6_gds_pins.log; exit 1; }
	violations=$$(grep -c 'violation type' $(ECO_REPORTS)/eco_route_drc.rpt || true); \
	  echo "router violations: $$violations"; \
	  test "$$violations" = 0
	cat $(ECO_REPORTS)/eco.rpt
	echo "base:"; head -n 4 $(FLOW_REPORTS)/6_final.rpt
	echo "ECO:"; head -n 4 $(ECO_REPORTS)/6_final.rpt
	touch $@

# equivalence of the ECO's final netlist with the patched RTL
# As for the base, scan outputs are taken off both sides and unused spares off the netlist, and the checker
# runs in the real folder. The final
# netlist holds the copies of clock gates that the clock tree made, which the job lets pair with their gate.
ECO_EQCHECK_DIR := build/eco_eqcheck$(G)
TOOL_BUILD_DIRS += build/eco_eqcheck build/eco_eqcheck_100

eco-equivalence: $(GRADE_STAMP_DIR)/eco_layout.done
	rm -rf $(ECO_EQCHECK_DIR)
	mkdir -p $(ECO_EQCHECK_DIR)/inputs
	gatesyn ref --top hawkmoth --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out --threads 4 \
	  --findings $(ECO_EQCHECK_DIR)/inputs/findings.txt -o $(ECO_EQCHECK_DIR)/inputs/reference.v $(ECO_RTL_FILES) \
	  > $(ECO_EQCHECK_DIR)/reference.log 2>&1 || { tail -n 30 $(ECO_EQCHECK_DIR)/reference.log; exit 1; }
	tclsh tools/remove_port.tcl scan_out $(ECO_FINAL_NETLIST) $(ECO_EQCHECK_DIR)/ports_removed.v
	python3 scripts/strip_spares.py $(ECO_EQCHECK_DIR)/ports_removed.v $(ECO_EQCHECK_DIR)/inputs/netlist.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQCHECK_DIR)/inputs/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' tools/eco_eqcheck.yaml > $(ECO_EQCHECK_DIR)/job.yaml
	cd $$(realpath $(ECO_EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -n 30 eqcheck.out; exit 1; }
	tail -n 1 $(ECO_EQCHECK_DIR)/eqcheck.out
