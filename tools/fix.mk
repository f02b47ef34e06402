# metal-only fix on the final layout of each start
# The fix goes onto the base's final layout (revision 0x03) and the ECO's (0x04). Its patch is cut on the
# start's database and synthesized from the masters that the start's free spares make, the trial places it on
# the start itself, and the metal-only stage binds it to the nearest spares that make its cells. A no-go fails
# the rule after the GDS is written, so that the layout can be looked at.
FIX_LAYOUT_INPUTS := tools/fix.mk tools/eco_patch.tcl flow/config.mk flow/backend.mk flow/eco_patch.tcl \
  flow/spare_trial.tcl flow/eco_metal.tcl flow/eco_logic.tcl flow/eco_cones.tcl flow/eco_common.tcl \
  flow/spare_functions.tcl flow/detail_place.tcl flow/final_timing.tcl flow/stage_report.tcl flow/gds_pins.py
FIX_TOOLS := laypnr --version; gatesyn --version; yosys -V; echo SPARE_BANK=$(SPARE_BANK)

.PHONY: fix-layout eco-fix-layout fix-equivalence eco-fix-equivalence

fix-layout: $(GRADE_STAMP_DIR)/fix_layout.done
eco-fix-layout: $(GRADE_STAMP_DIR)/eco_fix_layout.done

# $(1) revision, $(2) start's results, $(3) start's stamp, $(4) netlist, $(5) points, $(6) RTL files' variable
define fix_layout
$(1)_WORK := build/$(1)_flow$$(G)
$(1)_RESULTS := $$($(1)_WORK)/results/sky130hd/hawkmoth/base
$(1)_REPORTS := $$($(1)_WORK)/reports/sky130hd/hawkmoth/base
$(1)_LOGS := $$($(1)_WORK)/logs/sky130hd/hawkmoth/base
$(1)_FLOW := env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES make -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath flow/config.mk) WORK_HOME=$$(abspath $$($(1)_WORK)) OPENROAD_EXE=$$(shell command -v laypnr) \
  NUM_CORES=4
$(1)_STRAP_MOVES := $$(dir $(5))strap_moves.txt

$$(GRADE_STAMP_DIR)/$(1)_layout.sha256: $(3) $(4) $(5) $$(FIX_LAYOUT_INPUTS) FORCE
	$$(call stamp,$(2)/6_final.odb $(2)/6_final.sdc $(4) $(5) $$($(1)_STRAP_MOVES) $$($(6)) $$(FIX_LAYOUT_INPUTS),$$(FIX_TOOLS))

$$(GRADE_STAMP_DIR)/$(1)_layout.done: $$(GRADE_STAMP_DIR)/$(1)_layout.sha256
	test "$$(SPARE_BANK)" = 1 || { echo "the metal-only fix needs a start with spares: SPARE_BANK=1"; exit 1; }
	rm -rf $$($(1)_WORK) $$@
	mkdir -p $$($(1)_RESULTS) $$($(1)_LOGS)
	cp $(2)/6_final.odb $$($(1)_RESULTS)/5_eco_start.odb
	cp $(2)/6_final.sdc $$($(1)_RESULTS)/5_eco_start.sdc
	gatesyn ref --top hawkmoth --lib $$(CELL_LIB) --lib $$(SRAM_LIB) --threads 4 -o $$($(1)_RESULTS)/eco_reference.v $$($(6)) \
	  > $$($(1)_LOGS)/eco_reference.log 2>&1 || { tail -n 30 $$($(1)_LOGS)/eco_reference.log; exit 1; }
	ECO_REFERENCE=$$($(1)_RESULTS)/eco_reference.v ECO_POINTS=$(5) ECO_CONES=$$($(1)_RESULTS)/eco_cone \
	  yosys -q -l $$($(1)_LOGS)/eco_cones.log -c flow/eco_cones.tcl > /dev/null || { tail -n 30 $$($(1)_LOGS)/eco_cones.log; exit 1; }
	$$($(1)_FLOW) ECO_NETLIST=$$(abspath $(4)) ECO_POINTS=$$(abspath $(5)) ECO_CONES=$$(abspath $$($(1)_RESULTS))/eco_cone \
	  ECO_SPARE_MASTERS=$$(abspath $$($(1)_RESULTS))/spare_masters.txt RUN_SCRIPT=$$(abspath flow/eco_patch.tcl) \
	  RUN_LOG_NAME_STEM=eco_patch run > $$($(1)_WORK)/eco_patch.log 2>&1 || { tail -n 30 $$($(1)_WORK)/eco_patch.log; exit 1; }
	gatesyn tools/eco_patch.tcl $$($(1)_RESULTS)/eco_patch.v $$($(1)_RESULTS)/eco_patch_netlist.v $$(KIT_LIBS) \
	  $$($(1)_RESULTS)/spare_masters.txt > $$($(1)_LOGS)/eco_patch_synth.log 2>&1 || { tail -n 30 $$($(1)_LOGS)/eco_patch_synth.log; exit 1; }
	grep -E 'PROOF-001|FLOW-040' $$($(1)_LOGS)/eco_patch_synth.log
	$$($(1)_FLOW) ECO_PATCH_NETLIST=$$(abspath $$($(1)_RESULTS))/eco_patch_netlist.v ECO_POINTS=$$(abspath $(5)) \
	  ECO_STRAP_MOVES=$$(abspath $$($(1)_STRAP_MOVES)) ECO_SPARE_MASTERS=$$(abspath $$($(1)_RESULTS))/spare_masters.txt \
	  RUN_SCRIPT=$$(abspath flow/spare_trial.tcl) RUN_LOG_NAME_STEM=spare_trial run > $$($(1)_WORK)/spare_trial.log 2>&1 || \
	  { tail -n 30 $$($(1)_WORK)/spare_trial.log; exit 1; }
	grep -E 'FLW-032[0-3]' $$($(1)_LOGS)/spare_trial.log
	$$($(1)_FLOW) ECO_TRIAL=$$(abspath $$($(1)_RESULTS))/spare_trial.txt ECO_POINTS=$$(abspath $(5)) \
	  ECO_STRAP_MOVES=$$(abspath $$($(1)_STRAP_MOVES)) ECO_BINDING=distance ECO_ROUTE_ARGS=-bridge_antennas \
	  RUN_SCRIPT=$$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=eco run > $$($(1)_WORK)/eco.log 2>&1 || \
	  { tail -n 30 $$($(1)_WORK)/eco.log; exit 1; }
	grep -E 'FLW-0(273|279|300)|FLW-03(40|41|42|46)' $$($(1)_LOGS)/eco.log
	test -s $$($(1)_RESULTS)/6_final.def && test -s $$($(1)_RESULTS)/6_final.v
	cp $$($(1)_RESULTS)/5_eco_start.sdc $$($(1)_RESULTS)/6_final.sdc
	$$($(1)_FLOW) do-gds > $$($(1)_WORK)/gds.log 2>&1 || { tail -n 30 $$($(1)_WORK)/gds.log; exit 1; }
	klayout -b -r flow/gds_pins.py -rd gds=$$($(1)_RESULTS)/6_final.gds > $$($(1)_LOGS)/6_gds_pins.log 2>&1 || \
	  { tail -n 20 $$($(1)_LOGS)/6_gds_pins.log; exit 1; }
	violations=$$$$(grep -c 'violation type' $$($(1)_REPORTS)/eco_route_drc.rpt || true); \
	  echo "router violations: $$$$violations"; \
	  test "$$$$violations" = 0
	cat $$($(1)_REPORTS)/eco.rpt $$($(1)_REPORTS)/eco_go.rpt
	tail -n 1 $$($(1)_REPORTS)/eco_go.rpt | grep -qx GO
	touch $$@
endef

$(eval $(call fix_layout,fix,$(FLOW_RESULTS),$(GRADE_STAMP_DIR)/final.done,$(FIX_NETLIST),$(FIX_POINTS),FIX_RTL_FILES))
$(eval $(call fix_layout,eco_fix,$(ECO_RESULTS),$(GRADE_STAMP_DIR)/eco_layout.done,$(ECO_FIX_NETLIST),$(ECO_FIX_POINTS),ECO_FIX_RTL_FILES))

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
