# hand-off views in a chip's context
# Each set's timing models are timed in a context of one block instance, with constraints written from the
# integration notes alone, and the same context is timed flat with the set's netlist and parasitics. Every
# session loads one corner and one mode. The comparison fails where a model is more than 10 ps more optimistic
# than the flat timing, where a port is timed in one and not the other or in neither table, where a port with a
# budget is untimed or free and where either misses a budget.
CONTEXT_ROOT := build/context
CONTEXT_NETLIST := tests/cases/hawkmoth_context.v
CONTEXT_SDC := constraints/context.sdc
COMPARE_CONTEXT_SCRIPT := scripts/compare_context.py
CONTEXT_INPUTS := tools/context.mk flow/context_timing.tcl $(CONTEXT_SDC) $(CONTEXT_NETLIST) $(COMPARE_CONTEXT_SCRIPT) \
  flow/insertion_delay.tcl

# ports without a budget in each mode, as the integration notes list them
# The comparison holds the tables to these lists, so that a budget missing from the context's constraints fails.
FREE_PORTS_func := prst_n rrst_n scan_en scan_mode reg_addr[0] reg_addr[1] scan_in[*] scan_out[*]
FREE_PORTS_shift := prst_n rrst_n scan_en scan_mode layer_argb[*] layer_de layer_ls layer_fs tap_rgb[*] fault_strobe \
  fail_vec[*] irq reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_err reg_rdata[*]

# mean insertion delays of one set in one mode at one corner
# Arguments: the set, its final DEF, the corner's cell library and SPEF file, the output folder, then the shell
# variables corner and mode. The layout is timed in OpenROAD on the SPEF, as sign-off's timing is.
define insertion_session
	table=$(5)/insertion_$${corner}_$${mode}.tsv; \
	log=$(5)/logs/insertion_$${corner}_$${mode}.log; \
	CONTEXT_SET=$(1) CORNER=$$corner MODE=$$mode LEF_FILES="$(EXTRACTION_LEFS)" DEF_FILE=$(2) \
	  LIB_FILES="$(3) $(MACRO_LIB)" SDC_FILE=constraints/$$mode.sdc SPEF_FILE=$(4) \
	  TABLE_FILE=$$table openroad -no_splash -threads 4 -exit flow/insertion_delay.tcl > $$log 2>&1 || \
	  { tail -n 20 $$log; exit 1; }; \
	if grep -E '^\[(WARNING|ERROR)' $$log; then echo "$$log: warnings"; exit 1; fi; \
	test -s $$table || { echo "$$table is missing"; exit 1; }
endef

# one timing session of the context
# Arguments: the set, the corner's cell library, the set's output folder, then the shell variables corner, mode
# and view. The flat session may warn of nothing but the missing LEF, since parasitics that do not match the
# netlist only warn.
# The model session may also warn of model pins without arcs, which the table then shows as free or untimed.
define context_session
	table=$(3)/$${corner}_$${mode}_$${view}.tsv; \
	log=$(3)/logs/$${corner}_$${mode}_$${view}.log; \
	model=$(VIEWS_ROOT)/$(1)/hawkmoth_$${corner}.lib; \
	if [ $$mode = shift ]; then model=$(VIEWS_ROOT)/$(1)/hawkmoth_shift_$${corner}.lib; fi; \
	libraries="$(2) $(MACRO_LIB)"; \
	if [ $$view = model ]; then libraries="$(2) $$model"; fi; \
	allowed='LPN-0068'; \
	if [ $$view = model ]; then allowed='LPN-0068|STA-9716'; fi; \
	CONTEXT_SET=$(1) CORNER=$$corner MODE=$$mode VIEW=$$view LIB_FILES="$$libraries" \
	  BLOCK_NETLIST=$(VIEWS_ROOT)/$(1)/hawkmoth_physical.v SPEF_FILE=$(VIEWS_ROOT)/$(1)/hawkmoth_$${corner}.spef \
	  CONTEXT_NETLIST=$(CONTEXT_NETLIST) CONTEXT_SDC=$(CONTEXT_SDC) TABLE_FILE=$$table \
	  INSERTION_FILE=$(3)/insertion_$${corner}_$${mode}.tsv \
	  laypnr -threads 4 -exit flow/context_timing.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	if grep -P "^\[(WARNING|ERROR) (?!($$allowed)\])" $$log; then echo "$$log: warnings"; exit 1; fi; \
	test -s $$table || { echo "$$table is missing"; exit 1; }
endef

# the context of one set at every corner in both modes
# Arguments: the set and its final DEF. The insertion delays of both modes are measured on the hand-off SPEF of
# each corner first.
# Each comparison runs even where an earlier one fails, and the target fails at the end if any did. The
# summary keeps one line a corner and mode, after the measured insertion delays.
define context_set
.PHONY: context-$(1)
context-$(1): $$(GRADE_STAMP_DIR)/views_$(1).done $$(CONTEXT_INPUTS)
	rm -rf $$(CONTEXT_ROOT)/$(1)
	mkdir -p $$(CONTEXT_ROOT)/$(1)/logs
	set -f; status=0; \
	for corner in slow typical fast; do \
	  case $$$$corner in \
	    slow) library=$$(CELL_LIB);; \
	    typical) library=$$(TYPICAL_CELL_LIB);; \
	    fast) library=$$(FAST_CELL_LIB);; \
	  esac; \
	  spef=$$(VIEWS_ROOT)/$(1)/hawkmoth_$$$$corner.spef; \
	  for mode in func shift; do \
	    ( $$(call insertion_session,$(1),$(2),$$$$library,$$$$spef,$$(CONTEXT_ROOT)/$(1)) ) || status=1; \
	    grep -v '^#' $$(CONTEXT_ROOT)/$(1)/insertion_$$$${corner}_$$$$mode.tsv | \
	      sed "s/^/set $(1) corner $$$$corner $$$$mode insertion delay: /" >> $$(CONTEXT_ROOT)/$(1)/summary.txt || true; \
	  done; \
	  for mode in func shift; do \
	    for view in flat model; do \
	      ( $$(call context_session,$(1),$$$$library,$$(CONTEXT_ROOT)/$(1)) ) || status=1; \
	    done; \
	    if [ $$$$mode = func ]; then free='$$(FREE_PORTS_func)'; else free='$$(FREE_PORTS_shift)'; fi; \
	    python3 $$(COMPARE_CONTEXT_SCRIPT) --ports $$(CONTEXT_NETLIST) --clock pclk --clock rclk \
	      $$$$(printf -- '--free %s ' $$$$free) --out $$(CONTEXT_ROOT)/$(1)/$$$${corner}_$$$${mode}.txt \
	      $$(CONTEXT_ROOT)/$(1)/$$$${corner}_$$$${mode}_flat.tsv $$(CONTEXT_ROOT)/$(1)/$$$${corner}_$$$${mode}_model.tsv \
	      >> $$(CONTEXT_ROOT)/$(1)/summary.txt 2>&1 || status=1; \
	  done; \
	done; \
	cat $$(CONTEXT_ROOT)/$(1)/summary.txt; \
	exit $$$$status
endef

.PHONY: context-timing
context-timing: $(addprefix context-,$(VIEW_SETS))

$(eval $(call context_set,base$(G),$(FINAL_DEF)))
$(eval $(call context_set,eco$(G),$(ECO_DEF)))
$(eval $(call context_set,fix$(G),$(FIX_RESULTS)/6_final.def))
$(eval $(call context_set,eco_fix$(G),$(ECO_FIX_RESULTS)/6_final.def))

# bad cases of the insertion delays
# A copy of the base's final DEF with scan_in[0] cut from its buffer, extracted at the slow corner, must stop the
# measurement without a table, and the base's measured table without its rclk line must stop the context's shift
# session at the slow corner.
INSERTION_CASE = $(CASE_DIR)/insertion
INSERTION_CASE_SET = $(INSERTION_CASE)/base$(G)
CHAIN_CUT := insertion: scan_in[0] reaches 0 registers, one expected
NO_RCLK := no mean insertion delay of rclk

.PHONY: context-insertion-cases
context-insertion-cases: $(FINAL_DEF) $(CONTEXT_ROOT)/base$(G)/insertion_slow_shift.tsv $(CONTEXT_INPUTS)
	rm -rf $(INSERTION_CASE)
	mkdir -p $(INSERTION_CASE)/logs $(INSERTION_CASE_SET)/logs
	sed 's/^\(    - scan_in\[0\] ( PIN scan_in\[0\] )\) ( [^ ]* A )/\1/' $< > $(INSERTION_CASE)/chain_cut.def
	! cmp -s $< $(INSERTION_CASE)/chain_cut.def
	$(call extract_spef,$(INSERTION_CASE),$(INSERTION_CASE)/chain_cut.def,slow,$(SLOW_RC_RULES))
	status=0; corner=slow; mode=shift; spef=$(INSERTION_CASE)/hawkmoth_slow.spef; \
	( $(call insertion_session,base$(G),$(INSERTION_CASE)/chain_cut.def,$(CELL_LIB),$$spef,$(INSERTION_CASE_SET)) ) \
	  > $(INSERTION_CASE)/chain_cut.out 2>&1 || status=$$?; \
	log=$(INSERTION_CASE_SET)/logs/insertion_slow_shift.log; \
	grep -F 'insertion:' $$log || true; \
	if [ $$status -eq 0 ] || [ -e $(INSERTION_CASE_SET)/insertion_slow_shift.tsv ] || \
	   ! grep -qF '$(CHAIN_CUT)' $$log; then \
	  echo "the measurement took a layout whose scan_in[0] reaches no register (exit $$status)"; exit 1; \
	fi
	sed '/^rclk\t/d' $(word 2,$^) > $(INSERTION_CASE_SET)/insertion_slow_shift.tsv
	! cmp -s $(word 2,$^) $(INSERTION_CASE_SET)/insertion_slow_shift.tsv
	status=0; corner=slow; mode=shift; view=model; \
	( $(call context_session,base$(G),$(CELL_LIB),$(INSERTION_CASE_SET)) ) > $(INSERTION_CASE)/no_rclk.out 2>&1 || \
	  status=$$?; \
	log=$(INSERTION_CASE_SET)/logs/slow_shift_model.log; \
	grep -F 'context:' $$log || true; \
	if [ $$status -eq 0 ] || [ -e $(INSERTION_CASE_SET)/slow_shift_model.tsv ] || \
	   ! grep -qF '$(NO_RCLK)' $$log; then \
	  echo "the context took a table of insertion delays without rclk (exit $$status)"; exit 1; \
	fi
	echo "scan chain cut from its input and table without rclk refused"
