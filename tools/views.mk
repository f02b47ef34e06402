# hand-off views
# The router writes the abstract, one timing model a corner and the constraints of each mode, every one in a
# session of its own, since a session with several corners gives the fast model the slow corner's delays.
# The models are written from constraints/timing_model.sdc, which has no port drive.
VIEWS_DIR := build/views
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_SLOW_SPEF := $(FLOW_RESULTS)/6_final_slow.spef
FINAL_FAST_SPEF := $(FLOW_RESULTS)/6_final_fast.spef
FAST_CELL_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_CELL_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MACRO_LIB := $(MACRO_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
NOMINAL_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
MODEL_SDC := constraints/timing_model.sdc
VIEWS_INPUTS := tools/views.mk flow/views.tcl $(SDC_FILES) $(MODEL_SDC)
VIEW_FILES := hawkmoth.gds hawkmoth.lef hawkmoth_slow.lib hawkmoth_fast.lib hawkmoth_typical.lib hawkmoth.v hawkmoth_typical.spef \
  hawkmoth_slow.spef hawkmoth_fast.spef hawkmoth_func.sdc hawkmoth_shift.sdc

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

.PHONY: views views-trial

views: $(STAMP_DIR)/views.done

$(STAMP_DIR)/views.sha256: $(STAMP_DIR)/final.done $(VIEWS_INPUTS) FORCE
	$(call stamp,$(FINAL_ODB) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SLOW_SPEF) $(FINAL_FAST_SPEF) $(MACRO_LIB) \
	  $(VIEWS_INPUTS),laypnr --version)

# Each model is timed on the extraction of its own corner. The flow extracts only the slow and fast corners, so
# the typical session extracts with the kit's nominal rules and writes its own SPEF. The constraints of each mode are written at the slow
# corner, where their port delays take the register clock pin nearest the mean clock arrival as reference.
$(STAMP_DIR)/views.done: $(STAMP_DIR)/views.sha256
	rm -rf $(VIEWS_DIR) $@
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $(VIEWS_DIR)/hawkmoth.gds
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/hawkmoth.v
	cp $(FINAL_SLOW_SPEF) $(VIEWS_DIR)/hawkmoth_slow.spef
	cp $(FINAL_FAST_SPEF) $(VIEWS_DIR)/hawkmoth_fast.spef
	$(call write_views,$(FLOW_LOGS)/views_slow.log,ODB_FILE=$(FINAL_ODB) LIB_FILES="$(CELL_LIB) $(MACRO_LIB)" \
	  SDC_FILE=$(MODEL_SDC) SPEF_FILE=$(FINAL_SLOW_SPEF) VIEWS_DIR=$(VIEWS_DIR) CORNER=slow ABSTRACT=1)
	$(call write_views,$(FLOW_LOGS)/views_fast.log,ODB_FILE=$(FINAL_ODB) LIB_FILES="$(FAST_CELL_LIB) $(MACRO_LIB)" \
	  SDC_FILE=$(MODEL_SDC) SPEF_FILE=$(FINAL_FAST_SPEF) VIEWS_DIR=$(VIEWS_DIR) CORNER=fast)
	$(call write_views,$(FLOW_LOGS)/views_typical.log,ODB_FILE=$(FINAL_ODB) \
	  LIB_FILES="$(TYPICAL_CELL_LIB) $(MACRO_LIB)" SDC_FILE=$(MODEL_SDC) RC_RULES=$(NOMINAL_RC_RULES) \
	  VIEWS_DIR=$(VIEWS_DIR) CORNER=typical)
	$(call write_views,$(FLOW_LOGS)/views_func.log,ODB_FILE=$(FINAL_ODB) LIB_FILES="$(CELL_LIB) $(MACRO_LIB)" \
	  SDC_FILE=constraints/func.sdc SPEF_FILE=$(FINAL_SLOW_SPEF) VIEWS_DIR=$(VIEWS_DIR) MODE=func)
	$(call write_views,$(FLOW_LOGS)/views_shift.log,ODB_FILE=$(FINAL_ODB) LIB_FILES="$(CELL_LIB) $(MACRO_LIB)" \
	  SDC_FILE=constraints/shift.sdc SPEF_FILE=$(FINAL_SLOW_SPEF) VIEWS_DIR=$(VIEWS_DIR) MODE=shift)
	$(call check_views,$(VIEWS_DIR),$(VIEW_FILES))
	touch $@

# abstract and slow model of the clock-tree database
# A trial of the view sessions before a routed database exists, on wires estimated from the placement. It
# reads the database as it stands and builds nothing ahead of it.
VIEWS_TRIAL_DIR ?= build/views_trial
TRIAL_ODB := $(FLOW_RESULTS)/4_cts.odb

views-trial: $(TRIAL_ODB) $(MACRO_LIB)
	rm -rf $(VIEWS_TRIAL_DIR)
	mkdir -p $(VIEWS_TRIAL_DIR)
	$(call write_views,$(VIEWS_TRIAL_DIR)/views_slow.log,ODB_FILE=$(TRIAL_ODB) LIB_FILES="$(CELL_LIB) $(MACRO_LIB)" \
	  SDC_FILE=$(MODEL_SDC) VIEWS_DIR=$(VIEWS_TRIAL_DIR) CORNER=slow ABSTRACT=1)
	$(call check_views,$(VIEWS_TRIAL_DIR),hawkmoth.lef hawkmoth_slow.lib)
