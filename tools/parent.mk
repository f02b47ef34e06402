# the abstract in a parent layout
# The router places each set's abstract as a fixed macro in a small parent, joins the block's met5 straps to
# a parent grid and routes every signal pin to a parent pin. The check then reads the parent's DEF with the
# set's abstract and the router's violation and antenna reports, in a run of its own. A parent takes about a
# second, so it is always laid out anew.
PARENT_ROOT := build/parent$(G)
# The parent is routed without timing, and antenna faults are repaired with metal jumpers alone.
PARENT_ENV := TECH_LEF=$(KIT_LIBS)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  CELL_LEF=$(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef CONTEXT_NETLIST=tests/cases/hawkmoth_context.v \
  DETAILED_ROUTE_ARGS='-no_timing -bridge_antennas'
CHECK_PARENT := laypnr -threads 4 -exit scripts/check_parent.tcl

# a parent: its abstract, then its folder
parent_layout = rm -rf $(2) && mkdir -p $(2) && { $(PARENT_ENV) BLOCK_LEF=$(1) PARENT_DIR=$(2) laypnr -threads 4 -exit \
  flow/parent.tcl > $(2)/parent.log 2>&1 || { tail -n 20 $(2)/parent.log; exit 1; }; }

.PHONY: parent-layout parent-cases

# every set of the grade, each checked even where another fails
parent-layout: $(foreach set,$(VIEW_SETS),$(GRADE_STAMP_DIR)/views_$(set).done)
	for set in $(VIEW_SETS); do \
	  $(call parent_layout,$(VIEWS_ROOT)/$$set/hawkmoth.lef,$(PARENT_ROOT)/$$set); \
	done
	status=0; \
	for set in $(VIEW_SETS); do \
	  echo "parent of $$set"; \
	  $(PARENT_ENV) BLOCK_LEF=$(VIEWS_ROOT)/$$set/hawkmoth.lef PARENT_DIR=$(PARENT_ROOT)/$$set $(CHECK_PARENT) \
	    > $(PARENT_ROOT)/$$set/check.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO)  |checks failed|^Error' $(PARENT_ROOT)/$$set/check.log || true; \
	done; \
	exit $$status

# The base set's parent, read with a copy of the abstract whose VDD strap nearest the middle is moved 5 um
# north, must fail the check on that strap alone of the 61. The parent laid out with the abstract as the
# router writes it, whose met5 obstruction covers the ends of the straps, must fail on the router's shorts
# there, one for each strap.
PARENT_CASE = $(CASE_DIR)/parent
STRAP_MOVED := FAIL  supply_VDD       60 of 61 block straps touched by parent met5 of VDD
STRAP_ENDS_SHUT := FAIL  drc              122 violations of the detailed router (122 Short on met5)

parent-cases: parent-layout tests/cases/parent_strap_moved.py scripts/check_parent.tcl
	rm -rf $(PARENT_CASE)
	mkdir -p $(PARENT_CASE)/strap_moved
	cp $(PARENT_ROOT)/base$(G)/parent.def $(PARENT_ROOT)/base$(G)/drc.rpt $(PARENT_ROOT)/base$(G)/antenna.rpt \
	  $(PARENT_CASE)/strap_moved
	python3 tests/cases/parent_strap_moved.py $(VIEWS_ROOT)/base$(G)/hawkmoth.lef $(PARENT_CASE)/strap_moved.lef
	status=0; $(PARENT_ENV) BLOCK_LEF=$(PARENT_CASE)/strap_moved.lef PARENT_DIR=$(PARENT_CASE)/strap_moved \
	  $(CHECK_PARENT) > $(PARENT_CASE)/strap_moved.out 2>&1 || status=$$?; \
	grep -E '^(FAIL|INFO)  |^Error' $(PARENT_CASE)/strap_moved.out || true; \
	if [ $$status -ne 1 ] || ! grep -qxF '$(STRAP_MOVED)' $(PARENT_CASE)/strap_moved.out || \
	   [ $$(grep -c '^FAIL' $(PARENT_CASE)/strap_moved.out) -ne 1 ]; then \
	  echo "the parent check did not refuse the moved strap (exit $$status)"; exit 1; \
	fi
	$(call parent_layout,$(VIEWS_ROOT)/base$(G)/logs/hawkmoth_written.lef,$(PARENT_CASE)/strap_ends_shut)
	status=0; $(PARENT_ENV) BLOCK_LEF=$(VIEWS_ROOT)/base$(G)/logs/hawkmoth_written.lef \
	  PARENT_DIR=$(PARENT_CASE)/strap_ends_shut $(CHECK_PARENT) > $(PARENT_CASE)/strap_ends_shut.out 2>&1 || status=$$?; \
	grep -E '^(FAIL|INFO)  |^Error' $(PARENT_CASE)/strap_ends_shut.out || true; \
	if [ $$status -ne 1 ] || ! grep -qxF '$(STRAP_ENDS_SHUT)' $(PARENT_CASE)/strap_ends_shut.out; then \
	  echo "the parent check did not refuse the abstract without openings at the straps' ends (exit $$status)"; \
	  exit 1; \
	fi
	echo "strap off the grid and straps' ends under the obstruction refused"
