# hand-off views
# The router writes the abstract, one timing model a corner and mode and the constraints of each mode, every
# one in a session of its own, since a session with several corners gives the fast model the slow corner's
# delays. The models are written from constraints/timing_model.sdc and timing_model_shift.sdc, which have no
# port drive.
VIEWS_ROOT := build/views
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FAST_CELL_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_CELL_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MACRO_LIB := $(MACRO_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
# The abstract's met5 obstruction covers the whole block, and the supply straps stop short of its west and
# east edges, so the obstruction is opened from each edge to each strap's end, by the kit's met5 spacing on
# either side, where the block's GDS holds no met5.
MET5_SPACING := 1.6
OPEN_ABSTRACT := python3 scripts/abstract_openings.py --spacing $(MET5_SPACING)
MODEL_SDC := constraints/timing_model.sdc
SHIFT_MODEL_SDC := constraints/timing_model_shift.sdc
VIEWS_INPUTS := tools/views.mk flow/views.tcl scripts/abstract_openings.py $(SDC_FILES) $(MODEL_SDC) $(SHIFT_MODEL_SDC)
VIEW_CORNERS := slow typical fast
VIEW_FILES := hawkmoth.gds hawkmoth.lef hawkmoth_slow.lib hawkmoth_fast.lib hawkmoth_typical.lib hawkmoth.v hawkmoth_typical.spef \
  hawkmoth_slow.spef hawkmoth_fast.spef hawkmoth_func.sdc hawkmoth_shift.sdc hawkmoth_physical.v \
  $(foreach corner,$(VIEW_CORNERS),hawkmoth_shift_$(corner).lib)

# one session of the router on a database
# Arguments: the log file, then the session's settings. A constraint that matches nothing, parasitics of
# another netlist and an open net in the extraction are only warnings, so the session fails on any warning of
# the timer or the extraction. Only the count of nets without parasitics (STA-3366) is let through, because
# nets without a load, such as the unused SRAM outputs, get none.
define write_views
	$(2) laypnr -threads 4 -exit flow/views.tcl > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }
	! grep -P '^\[WARNING (STA-(?!3366\])|RCX-)' $(1)
endef

# every view present and not empty
# Arguments: the folder, then the file names.
define check_views
	for view in $(2); do \
	  test -s $(1)/$$view || { echo "view $(1)/$$view is missing or empty"; exit 1; }; \
	done
endef

# the views of one revision
# Arguments: the revision, its routed database, GDS and netlist, and the marker of the stage that writes them.
# Each corner's session extracts its own parasitics, the slow corner with the kit's largest rules, the fast
# corner with its smallest and the typical corner with its nominal ones, and times its functional model on
# them. The scan shift model of each corner is then timed on that corner's parasitics. The constraints of
# each mode are written at the slow corner, where their port delays take the register clock pin nearest the
# mean clock arrival as reference.
define revision_views
.PHONY: views-$(1)
views-$(1): $$(GRADE_STAMP_DIR)/views_$(1).done

$$(GRADE_STAMP_DIR)/views_$(1).sha256: $(5) $$(VIEWS_INPUTS) FORCE
	$$(call stamp,$(2) $(3) $(4) $$(MACRO_LIB) $$(VIEWS_INPUTS),laypnr --version)

$$(GRADE_STAMP_DIR)/views_$(1).done: $$(GRADE_STAMP_DIR)/views_$(1).sha256
	rm -rf $$(VIEWS_ROOT)/$(1) $$@
	mkdir -p $$(VIEWS_ROOT)/$(1)/logs
	cp $(3) $$(VIEWS_ROOT)/$(1)/hawkmoth.gds
	cp $(4) $$(VIEWS_ROOT)/$(1)/hawkmoth.v
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/slow.log,ODB_FILE=$(2) LIB_FILES="$$(CELL_LIB) $$(MACRO_LIB)" \
	  SDC_FILE=$$(MODEL_SDC) RC_RULES=$$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	  VIEWS_DIR=$$(VIEWS_ROOT)/$(1) CORNER=slow ABSTRACT_FILE=$$(VIEWS_ROOT)/$(1)/logs/hawkmoth_written.lef \
	  PHYSICAL_NETLIST=1)
	$$(OPEN_ABSTRACT) --gds $(3) $$(VIEWS_ROOT)/$(1)/logs/hawkmoth_written.lef $$(VIEWS_ROOT)/$(1)/hawkmoth.lef
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/fast.log,ODB_FILE=$(2) LIB_FILES="$$(FAST_CELL_LIB) $$(MACRO_LIB)" \
	  SDC_FILE=$$(MODEL_SDC) RC_RULES=$$(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre \
	  VIEWS_DIR=$$(VIEWS_ROOT)/$(1) CORNER=fast)
	$$(call write_views,$$(VIEWS_ROOT)/$(1)/logs/typical.log,ODB_FILE=$(2) \
	  LIB_FILES="$$(TYPICAL_CELL_LIB) $$(MACRO_LIB)" SDC_FILE=$$(MODEL_SDC) \
	  RC_RULES=$$(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre VIEWS_DIR=$$(VIEWS_ROOT)/$(1) CORNER=typical)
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

$(eval $(call revision_views,base$(G),$(FINAL_ODB),$(FINAL_GDS),$(FINAL_NETLIST),$(GRADE_STAMP_DIR)/final.done))
$(eval $(call revision_views,eco$(G),$(ECO_RESULTS)/6_final.odb,$(ECO_GDS),$(ECO_FINAL_NETLIST),$(GRADE_STAMP_DIR)/eco_layout.done))
$(eval $(call revision_views,fix$(G),$(FIX_RESULTS)/6_final.odb,$(FIX_RESULTS)/6_final.gds,$(FIX_RESULTS)/6_final.v,$(GRADE_STAMP_DIR)/fix_layout.done))
$(eval $(call revision_views,eco_fix$(G),$(ECO_FIX_RESULTS)/6_final.odb,$(ECO_FIX_RESULTS)/6_final.gds,$(ECO_FIX_RESULTS)/6_final.v,$(GRADE_STAMP_DIR)/eco_fix_layout.done))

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
