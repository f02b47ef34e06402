# The rules that call synthesis, the router, the simulator and the equivalence checker are in tools/.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# speed grade
# The block is built for the 88.8 MHz pixel clock of release 1.1 or for 100 MHz, from the same sources: make GRADE=100.
# The 100 MHz grade builds its layouts, views and sign-off runs in folders of its own, whose names end in _100, and
# shares synthesis, the memories' run-time views and the ECO's RTL, synthesis and register comparison with the
# 88.8 MHz grade.
GRADE ?= 88.8
export GRADE
ifeq ($(GRADE),88.8)
  G :=
else ifeq ($(GRADE),100)
  G := _100
else
  $(error GRADE must be 88.8 or 100)
endif

# spare bank and metal-only ECO, a setting of each grade
# With SPARE_BANK=1 the grade's base holds spare cells and its ECO revision connects them in metal and via
# layers alone; with 0 the base has none and the ECO adds its cells. Release 1.5 puts the spare gates in after
# detailed routing on the sites of the metal-only stage's own trial, and both grades' metal-only ECOs passed their
# go or no-go at the first attempt (run record t27-b).
SPARE_BANK_88.8 := 1
SPARE_BANK_100 := 1
SPARE_BANK ?= $(SPARE_BANK_$(GRADE))
export SPARE_BANK
SPARE_PREFIX := $(shell sed -n 's/^export SPARE_PREFIX = //p' flow/config.mk)

# watchdog-release fix, a setting of each grade
# With FIX=1 the grade also builds revisions 0x03 (the base with the fix, added by the stage that adds cells on
# the base's routed database, on base layers of its own) and 0x04 (the edge rule in metal on 0x03's routed
# database), and signs them off with the others. With 0 the grade builds release 1.6's two revisions alone. Both
# grades are at 1 since release 1.8, whose fix revisions passed their go or no-go at the first attempt (run record
# t30-a); release 1.7's metal-only fix on the base's masks missed (run record t29-b, signoff/pending).
FIX_88.8 := 1
FIX_100 := 1
FIX ?= $(FIX_$(GRADE))
export FIX
FIX_RESULTS := build/fix_flow$(G)/results/sky130hd/hawkmoth/base
ECO_FIX_RESULTS := build/eco_fix_flow$(G)/results/sky130hd/hawkmoth/base

include tools/tools.mk
include tools/checks.mk
include tools/eco.mk
include tools/fix.mk
include tools/backend.mk
include tools/views.mk
include tools/context.mk
include tools/parent.mk
include tools/revisions.mk
include tools/reset_sweep.mk

CONFIG := signoff/hawkmoth$(G).toml
SIGNOFF_CORES := 8

.PHONY: all ci ci-checks lock bench mutants coverage function early check-floorplan read-registers check-final picture \
  excerpts check-excerpts power-units signoff clean

all: place

# specification's lock, design description and testbench
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench$(G)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants$(G)

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage$(G)

# bench, mutants and coverage in one run, for CI
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function$(G)

# constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out build/signoff/early$(G)

# floorplan and scan targets of the floorplan and the placed design
# The misplaced-macro case must make the check fail, on the macro's orientation and on its supply but not on
# the utilization, and the misplaced-lane case on the lane figure alone. Both get the floorplan's cell area, as
# the placed design's check does.
CHECK_FLOORPLAN := FLOW_CONFIG=flow/config.mk MACRO_LEFS=$(MACRO_LEF) openroad -no_init -exit scripts/check_floorplan.tcl
CASE_DIR := build/cases$(G)

# The floorplan's cell area goes to the checks of the placed and final layouts, which add the spares to it.
FLOORPLAN_CELL_AREA = $$(CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DEF) $(CHECK_FLOORPLAN) | \
  sed -n 's/^[A-Z]*  *utilization  *cells \([0-9]*\) um2 .*/\1/p')

check-floorplan: place
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DEF) $(CHECK_FLOORPLAN) | grep -E '^(PASS|FAIL|INFO)|checks failed'
	FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) CHECK_STAGE=place CHECK_DEF=$(PLACED_DEF) $(CHECK_FLOORPLAN) | \
	  grep -E '^(PASS|FAIL|INFO)|checks failed'
	mkdir -p $(CASE_DIR)
	GOOD_DEF=$(PLACED_DEF) BAD_DEF=$(CASE_DIR)/sram_misplaced.def MACRO_LEFS=$(MACRO_LEF) \
	  openroad -no_init -exit tests/cases/sram_misplaced.tcl > $(CASE_DIR)/sram_misplaced.log 2>&1
	status=0; FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) CHECK_STAGE=place CHECK_DEF=$(CASE_DIR)/sram_misplaced.def \
	  $(CHECK_FLOORPLAN) > $(CASE_DIR)/sram_misplaced.out 2>&1 || status=$$?; \
	grep -E '^FAIL' $(CASE_DIR)/sram_misplaced.out; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  macro_orientation' $(CASE_DIR)/sram_misplaced.out || \
	   ! grep -q '^FAIL  macro_supply' $(CASE_DIR)/sram_misplaced.out || \
	   grep -q '^FAIL  utilization' $(CASE_DIR)/sram_misplaced.out; then \
	  echo "the check did not refuse the misplaced macros (exit $$status)"; exit 1; \
	fi
	echo "misplaced macros refused"
	GOOD_DEF=$(PLACED_DEF) BAD_DEF=$(CASE_DIR)/lanes_misplaced.def MACRO_LEFS=$(MACRO_LEF) \
	  openroad -no_init -exit tests/cases/lanes_misplaced.tcl > $(CASE_DIR)/lanes_misplaced.log 2>&1
	status=0; FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) CHECK_STAGE=place CHECK_DEF=$(CASE_DIR)/lanes_misplaced.def \
	  $(CHECK_FLOORPLAN) > $(CASE_DIR)/lanes_misplaced.out 2>&1 || status=$$?; \
	grep -E '^FAIL' $(CASE_DIR)/lanes_misplaced.out; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  lane_strips' $(CASE_DIR)/lanes_misplaced.out || \
	   [ $$(grep -c '^FAIL' $(CASE_DIR)/lanes_misplaced.out) -ne 1 ]; then \
	  echo "the check did not refuse the misplaced lane (exit $$status)"; exit 1; \
	fi
	echo "misplaced lane refused"

# template read registers within 100 um of their memory's read-data pins
READ_REGISTERS_DEF ?= $(PLACED_DEF)

read-registers: place
	CHECK_DEF=$(READ_REGISTERS_DEF) MACRO_LEFS=$(MACRO_LEF) openroad -no_init -exit scripts/check_read_registers.tcl | \
	  grep -E '^(PASS|FAIL)'

# floorplan, keep-out, pin, grid and chain checks of the final layout
check-final: final
	FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) CHECK_STAGE=place CHECK_DEF=$(FINAL_DEF) $(CHECK_FLOORPLAN) | \
	  grep -E '^(PASS|FAIL|INFO)|checks failed'

# spare cells of the placed, final and ECO layouts
# Each spare flip-flop must have its D tied and its Q read by scan inputs alone, and each spare gate or diode
# must have its inputs tied and its output open, unless the ECO lists it as connected. The netlist leaves out
# the diodes, so the spares are also read from the layout's DEF, which must put each spare pin on the net that
# the netlist gives it. A layout built with SPARE_BANK=0 holds no spare and passes without one.
CELL_LEF := $(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SPARES := python3 scripts/check_spares.py --lef $(CELL_LEF)
SPARE_DIR := build/spares$(G)
ECO_SPARES := $(ECO_REPORTS)/eco_spares.txt
SPARES_NONE := $(if $(filter 0,$(SPARE_BANK)),--allow-none)

.PHONY: check-spares check-spares-placed eco-check-spares check-spares-cases

check-spares: final
	mkdir -p $(SPARE_DIR)
	$(SPARES) --lef $(MACRO_LEF) $(SPARES_NONE) --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) \
	  --out $(SPARE_DIR)/final.txt

check-spares-placed: place
	mkdir -p $(SPARE_DIR)
	$(SPARES) --lef $(MACRO_LEF) $(SPARES_NONE) --netlist $(PLACED_NETLIST) --def $(PLACED_DEF) \
	  --out $(SPARE_DIR)/placed.txt

eco-check-spares: eco-layout
	mkdir -p $(SPARE_DIR)
	$(SPARES) --lef $(MACRO_LEF) $(if $(SPARES_NONE),--allow-none,--eco-spares $(ECO_SPARES)) \
	  --netlist $(ECO_FINAL_NETLIST) --def $(ECO_DEF) --out $(SPARE_DIR)/eco.txt

# revision strap
# The strap's eight tie cells must stand by name after synthesis, after the floorplan's tie repair and in the
# placed, final and ECO layouts, each with one output on its read term and the other open, and give the
# revision's value.
STRAP := python3 scripts/check_strap.py
STRAP_DIR := build/strap$(G)
STRAP_BASE := 0x01
STRAP_ECO := 0x02

.PHONY: check-strap check-strap-final check-strap-cases

check-strap: place
	mkdir -p $(STRAP_DIR)
	$(STRAP) $(SYNTH_NETLIST) --value $(STRAP_BASE) > $(STRAP_DIR)/synth.txt || { cat $(STRAP_DIR)/synth.txt; exit 1; }
	$(STRAP) $(FLOW_RESULTS)/2_1_floorplan.def --value $(STRAP_BASE) > $(STRAP_DIR)/floorplan.txt || \
	  { cat $(STRAP_DIR)/floorplan.txt; exit 1; }
	$(STRAP) $(PLACED_DEF) --value $(STRAP_BASE) > $(STRAP_DIR)/placed.txt || { cat $(STRAP_DIR)/placed.txt; exit 1; }
	tail -q -n 1 $(STRAP_DIR)/synth.txt $(STRAP_DIR)/floorplan.txt $(STRAP_DIR)/placed.txt

check-strap-final: final eco-layout
	mkdir -p $(STRAP_DIR)
	$(STRAP) $(FINAL_DEF) --value $(STRAP_BASE) > $(STRAP_DIR)/final.txt || { cat $(STRAP_DIR)/final.txt; exit 1; }
	$(STRAP) $(ECO_DEF) --value $(STRAP_ECO) > $(STRAP_DIR)/eco.txt || { cat $(STRAP_DIR)/eco.txt; exit 1; }
	tail -q -n 1 $(STRAP_DIR)/final.txt $(STRAP_DIR)/eco.txt

# The synthesized netlist without the strap cell of bit 3 must fail the check, and so must the netlist with the
# revision's value where the base's is expected.
STRAP_CASE := $(CASE_DIR)/strap

check-strap-cases: $(SYNTH_NETLIST) scripts/check_strap.py
	rm -rf $(STRAP_CASE)
	mkdir -p $(STRAP_CASE)
	sed '/u_regs.u_revision_strap.g_bit\[3\].u_tie /,/);/d' $(SYNTH_NETLIST) > $(STRAP_CASE)/missing.v
	status=0; $(STRAP) $(STRAP_CASE)/missing.v --value $(STRAP_BASE) > $(STRAP_CASE)/missing.txt || status=$$?; \
	cat $(STRAP_CASE)/missing.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  bit 3: no cell u_regs.u_revision_strap.g_bit\[3\].u_tie$$' $(STRAP_CASE)/missing.txt; then \
	  echo "the strap check passed a netlist without the cell of bit 3 (exit $$status)"; exit 1; \
	fi
	status=0; $(STRAP) $(SYNTH_NETLIST) --value $(STRAP_ECO) > $(STRAP_CASE)/value.txt || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  strap value 0x01, expected $(STRAP_ECO)$$' $(STRAP_CASE)/value.txt; then \
	  cat $(STRAP_CASE)/value.txt; echo "the strap check took the base's value for the revision's (exit $$status)"; exit 1; \
	fi
	echo "netlist without a strap cell and wrong strap value refused"

# the spare table writer on a small trial
# The table of a small trial must list its three cells, two alternates and two tie cells on their sites with
# the saved base's digest, the same trial must fail when the free area leaves no room under the bound, and a
# trial line that is not understood must stop the writer. The digest comparison of the spare step must refuse
# the base with one cell moved by a site.
SPARE_MIX_CASE := $(CASE_DIR)/spare_mix
SPARE_MIX_CASE_ARGS := --def tests/cases/spare_mix_base.def \
  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --cell-area 1000 --grade 88.8

# the saved base's digest against a table's, as the spare step compares them
spare_digest = digest=$$(python3 scripts/spare_mix.py --digest $(1)); \
  grep -qx "digest $$digest" $(2) || { echo "the saved routed base's digest $$digest differs from the one in $(2)"; exit 1; }

.PHONY: spare-mix-cases
spare-mix-cases: scripts/spare_mix.py tests/cases/spare_mix_trial.txt tests/cases/spare_mix_base.def
	rm -rf $(SPARE_MIX_CASE)
	mkdir -p $(SPARE_MIX_CASE)
	python3 scripts/spare_mix.py --trial tests/cases/spare_mix_trial.txt $(SPARE_MIX_CASE_ARGS) --free-area 100000 \
	  --out $(SPARE_MIX_CASE)/room.txt
	test "$$(grep -c '^spare ' $(SPARE_MIX_CASE)/room.txt)" = 5
	test "$$(grep -c '^tie ' $(SPARE_MIX_CASE)/room.txt)" = 2
	grep -qx 'spare spare_p1a sky130_fd_sc_hd__a21oi_2 116380 214880 MX alternate spare_p1' $(SPARE_MIX_CASE)/room.txt
	grep -qx 'tie spare_p0_tie sky130_fd_sc_hd__conb_1 110400 209440 R0 spare_p0 spare_p0a spare_p1 spare_p1a' $(SPARE_MIX_CASE)/room.txt
	grep -qx "digest $$(python3 scripts/spare_mix.py --digest tests/cases/spare_mix_base.def)" $(SPARE_MIX_CASE)/room.txt
	status=0; python3 scripts/spare_mix.py --trial tests/cases/spare_mix_trial.txt $(SPARE_MIX_CASE_ARGS) --free-area 2200 \
	  --out $(SPARE_MIX_CASE)/full.txt > $(SPARE_MIX_CASE)/full.out 2>&1 || status=$$?; \
	cat $(SPARE_MIX_CASE)/full.out; \
	if [ $$status -ne 1 ] || [ -e $(SPARE_MIX_CASE)/full.txt ] || \
	   ! grep -q '^FAIL  the bank exceeds the bound' $(SPARE_MIX_CASE)/full.out; then \
	  echo "the table writer passed a bank above the bound (exit $$status)"; exit 1; \
	fi
	sed 's/^tie 424660 609280 R0 cell:rebuffer3$$/tie 424660 609280 R0 eco_c/' tests/cases/spare_mix_trial.txt \
	  > $(SPARE_MIX_CASE)/garbled_trial.txt
	! cmp -s tests/cases/spare_mix_trial.txt $(SPARE_MIX_CASE)/garbled_trial.txt
	status=0; python3 scripts/spare_mix.py --trial $(SPARE_MIX_CASE)/garbled_trial.txt $(SPARE_MIX_CASE_ARGS) \
	  --free-area 100000 --out $(SPARE_MIX_CASE)/garbled.txt > $(SPARE_MIX_CASE)/garbled.out 2>&1 || status=$$?; \
	cat $(SPARE_MIX_CASE)/garbled.out; \
	if [ $$status -ne 2 ] || [ -e $(SPARE_MIX_CASE)/garbled.txt ]; then \
	  echo "the table writer took a tie group that names no cell (exit $$status)"; exit 1; \
	fi
	$(call spare_digest,tests/cases/spare_mix_base.def,$(SPARE_MIX_CASE)/room.txt)
	sed 's/^\(    - _01234_ sky130_fd_sc_hd__nand2_1 + PLACED ( \)200100 /\1200560 /' tests/cases/spare_mix_base.def \
	  > $(SPARE_MIX_CASE)/moved_base.def
	! cmp -s tests/cases/spare_mix_base.def $(SPARE_MIX_CASE)/moved_base.def
	status=0; ( $(call spare_digest,$(SPARE_MIX_CASE)/moved_base.def,$(SPARE_MIX_CASE)/room.txt) ) \
	  > $(SPARE_MIX_CASE)/moved.out 2>&1 || status=$$?; \
	cat $(SPARE_MIX_CASE)/moved.out; \
	if [ $$status -ne 1 ] || ! grep -q "digest .* differs from the one in" $(SPARE_MIX_CASE)/moved.out; then \
	  echo "the digest comparison took a base with a moved cell (exit $$status)"; exit 1; \
	fi
	echo "table within the bound written; table above the bound, a garbled trial and a moved base refused"

# the spare step's check on small layouts
# The layout after a good step must pass and list its rerouted net, and the routed base must pass against
# itself. Each layout with one fault must make the check fail with the line given, and a layout cut short must
# stop it.
SPARE_STEP_CASE := $(CASE_DIR)/spare_step
SPARE_STEP := python3 scripts/check_spare_step.py --prefix spare_ --before $(SPARE_STEP_CASE)/before.def

# a case: its name, the exit status and the line that the check must print
define spare_step_case
	status=0; $(SPARE_STEP) --after $(SPARE_STEP_CASE)/$(1).def --out $(SPARE_STEP_CASE)/$(1).txt \
	  > $(SPARE_STEP_CASE)/$(1).out 2>&1 || status=$$?; \
	grep -E '^FAIL|^check_spare_step' $(SPARE_STEP_CASE)/$(1).out || true; \
	if [ $$status -ne $(2) ] || ! grep -qxF '$(3)' $(SPARE_STEP_CASE)/$(1).out; then \
	  echo "the spare step's check did not refuse $(1) (exit $$status)"; exit 1; \
	fi
endef

.PHONY: check-spare-step-cases
check-spare-step-cases: scripts/check_spare_step.py tests/cases/spare_step_defs.py
	rm -rf $(SPARE_STEP_CASE)
	mkdir -p $(SPARE_STEP_CASE)
	python3 tests/cases/spare_step_defs.py $(SPARE_STEP_CASE)
	$(SPARE_STEP) --after $(SPARE_STEP_CASE)/before.def --out $(SPARE_STEP_CASE)/same.txt > /dev/null
	grep -qx 'base nets rerouted 0' $(SPARE_STEP_CASE)/same.txt
	$(SPARE_STEP) --after $(SPARE_STEP_CASE)/good.def --out $(SPARE_STEP_CASE)/good.txt | tail -n 1
	grep -qx 'spares added 2 (by master sky130_fd_sc_hd__conb_1 1, sky130_fd_sc_hd__nand2_1 1)' $(SPARE_STEP_CASE)/good.txt
	grep -qx 'fillers removed 1 added 1' $(SPARE_STEP_CASE)/good.txt
	grep -A 1 -x 'base nets rerouted 1' $(SPARE_STEP_CASE)/good.txt | grep -qx '  _n1_'
	$(call spare_step_case,moved,1,FAIL  base cells moved 1)
	$(call spare_step_case,resized,1,FAIL  base cells resized 1)
	$(call spare_step_case,removed,1,FAIL  base cells removed 1)
	$(call spare_step_case,added,1,FAIL  non-spare cells added 1)
	$(call spare_step_case,reconnected,1,FAIL  base nets reconnected 1)
	$(call spare_step_case,foreign_net,1,FAIL  new nets not of the spares 1)
	$(call spare_step_case,grid,1,FAIL  special nets changed 1)
	$(call spare_step_case,truncated,2,check_spare_step: $(SPARE_STEP_CASE)/truncated.def: file ends inside NETS)
	echo "good step passed, changed base cells, nets and grid and a cut DEF refused"

# the spare check and the stripped copy on small netlists and layouts
# The good netlist and its ECO form must pass, and each netlist made from it with one fault must make the
# check fail with the line given. The good netlist without its diode, as the netlist writer leaves it, must
# pass with the good DEF, where the diode is tied, and with a DEF where it is open, and each DEF with one fault
# must make the check fail too, among them DEFs whose spare pin keeps its kind of connection on another net: a
# tie net, a signal net, and a tie net of the other value where the netlist has a constant. A DEF cut short
# must stop it. The stripped copy of the good netlist must hold
# no spare and the stripped ECO form the two connected spares and their tie cell alone, with the scan chain
# closed over the removed flip-flops.
SPARE_CASES := $(CASE_DIR)/spares
UNLISTED := spare_c0_0: input A on data[0] not tied and not accounted for by the ECO list
DIODE_USED := spare_c0_3: DIODE on the signal net data[1], but the netlist uses no spare
GATE_MOVED := spare_c0_2: A tied in the netlist but on the signal net data[1] in the DEF
TIE_SWAPPED := spare_c0_1: A on spare_c0_tie0_lo in the netlist but on spare_f0_tie0_lo in the DEF
SCAN_SWAPPED := spare_f0: SCD on u_core.count[0] in the netlist but on u_core.count[1] in the DEF
CONSTANT_HIGH := spare_c0_2: C on the constant 0 in the netlist but on spare_c0_tie0_hi in the DEF

# a case: its name, the netlist, further options, the exit status and the line that the check must print
define spare_case
	status=0; $(SPARES) --netlist $(2) $(3) --out $(SPARE_CASES)/$(1).txt > $(SPARE_CASES)/$(1).out 2>&1 || \
	  status=$$?; \
	grep -E '^FAIL|^check_spares' $(SPARE_CASES)/$(1).out || true; \
	if [ $$status -ne $(4) ] || ! grep -qF '$(5)' $(SPARE_CASES)/$(1).out; then \
	  echo "the spare check did not refuse $(1) (exit $$status)"; exit 1; \
	fi
endef

check-spares-cases: tests/cases/spares.v tests/cases/spares_netlists.py tests/cases/spares.def \
  tests/cases/spares_layouts.py
	rm -rf $(SPARE_CASES)
	mkdir -p $(SPARE_CASES)
	python3 tests/cases/spares_netlists.py tests/cases/spares.v $(SPARE_CASES)
	printf 'spare_c0_0\nspare_c0_1\n' > $(SPARE_CASES)/eco_spares.txt
	printf 'spare_c0_1\n' > $(SPARE_CASES)/eco_spares_short.txt
	$(SPARES) --netlist tests/cases/spares.v --out $(SPARE_CASES)/good.txt
	$(SPARES) --netlist $(SPARE_CASES)/eco.v --eco-spares $(SPARE_CASES)/eco_spares.txt --out $(SPARE_CASES)/eco.txt
	$(call spare_case,flop_d_logic,$(SPARE_CASES)/flop_d_logic.v,,1,spare_f0: D on _1_ not tied)
	$(call spare_case,flop_q_logic,$(SPARE_CASES)/flop_q_logic.v,,1,spare_f0: Q reaches _2_.B which is not a scan input)
	$(call spare_case,gate_untied,$(SPARE_CASES)/gate_untied.v,,1,spare_c0_2: input A on data[0] not tied)
	$(call spare_case,eco_unlisted,$(SPARE_CASES)/eco.v,--eco-spares $(SPARE_CASES)/eco_spares_short.txt,1,$(UNLISTED))
	$(call spare_case,positional,$(SPARE_CASES)/positional.v,,2,connection by position on spare_c0_3)
	echo "bad netlists refused"
	python3 tests/cases/spares_layouts.py tests/cases/spares.def $(SPARE_CASES)
	$(SPARES) --netlist $(SPARE_CASES)/no_diode.v --def tests/cases/spares.def --out $(SPARE_CASES)/layout.txt
	grep -qE '^spare_c0_3 +sky130_fd_sc_hd__diode_2 +tied +DEF' $(SPARE_CASES)/layout.txt
	$(SPARES) --netlist $(SPARE_CASES)/no_diode.v --def $(SPARE_CASES)/diode_open.def --out $(SPARE_CASES)/diode_open.txt
	grep -qE '^spare_c0_3 +sky130_fd_sc_hd__diode_2 +open +DEF' $(SPARE_CASES)/diode_open.txt
	$(call spare_case,diode_signal,$(SPARE_CASES)/no_diode.v,--def $(SPARE_CASES)/diode_signal.def,1,$(DIODE_USED))
	$(call spare_case,gate_moved,$(SPARE_CASES)/no_diode.v,--def $(SPARE_CASES)/gate_moved.def,1,$(GATE_MOVED))
	$(call spare_case,tie_swapped,$(SPARE_CASES)/no_diode.v,--def $(SPARE_CASES)/tie_swapped.def,1,$(TIE_SWAPPED))
	$(call spare_case,scan_swapped,$(SPARE_CASES)/no_diode.v,--def $(SPARE_CASES)/scan_swapped.def,1,$(SCAN_SWAPPED))
	$(call spare_case,constant_high,$(SPARE_CASES)/no_diode.v,--def $(SPARE_CASES)/constant_high.def,1,$(CONSTANT_HIGH))
	$(call spare_case,truncated,$(SPARE_CASES)/no_diode.v,--def $(SPARE_CASES)/truncated.def,2,file ends inside NETS)
	echo "bad layouts refused"
	python3 scripts/strip_spares.py tests/cases/spares.v $(SPARE_CASES)/stripped.v
	python3 scripts/strip_spares.py $(SPARE_CASES)/eco.v $(SPARE_CASES)/eco_stripped.v
	$(call spare_case,no_spare,$(SPARE_CASES)/stripped.v,,1,no spare (no instance named spare_*) in the netlist)
	$(SPARES) --netlist $(SPARE_CASES)/stripped.v --allow-none --out $(SPARE_CASES)/stripped.txt
	$(SPARES) --netlist $(SPARE_CASES)/eco_stripped.v --eco-spares $(SPARE_CASES)/eco_spares.txt \
	  --out $(SPARE_CASES)/eco_stripped.txt
	for netlist in stripped eco_stripped; do \
	  left=$$(awk '$$1 ~ /^sky130_fd_sc_hd__/ && $$2 ~ /^spare_/ {print $$2}' $(SPARE_CASES)/$$netlist.v | \
	    sort | tr '\n' ' '); \
	  expected=$$([ $$netlist = stripped ] || echo 'spare_c0_0 spare_c0_1 spare_c0_tie0 '); \
	  if [ "$$left" != "$$expected" ]; then echo "$$netlist.v keeps the spares $$left"; exit 1; fi; \
	  if ! grep -qF '.SCD(\u_core.count[0] )' $(SPARE_CASES)/$$netlist.v || \
	     ! grep -qF '_3_ (.A(\u_core.count[1] )' $(SPARE_CASES)/$$netlist.v; then \
	    echo "$$netlist.v: the scan chain is not closed over the removed flip-flops"; exit 1; \
	  fi; \
	done
	python3 scripts/strip_spares.py $(SPARE_CASES)/stripped.v $(SPARE_CASES)/stripped_again.v
	cmp $(SPARE_CASES)/stripped.v $(SPARE_CASES)/stripped_again.v
	status=0; python3 scripts/strip_spares.py $(SPARE_CASES)/flop_q_logic.v $(SPARE_CASES)/flop_q_logic_stripped.v \
	  > $(SPARE_CASES)/flop_q_logic_stripped.out 2>&1 || status=$$?; \
	cat $(SPARE_CASES)/flop_q_logic_stripped.out; \
	if [ $$status -ne 1 ]; then echo "the strip removed a spare flip-flop read by logic (exit $$status)"; exit 1; fi
	echo "stripped copies as expected"

# pictures of the placed design, with the placement density over cells and macros, of the routed design and of the ECO
# A grade built with its spare bank draws its pictures under names of their own, and its ECO picture shows the
# spares on the trial's sites, the used ones with the nets that the ECO routed. The names with _spare are release
# 1.4's attempts.
PICTURE := hawkmoth$(G)$(if $(filter 1,$(SPARE_BANK)),_bank)
ECO_PICTURE_CELLS := $(if $(filter 1,$(SPARE_BANK)),spare_p*,eco_*)

picture: runs/$(PICTURE)_place.png runs/$(PICTURE)_route.png runs/$(PICTURE)_eco.png \
  $(if $(filter 1,$(FIX)),runs/$(PICTURE)_fix.png runs/$(PICTURE)_eco_fix.png)

$(GRADE_STAMP_DIR)/picture.sha256: $(GRADE_STAMP_DIR)/place.done flow/picture.tcl FORCE
	$(call stamp,$(PLACED_DEF) flow/picture.tcl,true)

runs/$(PICTURE)_place.png: $(GRADE_STAMP_DIR)/picture.sha256
	QT_QPA_PLATFORM=offscreen MACRO_LEFS=$(MACRO_LEF) DEF_FILE=$(PLACED_DEF) IMAGE_WIDTH=1000 IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/picture.tcl > build/picture$(G).log 2>&1 || { tail -n 20 build/picture$(G).log; exit 1; }

$(GRADE_STAMP_DIR)/route_picture.sha256: $(GRADE_STAMP_DIR)/final.done flow/picture.tcl FORCE
	$(call stamp,$(FINAL_DEF) flow/picture.tcl,true)

runs/$(PICTURE)_route.png: $(GRADE_STAMP_DIR)/route_picture.sha256
	QT_QPA_PLATFORM=offscreen MACRO_LEFS=$(MACRO_LEF) DEF_FILE=$(FINAL_DEF) IMAGE_WIDTH=1000 IMAGE_FILE=$@ SHOW_ROUTES=1 \
	  openroad -no_init -exit flow/picture.tcl > build/route_picture$(G).log 2>&1 || \
	  { tail -n 20 build/route_picture$(G).log; exit 1; }

# revisions' RTL and constraints
# Each revision is a copy of the base's RTL and constraints with its functional patches applied. Its revision field
# is set in the copy afterwards, on the strap's one line, since both functional patches would otherwise change that
# line.
.PHONY: eco-rtl fix-rtl eco-fix-rtl eco-check eco-scan-shift eco-frozen eco-cones-check eco mask-diff mask-diff-cases

REVISION_PATCHES_eco := $(ECO_PATCH)
REVISION_PATCHES_fix := eco/watchdog_release.patch
REVISION_PATCHES_eco_fix := $(ECO_PATCH) eco/watchdog_release.patch
REVISION_ID_eco := 02
REVISION_ID_fix := 03
REVISION_ID_eco_fix := 04

define revision_rtl
$(STAMP_DIR)/$(1)_rtl.sha256: $(REVISION_PATCHES_$(1)) $(RTL_FILES) $(SDC_FILES) FORCE
	$$(call stamp,$(REVISION_PATCHES_$(1)) $(RTL_FILES) $(SDC_FILES),echo revision $(REVISION_ID_$(1)))

$(STAMP_DIR)/$(1)_rtl.done: $(STAMP_DIR)/$(1)_rtl.sha256
	rm -rf build/$(1)_rtl $$@
	mkdir -p build/$(1)_rtl
	cp -r rtl constraints build/$(1)_rtl/
	for patch in $(REVISION_PATCHES_$(1)); do \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d build/$(1)_rtl -i $$$$(realpath $$$$patch); \
	done
	sed -i "s/^\(  localparam logic \[7:0\] REVISION = 8'h\)01;$$$$/\1$(REVISION_ID_$(1));/" build/$(1)_rtl/rtl/hm_regs.sv
	grep -Fqx "  localparam logic [7:0] REVISION = 8'h$(REVISION_ID_$(1));" build/$(1)_rtl/rtl/hm_regs.sv
	touch $$@
endef

$(foreach revision,eco fix eco_fix,$(eval $(call revision_rtl,$(revision))))

ECO_RTL_DIR := build/eco_rtl
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/rtl/%,$(RTL_FILES))
FIX_RTL_FILES := $(patsubst rtl/%,build/fix_rtl/rtl/%,$(RTL_FILES))
ECO_FIX_RTL_FILES := $(patsubst rtl/%,build/eco_fix_rtl/rtl/%,$(RTL_FILES))

eco-rtl: $(STAMP_DIR)/eco_rtl.done
fix-rtl: $(STAMP_DIR)/fix_rtl.done
eco-fix-rtl: $(STAMP_DIR)/eco_fix_rtl.done

# floorplan, keep-out, pin, grid and chain checks of the ECO's layout, and its scan shift
eco-check: eco-layout
	FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) CHECK_STAGE=place CHECK_DEF=$(ECO_DEF) $(CHECK_FLOORPLAN) | \
	  grep -E '^(PASS|FAIL|INFO)|checks failed'

eco-scan-shift: eco-layout
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_DIR=build/eco_scan_shift$(G)

# frozen exceptions of the ECO's sign-off configuration
# The layout step lists the base cells that it removed, and the committed list must equal it. On a
# difference the rule fails and prints the list to paste.
ECO_SIGNOFF_CONFIG := signoff/hawkmoth_eco$(G).toml
ECO_REMOVED := $(ECO_RESULTS)/eco_removed.txt

eco-frozen: eco-layout
	tclsh flow/eco_frozen.tcl $(ECO_SIGNOFF_CONFIG) $(ECO_REMOVED)

# layers that differ between the base and the ECO layout, the masks that the ECO revision needs
PYTHON_EXE ?= python3
GDS_LAYER_DIFF := $(PYTHON_EXE) scripts/gds_layer_diff.py
MASK_DIFF_DIR := build/mask_diff$(G)

# Only the layers that the kit's layer map names as drawn mask layers are judged, and every other layer is
# listed apart. On a grade with a spare bank the ECO must leave every layer at or below li1 as it is.
mask-diff: eco-layout
	mkdir -p $(MASK_DIFF_DIR)
	$(GDS_LAYER_DIFF) $(FINAL_GDS) $(ECO_GDS) $(MASK_DIFF_DIR)/layers.txt $(if $(filter 1,$(SPARE_BANK)),--expect-metal-only)

# the layer comparison on small layouts
# A truncated layout and one without the top cell must stop the comparison, and so must a layer map that is
# missing or cut short. An added poly shape must be listed at or below li1 and fail the metal-only expectation,
# and an added met2 shape alone must pass it. An added pin, label and text on li1 make no mask, so they must pass
# it too and be listed apart, and so must a shape on a layer number that the layer map does not name. An added
# placement of a cell, which the comparison finds through the cell hierarchy, must be listed on the cell's base
# layers.
MASK_DIFF_CASE := $(CASE_DIR)/mask_diff
MASK_DIFF_LABELS := li1.label 67/5, li1.pin 67/16, li1.drawing 67/20 texts
MASK_LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

# a case of the layer map: its name and the map, which must stop the comparison with the line given
define mask_map_case
	status=0; $(GDS_LAYER_DIFF) --layer-properties $(2) $(MASK_DIFF_CASE)/base.gds $(MASK_DIFF_CASE)/poly_added.gds \
	  $(MASK_DIFF_CASE)/$(1).txt > $(MASK_DIFF_CASE)/$(1).out 2>&1 || status=$$?; \
	cat $(MASK_DIFF_CASE)/$(1).out; \
	if [ $$status -ne 1 ] || [ -e $(MASK_DIFF_CASE)/$(1).txt ] || ! grep -qF '$(3)' $(MASK_DIFF_CASE)/$(1).out; then \
	  echo "the comparison ran without a readable layer map, case $(1) (exit $$status)"; exit 1; \
	fi
endef

mask-diff-cases: tests/cases/mask_diff_layouts.py scripts/gds_layer_diff.py
	rm -rf $(MASK_DIFF_CASE)
	$(PYTHON_EXE) tests/cases/mask_diff_layouts.py $(MASK_DIFF_CASE)
	status=0; $(GDS_LAYER_DIFF) $(MASK_DIFF_CASE)/base.gds $(MASK_DIFF_CASE)/truncated.gds \
	  $(MASK_DIFF_CASE)/truncated.txt > $(MASK_DIFF_CASE)/truncated.out 2>&1 || status=$$?; \
	cat $(MASK_DIFF_CASE)/truncated.out; \
	if [ $$status -ne 1 ] || [ -e $(MASK_DIFF_CASE)/truncated.txt ] || \
	   ! grep -q 'truncated.gds: cannot read the layout' $(MASK_DIFF_CASE)/truncated.out; then \
	  echo "the comparison did not refuse the truncated layout (exit $$status)"; exit 1; \
	fi
	echo "truncated layout refused"
	status=0; $(GDS_LAYER_DIFF) $(MASK_DIFF_CASE)/base.gds $(MASK_DIFF_CASE)/other_top.gds \
	  $(MASK_DIFF_CASE)/other_top.txt > $(MASK_DIFF_CASE)/other_top.out 2>&1 || status=$$?; \
	cat $(MASK_DIFF_CASE)/other_top.out; \
	if [ $$status -ne 1 ] || [ -e $(MASK_DIFF_CASE)/other_top.txt ] || \
	   ! grep -q 'other_top.gds: no cell hawkmoth' $(MASK_DIFF_CASE)/other_top.out; then \
	  echo "the comparison did not refuse the layout without the top cell (exit $$status)"; exit 1; \
	fi
	echo "layout without the top cell refused"
	$(call mask_map_case,map_missing,$(MASK_DIFF_CASE)/missing.lyp,missing.lyp: cannot read the layer properties)
	head -c 20000 $(MASK_LAYER_MAP) > $(MASK_DIFF_CASE)/cut.lyp
	$(call mask_map_case,map_cut,$(MASK_DIFF_CASE)/cut.lyp,cut.lyp: cannot read the layer properties)
	echo "missing and cut layer maps refused"
	$(GDS_LAYER_DIFF) --expect-metal-only $(MASK_DIFF_CASE)/base.gds $(MASK_DIFF_CASE)/base.gds \
	  $(MASK_DIFF_CASE)/same.txt
	grep -q '^differing layers: none$$' $(MASK_DIFF_CASE)/same.txt
	status=0; $(GDS_LAYER_DIFF) --expect-metal-only $(MASK_DIFF_CASE)/base.gds $(MASK_DIFF_CASE)/poly_added.gds \
	  $(MASK_DIFF_CASE)/poly_added.txt > $(MASK_DIFF_CASE)/poly_added.out 2>&1 || status=$$?; \
	cat $(MASK_DIFF_CASE)/poly_added.out; \
	if [ $$status -ne 1 ] || ! grep -qE '^poly\.drawing +66/20 .* differs$$' $(MASK_DIFF_CASE)/poly_added.txt || \
	   ! grep -q '^layers at or below li1 differ: yes (poly.drawing 66/20)' $(MASK_DIFF_CASE)/poly_added.txt; then \
	  echo "the comparison did not refuse the added poly shape (exit $$status)"; exit 1; \
	fi
	echo "added poly shape refused"
	$(GDS_LAYER_DIFF) --expect-metal-only $(MASK_DIFF_CASE)/base.gds $(MASK_DIFF_CASE)/met2_added.gds \
	  $(MASK_DIFF_CASE)/met2_added.txt
	grep -q '^differing layers: met2.drawing 69/20$$' $(MASK_DIFF_CASE)/met2_added.txt
	echo "added met2 shape passed as metal alone"
	$(GDS_LAYER_DIFF) --expect-metal-only $(MASK_DIFF_CASE)/base.gds $(MASK_DIFF_CASE)/labels.gds \
	  $(MASK_DIFF_CASE)/labels.txt
	grep -q '^differing layers: none$$' $(MASK_DIFF_CASE)/labels.txt
	grep -qx 'differing labels, pins, markers and text, not judged: $(MASK_DIFF_LABELS)' $(MASK_DIFF_CASE)/labels.txt
	echo "added li1 pin, label and text passed as no mask change and listed"
	$(GDS_LAYER_DIFF) --expect-metal-only $(MASK_DIFF_CASE)/base.gds $(MASK_DIFF_CASE)/unnamed_added.gds \
	  $(MASK_DIFF_CASE)/unnamed_added.txt
	grep -q '^differing layers: none$$' $(MASK_DIFF_CASE)/unnamed_added.txt
	grep -qx 'layers that the layer map does not name, not judged: 14/0 differs' $(MASK_DIFF_CASE)/unnamed_added.txt
	grep -qE '^unnamed +14/0 .* differs$$' $(MASK_DIFF_CASE)/unnamed_added.txt
	echo "added shape on an unnamed layer passed as no mask change and listed apart"
	status=0; $(GDS_LAYER_DIFF) --expect-metal-only $(MASK_DIFF_CASE)/base.gds $(MASK_DIFF_CASE)/cell_added.gds \
	  $(MASK_DIFF_CASE)/cell_added.txt > $(MASK_DIFF_CASE)/cell_added.out 2>&1 || status=$$?; \
	cat $(MASK_DIFF_CASE)/cell_added.out; \
	if [ $$status -ne 1 ] || ! grep -qE '^diff\.drawing +65/20 .* differs$$' $(MASK_DIFF_CASE)/cell_added.txt || \
	   ! grep -qE '^poly\.drawing +66/20 .* differs$$' $(MASK_DIFF_CASE)/cell_added.txt; then \
	  echo "the comparison did not refuse the added placement (exit $$status)"; exit 1; \
	fi
	echo "added placement refused"

# the cone step of the layout ECO on a small reference
# The cone of a register that holds a sum must come out with the sum's register bits and the input word as its
# inputs, and the cone of a register that reads a latch must stop the step.
ECO_CONES_CASE := $(CASE_DIR)/eco_cones

eco-cones-check: tests/cases/eco_cones.v flow/eco_cones.tcl
	rm -rf $(ECO_CONES_CASE)
	mkdir -p $(ECO_CONES_CASE)
	printf 'sum[1]$$_DFF_P_:data\n' > $(ECO_CONES_CASE)/sum.txt
	printf 'late$$_DFF_P_:data\n' > $(ECO_CONES_CASE)/latch.txt
	ECO_REFERENCE=tests/cases/eco_cones.v ECO_POINTS=$(ECO_CONES_CASE)/sum.txt ECO_CONES=$(ECO_CONES_CASE)/sum \
	  yosys -q -l $(ECO_CONES_CASE)/sum.log -c flow/eco_cones.tcl > /dev/null
	inputs=$$(grep -E '^\s*input ' $(ECO_CONES_CASE)/sum_0.v | tr -s ' ' | sort | tr '\n' ' '); \
	if [ "$$inputs" != ' input \a[0] ;  input \a[1] ;  input \sum.q[0] ;  input \sum.q[1] ; ' ]; then \
	  echo "the cone of the sum has the inputs $$inputs"; exit 1; \
	fi
	grep -qE '^\s*output \\sum\.d\[1\] ;' $(ECO_CONES_CASE)/sum_0.v
	if ECO_REFERENCE=tests/cases/eco_cones.v ECO_POINTS=$(ECO_CONES_CASE)/latch.txt ECO_CONES=$(ECO_CONES_CASE)/latch \
	  yosys -q -l $(ECO_CONES_CASE)/latch.log -c flow/eco_cones.tcl > /dev/null 2>&1; then \
	  echo "the cone step took a cone through a latch"; exit 1; \
	fi
	grep -q 'Assertion failed' $(ECO_CONES_CASE)/latch.log
	echo "cone of the sum as expected, cone through a latch refused"

# the ECO revision from the base's final layout
eco: final eco-cones-check eco-layout eco-equivalence eco-check eco-scan-shift eco-frozen

# the ECO's patch cells and their routed nets alone, over the memories
runs/$(PICTURE)_eco.png: $(GRADE_STAMP_DIR)/eco_layout.done flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS=$(MACRO_LEF) DEF_FILE=$(ECO_DEF) NEW_CELLS='$(ECO_PICTURE_CELLS)' IMAGE_WIDTH=1000 \
	  IMAGE_FILE=$@ openroad -no_init -exit flow/eco_picture.tcl > build/eco_picture$(G).log 2>&1 || \
	  { tail -n 20 build/eco_picture$(G).log; exit 1; }

# the cells that the fix adds and the spares that the edge rule connects on it, with their routed nets alone
runs/$(PICTURE)_fix_cells.png: $(GRADE_STAMP_DIR)/fix_layout.done flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS=$(MACRO_LEF) DEF_FILE=$(FIX_RESULTS)/6_final.def NEW_CELLS='$(FIX_PREFIX)*' \
	  IMAGE_WIDTH=1000 IMAGE_FILE=$@ openroad -no_init -exit flow/eco_picture.tcl > build/fix_picture$(G).log 2>&1 || \
	  { tail -n 20 build/fix_picture$(G).log; exit 1; }

runs/$(PICTURE)_fix_cells_eco.png: $(GRADE_STAMP_DIR)/eco_fix_layout.done flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS=$(MACRO_LEF) DEF_FILE=$(ECO_FIX_RESULTS)/6_final.def \
	  NEW_CELL_LIST=$(ECO_FIX_REPORTS)/eco_spares.txt IMAGE_WIDTH=1000 IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/eco_picture.tcl > build/eco_fix_picture$(G).log 2>&1 || \
	  { tail -n 20 build/eco_fix_picture$(G).log; exit 1; }

# checks of the fix revisions
# Each fix layout takes the checks of the ECO revision's layout against the layout that it starts from. Revision
# 0x03 starts from the base and adds cells, so its mask comparison lists the base layers that differ, and its spare
# check holds it to a base's: every spare and tie cell of the base in its place and tied, no spare used. Revision
# 0x04 starts from 0x03 in metal alone, and its spare check takes its own stage's list of spares.
STRAP_FIX := 0x03
STRAP_ECO_FIX := 0x04
SPARES_FIX := --start $(FINAL_DEF)
SPARES_ECO_FIX := --start $(FIX_RESULTS)/6_final.def --eco-spares $(ECO_FIX_REPORTS)/eco_spares.txt
MASKS_FIX :=
MASKS_ECO_FIX := --expect-metal-only

# Arguments: the target prefix, the revision, its results and reports folders, the start's GDS and the name of its
# settings.
define fix_checks
.PHONY: $(1)-check $(1)-scan-shift $(1)-frozen $(1)-read-registers $(1)-check-spares $(1)-mask-diff $(1)-strap

$(1)-check: $$(GRADE_STAMP_DIR)/$(2)_layout.done
	FLOORPLAN_CELL_AREA=$$(FLOORPLAN_CELL_AREA) CHECK_STAGE=place CHECK_DEF=$(3)/6_final.def $$(CHECK_FLOORPLAN) | \
	  grep -E '^(PASS|FAIL|INFO)|checks failed'

$(1)-scan-shift: $$(GRADE_STAMP_DIR)/$(2)_layout.done
	$$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(3)/6_final.v SCAN_DIR=build/$(2)_scan_shift$$(G)

$(1)-frozen: $$(GRADE_STAMP_DIR)/$(2)_layout.done
	tclsh flow/eco_frozen.tcl signoff/hawkmoth_$(2)$$(G).toml $(3)/eco_removed.txt

$(1)-read-registers: $$(GRADE_STAMP_DIR)/$(2)_layout.done
	CHECK_DEF=$(3)/6_final.def MACRO_LEFS=$$(MACRO_LEF) openroad -no_init -exit scripts/check_read_registers.tcl | \
	  grep -E '^(PASS|FAIL)'

$(1)-check-spares: $$(GRADE_STAMP_DIR)/$(2)_layout.done
	mkdir -p $$(SPARE_DIR)
	$$(SPARES) --lef $$(MACRO_LEF) $$(SPARES_$(6)) --netlist $(3)/6_final.v --def $(3)/6_final.def --out $$(SPARE_DIR)/$(2).txt

$(1)-mask-diff: $$(GRADE_STAMP_DIR)/$(2)_layout.done
	mkdir -p $$(MASK_DIFF_DIR)
	$$(GDS_LAYER_DIFF) $(5) $(3)/6_final.gds $$(MASK_DIFF_DIR)/$(2)_layers.txt $$(MASKS_$(6))
	grep -E '^(differing layers|layers at or below li1 differ)' $$(MASK_DIFF_DIR)/$(2)_layers.txt

$(1)-strap: $$(GRADE_STAMP_DIR)/$(2)_layout.done
	mkdir -p $$(STRAP_DIR)
	$$(STRAP) $(3)/6_final.def --value $$(STRAP_$(6)) > $$(STRAP_DIR)/$(2).txt || { cat $$(STRAP_DIR)/$(2).txt; exit 1; }
	tail -n 1 $$(STRAP_DIR)/$(2).txt
endef

$(eval $(call fix_checks,fix,fix,$(FIX_RESULTS),$(FIX_REPORTS),$$(FINAL_GDS),FIX))
$(eval $(call fix_checks,eco-fix,eco_fix,$(ECO_FIX_RESULTS),$(ECO_FIX_REPORTS),$$(FIX_RESULTS)/6_final.gds,ECO_FIX))

# the base's spare check on 0x03 with a spare moved
# A copy of 0x03's DEF with its first spare one site to the east must fail the comparison with the base's places.
FIX_SPARES_CASE := $(CASE_DIR)/fix_spares

.PHONY: fix-spares-case
fix-spares-case: $(GRADE_STAMP_DIR)/fix_layout.done
	rm -rf $(FIX_SPARES_CASE)
	mkdir -p $(FIX_SPARES_CASE)
	awk '!done && $$1 == "-" && $$2 ~ /^$(SPARE_PREFIX)/ && $$5 == "PLACED" {$$7 += 460; done = 1} {print} END {exit !done}' \
	  $(FIX_RESULTS)/6_final.def > $(FIX_SPARES_CASE)/moved.def
	status=0; $(SPARES) --lef $(MACRO_LEF) $(SPARES_FIX) --netlist $(FIX_RESULTS)/6_final.v --def $(FIX_SPARES_CASE)/moved.def \
	  --out $(FIX_SPARES_CASE)/moved.txt > $(FIX_SPARES_CASE)/moved.out 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  spare_start' $(FIX_SPARES_CASE)/moved.out; then \
	  cat $(FIX_SPARES_CASE)/moved.out; echo "the spare check did not refuse the moved spare (exit $$status)"; exit 1; \
	fi
	grep -m 1 '^FAIL  spare_start' $(FIX_SPARES_CASE)/moved.out

# every check of one fix revision, each run even where an earlier one fails
FIX_CHECKS := equivalence check scan-shift frozen read-registers check-spares mask-diff strap endpoint-compare
fix_check_runs = $(foreach check,$(FIX_CHECKS),$(MAKE) --no-print-directory $(1)-$(check) || status=1;)

# the continuous-integration set
# .ci/run reads the list from ci-checks and runs each check as a step of its own.
# exhaustive search of one lane's read port
# The mended arbitration must pass, and release 1.9's must fail with drops by a waiting read and by the frame-start
# rule, the two faults that the mend removes.
LANE_SEARCH_DIR := build/lane_port_search
LANE_SEARCH := python3 scripts/lane_port_search.py

.PHONY: lane-port-search
lane-port-search: scripts/lane_port_search.py
	@mkdir -p $(LANE_SEARCH_DIR)
	@status=0; $(LANE_SEARCH) > $(LANE_SEARCH_DIR)/mended.txt || status=$$?; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(LANE_SEARCH_DIR)/mended.txt | grep -q '^SEARCH PASS: mended rule'; then \
	  cat $(LANE_SEARCH_DIR)/mended.txt; echo "the search of the mended read port failed (exit $$status)"; exit 1; \
	fi
	@status=0; $(LANE_SEARCH) --release-1.9 > $(LANE_SEARCH_DIR)/release_1.9.txt || status=$$?; \
	if [ $$status -ne 1 ] || ! tail -n 1 $(LANE_SEARCH_DIR)/release_1.9.txt | \
	    grep -q '^SEARCH FAIL: release 1.9 rule, .*by a waiting read.*by the frame-start rule'; then \
	  cat $(LANE_SEARCH_DIR)/release_1.9.txt; echo "the search did not refuse release 1.9's read port (exit $$status)"; \
	  exit 1; \
	fi
	@echo "$$(tail -n 1 $(LANE_SEARCH_DIR)/mended.txt); release 1.9 refused"

CI_CHECKS := function place equivalence-placed early check-floorplan read-registers reset-xcheck random-start \
  memory-clock-check scan-shift check-dropin check-spares-placed check-spares-cases mask-diff-cases \
  endpoint-compare-cases check-strap check-strap-cases spare-mix-cases check-spare-step-cases context-cases \
  revision-bench memory-word-case check-drivers-case reset-sweep lane-port-search lane-mutants place-100 early-100 \
  check-spares-placed-100 check-strap-100

# the 100 MHz grade's placement, its early sign-off and its spares
.PHONY: place-100 early-100 check-spares-placed-100 check-strap-100

place-100:
	$(MAKE) --no-print-directory place GRADE=100

early-100:
	$(MAKE) --no-print-directory early GRADE=100

check-spares-placed-100:
	$(MAKE) --no-print-directory check-spares-placed GRADE=100

check-strap-100:
	$(MAKE) --no-print-directory check-strap GRADE=100

ci: $(CI_CHECKS)

ci-checks:
	@echo $(CI_CHECKS)

# timing excerpts of the last whole sign-off, for its run record
SIGNOFF_OUT := build/signoff/full$(G)
EXCERPTS := python3 scripts/timing_excerpts.py

excerpts:
	@$(EXCERPTS) $(SIGNOFF_OUT)

# The copy with a hold report cut short must make the excerpt fail.
check-excerpts:
	mkdir -p $(CASE_DIR)
	$(EXCERPTS) $(SIGNOFF_OUT) > $(CASE_DIR)/excerpts.rst
	echo "excerpts of $(SIGNOFF_OUT) written to $(CASE_DIR)/excerpts.rst"
	python3 tests/cases/hold_report_cut.py $(SIGNOFF_OUT) $(CASE_DIR)/hold_report_cut
	status=0; $(EXCERPTS) $(CASE_DIR)/hold_report_cut > $(CASE_DIR)/hold_report_cut.out 2>&1 || status=$$?; \
	cat $(CASE_DIR)/hold_report_cut.out; \
	if [ $$status -ne 1 ] || ! grep -q 'path without a slack line' $(CASE_DIR)/hold_report_cut.out; then \
	  echo "the excerpt did not refuse the cut hold report (exit $$status)"; exit 1; \
	fi
	echo "cut hold report refused"

# power of the last whole sign-off by unit, for its run record
# Each memory's access power is the specification's, which sign-off adds to the instance table's figures.
# The table with a malformed row must make the report fail.
POWER_NETLIST := $(FINAL_NETLIST)
MACRO_MW := $(shell sed -n 's/^macro_mw\.[a-z0-9_]* = //p' signoff/hawkmoth$(G).limits.toml)

power-units:
	test -n "$(MACRO_MW)" || { echo "no memory access power in the limits"; exit 1; }
	python3 scripts/power_by_unit.py --macro-mw $(MACRO_MW) $(SIGNOFF_OUT)/power/instances.tsv $(POWER_NETLIST)
	mkdir -p $(CASE_DIR)
	status=0; python3 scripts/power_by_unit.py tests/cases/power_by_unit_bad.tsv $(POWER_NETLIST) \
	  > $(CASE_DIR)/power_by_unit_bad.out 2>&1 || status=$$?; \
	cat $(CASE_DIR)/power_by_unit_bad.out; \
	if [ $$status -ne 1 ]; then echo "the report did not refuse the malformed table (exit $$status)"; exit 1; fi

# drop-in abstract of each revision, its hand-off abstract without the antenna figures that follow the routing
# Sign-off compares it with release 1.6's, in signoff/release-1.6, which is release 1.1's with its met5
# obstruction opened at the ends of the supply straps: release 1.1's, opened by the views' own step, must equal
# it byte for byte, and a copy of release 1.1's with one pin moved must not. The case with a statement that the
# script does not know inside a pin must make the script fail and write nothing.
DROPIN := python3 scripts/dropin_abstract.py
DROPIN_RELEASE := signoff/release-1.6/hawkmoth_dropin.lef

.PHONY: dropin check-dropin release-sdc

dropin: $(foreach set,$(VIEW_SETS),$(VIEWS_ROOT)/$(set)/hawkmoth_dropin.lef)

$(VIEWS_ROOT)/%/hawkmoth_dropin.lef: $(GRADE_STAMP_DIR)/views_%.done scripts/dropin_abstract.py
	$(DROPIN) $(VIEWS_ROOT)/$*/hawkmoth.lef $@

check-dropin: tests/cases/dropin_unknown_statement.lef scripts/abstract_openings.py $(DROPIN_RELEASE)
	mkdir -p $(CASE_DIR)
	$(OPEN_ABSTRACT) signoff/release-1.1/hawkmoth_dropin.lef $(CASE_DIR)/dropin_release_1.1_opened.lef
	cmp $(CASE_DIR)/dropin_release_1.1_opened.lef $(DROPIN_RELEASE)
	echo "release 1.6's drop-in abstract is release 1.1's with the straps' ends opened"
	sed 's/^        RECT  270\.1 0 270\.4 1 ;$$/        RECT  271.02 0 271.32 1 ;/' \
	  signoff/release-1.1/hawkmoth_dropin.lef > $(CASE_DIR)/dropin_pin_moved.lef
	! cmp -s signoff/release-1.1/hawkmoth_dropin.lef $(CASE_DIR)/dropin_pin_moved.lef
	$(OPEN_ABSTRACT) $(CASE_DIR)/dropin_pin_moved.lef $(CASE_DIR)/dropin_pin_moved_opened.lef
	! cmp -s $(CASE_DIR)/dropin_pin_moved_opened.lef $(DROPIN_RELEASE)
	echo "a drop-in abstract with a pin moved refused"
	rm -f $(CASE_DIR)/dropin_unknown_statement.lef
	status=0; $(DROPIN) tests/cases/dropin_unknown_statement.lef $(CASE_DIR)/dropin_unknown_statement.lef \
	  > $(CASE_DIR)/dropin_unknown_statement.out 2>&1 || status=$$?; \
	cat $(CASE_DIR)/dropin_unknown_statement.out; \
	if [ $$status -ne 1 ] || [ -e $(CASE_DIR)/dropin_unknown_statement.lef ] || \
	   ! grep -q 'unknown statement SUPPLYSENSITIVITY in PIN pclk' $(CASE_DIR)/dropin_unknown_statement.out; then \
	  echo "the drop-in step did not refuse the unknown statement (exit $$status)"; exit 1; \
	fi
	echo "unknown statement refused"

# the model comparison on small tables
# The good pair must pass. The model table with one port 20 ps optimistic, the one without the rows of a port, the
# good pair read against a context with a port that neither table holds, and the good pair read with a list of
# free ports that leaves out its free port must make the comparison fail with the lines given and no other, and a
# model table with a line that is not parsed must stop it without a table written.
CONTEXT_CASE := $(CASE_DIR)/context
COMPARE_CONTEXT := python3 scripts/compare_context.py --out
OPTIMISTIC := FAIL  tap_rgb[3] setup: model optimistic by 0.0200 ns (flat 2.9127, model 2.9327)
MISSING := FAIL  fail_vec[2] max: in the flat table and not in the model table (flat 5.2140, model none)
UNLISTED_PORT := FAIL  irq max: a port of the context in neither table
BUDGET_DROPPED := FAIL  scan_in[0] setup: free in a table, where a budget is expected

# a case: its name, the model table, the number of FAIL lines and the line that the comparison must print
define context_case
	status=0; $(COMPARE_CONTEXT) $(CONTEXT_CASE)/$(1).txt tests/cases/context_flat.tsv $(2) \
	  > $(CONTEXT_CASE)/$(1).out 2>&1 || status=$$?; \
	grep -E '^FAIL|^compare_context' $(CONTEXT_CASE)/$(1).out || true; \
	if [ $$status -ne 1 ] || ! grep -qxF '$(4)' $(CONTEXT_CASE)/$(1).out || \
	   [ $$(grep -c '^FAIL' $(CONTEXT_CASE)/$(1).out) -ne $(3) ]; then \
	  echo "the model comparison did not refuse the $(1) table (exit $$status)"; exit 1; \
	fi
endef

.PHONY: context-cases
context-cases: scripts/compare_context.py tests/cases/context_flat.tsv tests/cases/context_model.tsv \
  tests/cases/context_model_optimistic.tsv tests/cases/context_model_missing.tsv tests/cases/context_ports.v
	rm -rf $(CONTEXT_CASE)
	mkdir -p $(CONTEXT_CASE)
	$(COMPARE_CONTEXT) $(CONTEXT_CASE)/good.txt tests/cases/context_flat.tsv tests/cases/context_model.tsv \
	  > $(CONTEXT_CASE)/good.out 2>&1 || { cat $(CONTEXT_CASE)/good.out; exit 1; }
	grep -qx 'PASS  base slow func' $(CONTEXT_CASE)/good.out
	$(call context_case,optimistic,tests/cases/context_model_optimistic.tsv,1,$(OPTIMISTIC))
	$(call context_case,missing,tests/cases/context_model_missing.tsv,2,$(MISSING))
	$(call context_case,unlisted,tests/cases/context_model.tsv --ports tests/cases/context_ports.v --clock pclk \
	  --clock rclk,2,$(UNLISTED_PORT))
	$(call context_case,budget_dropped,tests/cases/context_model.tsv --free 'reg_addr[1]',2,$(BUDGET_DROPPED))
	sed 's/^fault_strobe\tmax\t/fault_strobe max\t/' tests/cases/context_model.tsv > $(CONTEXT_CASE)/unparsed.tsv
	! cmp -s tests/cases/context_model.tsv $(CONTEXT_CASE)/unparsed.tsv
	status=0; $(COMPARE_CONTEXT) $(CONTEXT_CASE)/unparsed.txt tests/cases/context_flat.tsv \
	  $(CONTEXT_CASE)/unparsed.tsv > $(CONTEXT_CASE)/unparsed.out 2>&1 || status=$$?; \
	cat $(CONTEXT_CASE)/unparsed.out; \
	if [ $$status -ne 2 ] || [ -e $(CONTEXT_CASE)/unparsed.txt ] || \
	   ! grep -qF '$(CONTEXT_CASE)/unparsed.tsv:10: PORT, CHECK and VALUE separated by tabs expected' \
	     $(CONTEXT_CASE)/unparsed.out; then \
	  echo "the model comparison took a line that it could not parse (exit $$status)"; exit 1; \
	fi
	echo "optimistic port, missing port, port in neither table, budget dropped and unparsed line refused"

# the 88.8 MHz grade's written constraints against release 1.1's
# Only the comment lines that name the router, its version and the libraries are left out. The port delays
# take the register nearest the mean clock arrival as reference, and that register's name is the layout's, not
# a constraint: release 1.4's base is laid out anew from the RTL with the revision strap, so the names are listed
# apart and every other word must be equal. The copy with one output delay at 45% of the period must make it
# fail. Only the 88.8 MHz grade has a release to compare with.
RELEASE_DIR := signoff/release-1.1
RELEASE_SDC := python3 scripts/release_sdc.py compare

release-sdc: $(STAMP_DIR)/views_base.done
	test "$(GRADE)" = 88.8 || { echo "release 1.1 has the 88.8 MHz grade alone: make release-sdc GRADE=88.8"; exit 1; }
	status=0; \
	for mode in func shift; do \
	  $(RELEASE_SDC) $(RELEASE_DIR)/hawkmoth_$$mode.sdc $(VIEWS_ROOT)/base/hawkmoth_$$mode.sdc || status=1; \
	done; \
	exit $$status
	mkdir -p $(CASE_DIR)
	python3 tests/cases/sdc_port_delay.py $(VIEWS_ROOT)/base/hawkmoth_func.sdc $(CASE_DIR)/sdc_port_delay.sdc
	status=0; $(RELEASE_SDC) $(RELEASE_DIR)/hawkmoth_func.sdc $(CASE_DIR)/sdc_port_delay.sdc \
	  > $(CASE_DIR)/sdc_port_delay.out 2>&1 || status=$$?; \
	cat $(CASE_DIR)/sdc_port_delay.out; \
	if [ $$status -ne 1 ] || ! grep -q '^  written  [0-9]*: set_output_delay 5.0670 ' $(CASE_DIR)/sdc_port_delay.out; then \
	  echo "the comparison did not refuse the changed port delay (exit $$status)"; exit 1; \
	fi
	echo "changed port delay refused"

# both grades of every revision from a clean checkout to GDS and views, then the whole sign-off of each and the
# project's own checks on every layout
# The stages that both grades share are built first, then each grade's layouts, sign-off and checks run side by
# side, each with its output prefixed by its grade. Each check runs even where an earlier one fails, and the
# target fails at the end if any did. The sign-off runs at the release bars. A change that moves the recorded
# figures needs a run of its own with SIGNOFF_ARGS=--record, which renews runs/signoff.csv. The 88.8 MHz grade's
# written constraints are then compared with release 1.1's.
ECO_CONFIG := signoff/hawkmoth_eco$(G).toml
FIX_CONFIG := signoff/hawkmoth_fix$(G).toml
ECO_FIX_CONFIG := signoff/hawkmoth_eco_fix$(G).toml
SIGNOFF_ARGS ?= --release

.PHONY: signoff-grade

signoff: $(SYNTH_NETLIST) macro-views eco-rtl $(ECO_NETLIST) $(ECO_POINTS) $(if $(filter 1,$(FIX_88.8) $(FIX_100)),fix-rtl \
  eco-fix-rtl $(FIX_NETLIST) $(ECO_FIX_NETLIST) $(FIX_POINTS) $(ECO_FIX_POINTS))
	status=0; pids=(); \
	for grade in 88.8 100; do \
	  ( $(MAKE) --no-print-directory signoff-grade GRADE=$$grade 2>&1 | sed -u "s/^/[$$grade] /" ) & pids+=($$!); \
	done; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	$(MAKE) --no-print-directory release-sdc GRADE=88.8 2>&1 | sed -u "s/^/[88.8] /" || status=1; \
	exit $$status

# one grade: its layouts and views, the sign-off of both revisions, the own checks and the views' checks in a
# chip's context
signoff-grade: final eco-layout $(if $(filter 1,$(FIX)),fix-layout eco-fix-layout) views-grade dropin
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full$(G) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/eco$(G) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory reset-xcheck-netlists || status=1; \
	$(MAKE) --no-print-directory memory-clock-check || status=1; \
	$(MAKE) --no-print-directory memory-clock-netlists || status=1; \
	if [ "$(GRADE)" = 100 ]; then $(MAKE) --no-print-directory phase-check || status=1; fi; \
	if [ "$(GRADE)" = 88.8 ]; then $(MAKE) --no-print-directory lane-port-search || status=1; fi; \
	if [ "$(GRADE)" = 88.8 ]; then $(MAKE) --no-print-directory lane-mutants || status=1; fi; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory read-registers READ_REGISTERS_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco-frozen || status=1; \
	$(MAKE) --no-print-directory eco-cones-check || status=1; \
	$(MAKE) --no-print-directory check-dropin || status=1; \
	$(MAKE) --no-print-directory read-registers READ_REGISTERS_DEF=$(ECO_DEF) || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory eco-check-spares || status=1; \
	$(MAKE) --no-print-directory check-spares-cases || status=1; \
	$(MAKE) --no-print-directory mask-diff || status=1; \
	$(MAKE) --no-print-directory mask-diff-cases || status=1; \
	$(MAKE) --no-print-directory endpoint-compare || status=1; \
	$(MAKE) --no-print-directory endpoint-compare-cases || status=1; \
	$(MAKE) --no-print-directory check-strap || status=1; \
	$(MAKE) --no-print-directory check-strap-final || status=1; \
	$(MAKE) --no-print-directory check-strap-cases || status=1; \
	$(MAKE) --no-print-directory spare-mix-cases || status=1; \
	$(MAKE) --no-print-directory check-spare-step-cases || status=1; \
	$(MAKE) --no-print-directory context-timing || status=1; \
	$(MAKE) --no-print-directory context-cases || status=1; \
	$(MAKE) --no-print-directory context-insertion-cases || status=1; \
	$(MAKE) --no-print-directory parent-layout || status=1; \
	$(MAKE) --no-print-directory parent-cases || status=1; \
	$(MAKE) --no-print-directory revision-bench || status=1; \
	$(MAKE) --no-print-directory memory-word-case || status=1; \
	$(if $(filter 1,$(FIX)),$(call fix_checks_signoff)) \
	$(MAKE) --no-print-directory spef-check || status=1; \
	$(MAKE) --no-print-directory spef-check-cases || status=1; \
	exit $$status

# the fix revisions' sign-off and checks, with FIX=1
fix_checks_signoff = signoff run $(FIX_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/fix$(G) $(SIGNOFF_ARGS) || status=1; \
  signoff run $(ECO_FIX_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/eco_fix$(G) $(SIGNOFF_ARGS) || status=1; \
  $(call fix_check_runs,fix) $(call fix_check_runs,eco-fix) \
  $(MAKE) --no-print-directory eco-fix-drivers || status=1; \
  $(MAKE) --no-print-directory fix-endpoint-cases || status=1; \
  $(MAKE) --no-print-directory fix-spares-case || status=1; \
  $(MAKE) --no-print-directory fix-held-case || status=1; \
  $(MAKE) --no-print-directory trial-net-case || status=1; \
  $(MAKE) --no-print-directory check-drivers-case || status=1;

# the folders that each grade has, the 100 MHz grade's with the suffix _100
GRADE_DIRS := flow stamps cases views_trial eco_flow scan_shift eco_scan_shift memory_clock memory_clock_netlists \
  phase_check reset_xcheck reset_xcheck_netlists spares mask_diff endpoints strap spare_trial parent fix_flow eco_fix_flow \
  fix_scan_shift eco_fix_scan_shift spef_check

clean:
	rm -rf build/synth build/macros build/signoff build/stamps build/views build/context build/lane_port_search $(ECO_RTL_DIR) $(ECO_SYNTH_DIR) \
	  $(ECO_DIFF_DIR) build/fix_rtl build/fix_synth build/fix_diff build/eco_fix_rtl build/eco_fix_synth build/eco_fix_diff \
	  $(TOOL_BUILD_DIRS) $(foreach d,$(GRADE_DIRS),build/$(d) build/$(d)_100)
