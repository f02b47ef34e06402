# hand-off views
# OpenROAD extracts the SPEF of each corner, and the router writes the abstract, one timing model a corner and
# mode and the constraints of each mode, every one in a session of its own, since a session with several corners
# gives the fast model the slow corner's delays. The models are written from constraints/timing_model.sdc and
# timing_model_shift.sdc, which have no port drive.
VIEWS_ROOT := build/views
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FAST_CELL_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_CELL_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MACRO_LIB := $(MACRO_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
SLOW_RC_RULES := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
TYPICAL_RC_RULES := $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
FAST_RC_RULES := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
EXTRACTION_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEF)
# The abstract's met5 obstruction covers the whole block, and the supply straps stop short of its west and
# east edges, so the obstruction is opened from each edge to each strap's end, by the kit's met5 spacing on
# either side, where the block's GDS holds no met5.
MET5_SPACING := 1.6
OPEN_ABSTRACT := python3 scripts/abstract_openings.py --spacing $(MET5_SPACING)
MODEL_SDC := constraints/timing_model.sdc
SHIFT_MODEL_SDC := constraints/timing_model_shift.sdc
VIEWS_INPUTS := tools/views.mk flow/views.tcl flow/extract_parasitics.tcl scripts/abstract_openings.py $(SDC_FILES) \
  $(MODEL_SDC) $(SHIFT_MODEL_SDC)
VIEW_CORNERS := slow typical fast
VIEW_FILES := hawkmoth.gds hawkmoth.lef hawkmoth_slow.lib hawkmoth_fast.lib hawkmoth_typical.lib hawkmoth.v hawkmoth_typical.spef \
  hawkmoth_slow.spef hawkmoth_fast.spef hawkmoth_func.sdc hawkmoth_shift.sdc hawkmoth_physical.v \
  $(foreach corner,$(VIEW_CORNERS),hawkmoth_shift_$(corner).lib)

# one session of the router on a database
# Arguments: the log file, then the session's settings. A constraint that matches nothing and parasitics of
# another netlist are only warnings, so the session fails on any warning of the timer. Only the count of nets
# without parasitics (STA-3366) is let through, because nets without a load, such as the unused SRAM outputs,
# get none.
define write_views
	$(2) laypnr -threads 4 -exit flow/views.tcl > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }
	! grep -P '^\[WARNING STA-(?!3366\])' $(1)
endef

# parasitics of one corner, extracted in OpenROAD
# Arguments: the output folder, the final DEF, the corner and its extraction rules. The SPEF file is written to
# the folder and the log to its logs folder. The router's own extraction puts the mean pclk arrival 72 to 78 ps
# earlier than sign-off's at the slow corner, so the hand-off SPEFs are extracted as sign-off's timing extracts
# them, and the run fails on any warning.
define extract_spef
	LEF_FILES="$(EXTRACTION_LEFS)" DEF_FILE=$(2) RC_RULES=$(4) SPEF_FILE=$(1)/hawkmoth_$(3).spef \
	  openroad -no_splash -threads 4 -exit flow/extract_parasitics.tcl > $(1)/logs/extract_$(3).log 2>&1 || \
	  { tail -n 20 $(1)/logs/extract_$(3).log; exit 1; }
	! grep -E '^\[(WARNING|ERROR)' $(1)/logs/extract_$(3).log
endef

# every view present and not empty
# Arguments: the folder, then the file names.
define check_views
	for view in $(2); do \
	  test -s $(1)/$$view || { echo "view $(1)/$$view is missing or empty"; exit 1; }; \
	done
endef

# the views of one revision
# Arguments: the revision, its routed database, final DEF, GDS and netlist, and the marker of the stage that
# writes them. The slow corner's SPEF is extracted with the kit's largest rules, the fast corner's with its
# smallest and the typical corner's with its nominal ones. Each corner's functional and scan shift models are
# timed on that corner's SPEF. The constraints of each mode are written at the slow corner, where their port
# delays take the register clock pin nearest the mean clock arrival as reference.
define revision_views
.PHONY: views-$(1)
views-$(1): $$(GRADE_STAMP_DIR)/views_$(1).done

$$(GRADE_STAMP_DIR)/views_$(1).sha256: $(6) $$(VIEWS_INPUTS) FORCE
	$$(call stamp,$(2) $(3) $(4) $(5) $$(MACRO_LIB) $$(EXTRACTION_LEFS) $$(VIEWS_INPUTS),\
	  laypnr --version; openroad -version)

$$(GRADE_STAMP_DIR)/views_$(1).done: $$(GRADE_STAMP_DIR)/views_$(1).sha256
	rm -rf $$(VIEWS_ROOT)/$(1) $$@
	mkdir -p $$(VIEWS_ROOT)/$(1)/logs
	cp $(4) $$(VIEWS_ROOT)/$(1)/hawkmoth.gds
	cp $(5) $$(VIEWS_ROOT)/$(1)/hawkmoth.v
	$$(call extract_spef,$$(VIEWS_ROOT)/$(1),$(3),slow,$$(SLOW_RC_RULES))
	$$(call extract_spef,$$(VIEWS_ROOT)/$(1),$(3),fast,$$(FAST_RC_RULES))
	$$(call extract_spef,$$(VIEWS_ROOT)/$(1),$(3),typical,$$(TYPICAL_RC_RULES))
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/slow.log,ODB_FILE=$(2) LIB_FILES="$$(CELL_LIB) $$(MACRO_LIB)" \
	  SDC_FILE=$$(MODEL_SDC) SPEF_FILE=$$(VIEWS_ROOT)/$(1)/hawkmoth_slow.spef VIEWS_DIR=$$(VIEWS_ROOT)/$(1) CORNER=slow \
	  ABSTRACT_FILE=$$(VIEWS_ROOT)/$(1)/logs/hawkmoth_written.lef PHYSICAL_NETLIST=1)
	$$(OPEN_ABSTRACT) --gds $(4) $$(VIEWS_ROOT)/$(1)/logs/hawkmoth_written.lef $$(VIEWS_ROOT)/$(1)/hawkmoth.lef
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/fast.log,ODB_FILE=$(2) LIB_FILES="$$(FAST_CELL_LIB) $$(MACRO_LIB)" \
	  SDC_FILE=$$(MODEL_SDC) SPEF_FILE=$$(VIEWS_ROOT)/$(1)/hawkmoth_fast.spef VIEWS_DIR=$$(VIEWS_ROOT)/$(1) CORNER=fast)
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/typical.log,ODB_FILE=$(2) \
	  LIB_FILES="$$(TYPICAL_CELL_LIB) $$(MACRO_LIB)" SDC_FILE=$$(MODEL_SDC) \
	  SPEF_FILE=$$(VIEWS_ROOT)/$(1)/hawkmoth_typical.spef VIEWS_DIR=$$(VIEWS_ROOT)/$(1) CORNER=typical)
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/shift_slow.log,ODB_FILE=$(2) LIB_FILES="$$(CELL_LIB) $$(MACRO_LIB)" \
	  SDC_FILE=$$(SHIFT_MODEL_SDC) SPEF_FILE=$$(VIEWS_ROOT)/$(1)/hawkmoth_slow.spef VIEWS_DIR=$$(VIEWS_ROOT)/$(1) \
	  CORNER=slow MODEL_NAME=hawkmoth_shift_slow)
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/shift_fast.log,ODB_FILE=$(2) LIB_FILES="$$(FAST_CELL_LIB) $$(MACRO_LIB)" \
	  SDC_FILE=$$(SHIFT_MODEL_SDC) SPEF_FILE=$$(VIEWS_ROOT)/$(1)/hawkmoth_fast.spef VIEWS_DIR=$$(VIEWS_ROOT)/$(1) \
	  CORNER=fast MODEL_NAME=hawkmoth_shift_fast)
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/shift_typical.log,ODB_FILE=$(2) \
	  LIB_FILES="$$(TYPICAL_CELL_LIB) $$(MACRO_LIB)" SDC_FILE=$$(SHIFT_MODEL_SDC) \
	  SPEF_FILE=$$(VIEWS_ROOT)/$(1)/hawkmoth_typical.spef VIEWS_DIR=$$(VIEWS_ROOT)/$(1) CORNER=typical \
	  MODEL_NAME=hawkmoth_shift_typical)
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/func.log,ODB_FILE=$(2) LIB_FILES="$$(CELL_LIB) $$(MACRO_LIB)" \
	  SDC_FILE=constraints/func.sdc SPEF_FILE=$$(VIEWS_ROOT)/$(1)/hawkmoth_slow.spef VIEWS_DIR=$$(VIEWS_ROOT)/$(1) \
	  MODE=func)
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/shift.log,ODB_FILE=$(2) LIB_FILES="$$(CELL_LIB) $$(MACRO_LIB)" \
	  SDC_FILE=constraints/shift.sdc SPEF_FILE=$$(VIEWS_ROOT)/$(1)/hawkmoth_slow.spef VIEWS_DIR=$$(VIEWS_ROOT)/$(1) \
	  MODE=shift)
	$$(call check_views,$$(VIEWS_ROOT)/$(1),$$(VIEW_FILES))
	touch $$@
endef

.PHONY: views views-grade views-trial

# every revision of both grades, each in a folder of its own
views:
	$(MAKE) --no-print-directory views-grade GRADE=88.8
	$(MAKE) --no-print-directory views-grade GRADE=100

# the sets of the grade: both revisions of release 1.6, and with FIX=1 the two fix revisions
VIEW_SETS := base$(G) eco$(G) $(if $(filter 1,$(FIX)),fix$(G) eco_fix$(G))

views-grade: $(addprefix views-,$(VIEW_SETS))

$(eval $(call revision_views,base$(G),$(FINAL_ODB),$(FINAL_DEF),$(FINAL_GDS),$(FINAL_NETLIST),$(GRADE_STAMP_DIR)/final.done))
$(eval $(call revision_views,eco$(G),$(ECO_RESULTS)/6_final.odb,$(ECO_DEF),$(ECO_GDS),$(ECO_FINAL_NETLIST),$(GRADE_STAMP_DIR)/eco_layout.done))
$(eval $(call revision_views,fix$(G),$(FIX_RESULTS)/6_final.odb,$(FIX_RESULTS)/6_final.def,$(FIX_RESULTS)/6_final.gds,$(FIX_RESULTS)/6_final.v,$(GRADE_STAMP_DIR)/fix_layout.done))
$(eval $(call revision_views,eco_fix$(G),$(ECO_FIX_RESULTS)/6_final.odb,$(ECO_FIX_RESULTS)/6_final.def,$(ECO_FIX_RESULTS)/6_final.gds,$(ECO_FIX_RESULTS)/6_final.v,$(GRADE_STAMP_DIR)/eco_fix_layout.done))

# abstract and slow model of the clock-tree database
# A trial of the view sessions before a routed database exists, on wires estimated from the placement. It
# reads the database as it stands and builds nothing ahead of it.
VIEWS_TRIAL_DIR ?= build/views_trial$(G)
TRIAL_ODB := $(FLOW_RESULTS)/4_cts.odb

views-trial: $(TRIAL_ODB) $(MACRO_LIB)
	rm -rf $(VIEWS_TRIAL_DIR)
	mkdir -p $(VIEWS_TRIAL_DIR)
	$(call write_views,$(VIEWS_TRIAL_DIR)/views_slow.log,ODB_FILE=$(TRIAL_ODB) LIB_FILES="$(CELL_LIB) $(MACRO_LIB)" \
	  SDC_FILE=$(MODEL_SDC) VIEWS_DIR=$(VIEWS_TRIAL_DIR) CORNER=slow ABSTRACT_FILE=$(VIEWS_TRIAL_DIR)/hawkmoth.lef)
	$(call check_views,$(VIEWS_TRIAL_DIR),hawkmoth.lef hawkmoth_slow.lib)

# hand-off SPEFs against sign-off's clock tree
# Each set's SPEF of each corner is timed in OpenROAD on the set's final DEF in functional mode, and the mean pclk
# and rclk arrivals must lie within 5 ps of the figures in sign-off's report of the set. The report must be of the
# set's configuration and name the same DEF by its checksum, so a report of an earlier layout fails and the check
# must run after the set's sign-off. Each set is checked even where an earlier one fails.
SPEF_CHECK_ROOT := build/spef_check$(G)
COMPARE_INSERTION := python3 scripts/compare_insertion.py --limits signoff/hawkmoth$(G).limits.toml \
  --clock pclk --clock rclk
SPEF_CHECK_INPUTS := flow/insertion_delay.tcl scripts/compare_insertion.py

# Arguments: the set, its final DEF, its sign-off configuration's name and its sign-off folder.
define spef_check_set
.PHONY: spef-check-$(1)
spef-check-$(1): $$(GRADE_STAMP_DIR)/views_$(1).done $$(SPEF_CHECK_INPUTS)
	rm -rf $$(SPEF_CHECK_ROOT)/$(1)
	mkdir -p $$(SPEF_CHECK_ROOT)/$(1)/logs
	status=0; mode=func; \
	for corner in $$(VIEW_CORNERS); do \
	  case $$$$corner in \
	    slow) library=$$(CELL_LIB);; \
	    typical) library=$$(TYPICAL_CELL_LIB);; \
	    fast) library=$$(FAST_CELL_LIB);; \
	  esac; \
	  spef=$$(VIEWS_ROOT)/$(1)/hawkmoth_$$$$corner.spef; \
	  ( $$(call insertion_session,$(1),$(2),$$$$library,$$$$spef,$$(SPEF_CHECK_ROOT)/$(1)) ) || status=1; \
	done; \
	$$(COMPARE_INSERTION) --set $(1) --name $(3) --report $(4)/report.json --layout $(2) \
	  $$(foreach corner,$$(VIEW_CORNERS),$$(SPEF_CHECK_ROOT)/$(1)/insertion_$$(corner)_func.tsv) \
	  | tee $$(SPEF_CHECK_ROOT)/$(1)/agreement.txt || status=1; \
	exit $$$$status
endef

.PHONY: spef-check spef-check-cases

spef-check:
	status=0; \
	for set in $(VIEW_SETS); do \
	  $(MAKE) --no-print-directory spef-check-$$set || status=1; \
	done; \
	exit $$status

$(eval $(call spef_check_set,base$(G),$(FINAL_DEF),hawkmoth$(G),build/signoff/full$(G)))
$(eval $(call spef_check_set,eco$(G),$(ECO_DEF),hawkmoth_eco$(G),build/signoff/eco$(G)))
$(eval $(call spef_check_set,fix$(G),$(FIX_RESULTS)/6_final.def,hawkmoth_fix$(G),build/signoff/fix$(G)))
$(eval $(call spef_check_set,eco_fix$(G),$(ECO_FIX_RESULTS)/6_final.def,hawkmoth_eco_fix$(G),build/signoff/eco_fix$(G)))

# bad cases of the SPEF check
# The base's checked tables with the slow one timed on the router's own extraction must fail on the pclk arrival,
# and the base's checked tables against sign-off's report without its slow rclk figure must fail as a figure that
# cannot be read.
SPEF_CASE = $(CASE_DIR)/spef
SPEF_CASE_SET = $(SPEF_CASE)/base$(G)
ROUTER_SPEF := tests/cases/router_spef.tcl
BASE_REPORT = build/signoff/full$(G)/report.json
BASE_TABLES = $(foreach corner,$(VIEW_CORNERS),$(SPEF_CHECK_ROOT)/base$(G)/insertion_$(corner)_func.tsv)
NO_RCLK_FIGURE := no figure clock_arrival_rclk_func_ss_100C_1v60_ns

spef-check-cases: $(FINAL_ODB) $(FINAL_DEF) $(BASE_TABLES) $(ROUTER_SPEF) $(SPEF_CHECK_INPUTS)
	rm -rf $(SPEF_CASE)
	mkdir -p $(SPEF_CASE)/logs $(SPEF_CASE_SET)/logs
	ODB_FILE=$(FINAL_ODB) RC_RULES=$(SLOW_RC_RULES) SPEF_FILE=$(SPEF_CASE)/router_slow.spef \
	  laypnr -threads 4 -exit $(ROUTER_SPEF) > $(SPEF_CASE)/logs/router_slow.log 2>&1 || \
	  { tail -n 20 $(SPEF_CASE)/logs/router_slow.log; exit 1; }
	corner=slow; mode=func; spef=$(SPEF_CASE)/router_slow.spef; \
	$(call insertion_session,base$(G),$(FINAL_DEF),$(CELL_LIB),$$spef,$(SPEF_CASE_SET))
	status=0; $(COMPARE_INSERTION) --set base$(G) --name hawkmoth$(G) --report $(BASE_REPORT) --layout $(FINAL_DEF) \
	  $(SPEF_CASE_SET)/insertion_slow_func.tsv $(filter-out %_slow_func.tsv,$(BASE_TABLES)) \
	  > $(SPEF_CASE)/router.out 2>&1 || status=$$?; \
	cat $(SPEF_CASE)/router.out; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  set base$(G) corner slow .* pclk:' $(SPEF_CASE)/router.out; then \
	  echo "the check took the router's own SPEF (exit $$status)"; exit 1; \
	fi
	sed '/^  "clock_arrival_rclk_func_ss_100C_1v60_ns": /d' $(BASE_REPORT) > $(SPEF_CASE)/no_rclk.json
	! cmp -s $(BASE_REPORT) $(SPEF_CASE)/no_rclk.json
	status=0; $(COMPARE_INSERTION) --set base$(G) --name hawkmoth$(G) --report $(SPEF_CASE)/no_rclk.json \
	  --layout $(FINAL_DEF) $(BASE_TABLES) > $(SPEF_CASE)/no_rclk.out 2>&1 || status=$$?; \
	cat $(SPEF_CASE)/no_rclk.out; \
	if [ $$status -eq 0 ] || ! grep -qF '$(NO_RCLK_FIGURE)' $(SPEF_CASE)/no_rclk.out; then \
	  echo "the check passed without sign-off's rclk figure (exit $$status)"; exit 1; \
	fi
	echo "the router's own SPEF and a report without the rclk figure refused"
