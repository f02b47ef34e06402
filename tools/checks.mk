# own checks that run the simulator

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
POPPY_MODELS := -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v -v $(SRAM_VERILOG)
XCHECK_DIR := build/reset_xcheck$(G)

# four-state reset check: no control output unknown after reset, on the RTL, and seen to fail on a planted bug
.PHONY: reset-xcheck
reset-xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)/planted
	poppy sim $(POPPY_MODELS) --top reset_xcheck_tb tb/reset_xcheck_tb.sv $(RTL_FILES) \
	  > $(XCHECK_DIR)/rtl.log 2>&1 || { grep -E "ERROR|FAIL" $(XCHECK_DIR)/rtl.log | head -n 5; exit 1; }
	grep -x "XCHECK PASS" $(XCHECK_DIR)/rtl.log
	cp -r rtl $(XCHECK_DIR)/planted/rtl
	patch -s -d $(XCHECK_DIR)/planted -p1 < tests/cases/fail_vec_without_reset.patch
	if poppy sim $(POPPY_MODELS) --top reset_xcheck_tb tb/reset_xcheck_tb.sv $(XCHECK_DIR)/planted/rtl/*.sv \
	  > $(XCHECK_DIR)/planted.log 2>&1; then echo "reset check passed a design without the fail_vec reset"; exit 1; fi
	grep -q "XCHECK FAIL" $(XCHECK_DIR)/planted.log
	echo "reset check fails on the planted bug, as it must"

# four-state reset check on the final netlists of both revisions, and seen to fail on a netlist whose fail_vec[0]
# flop lost its reset
# Every flop of the netlist starts unknown in the cell models. The layout gates the scan outputs with scan_mode, so
# they read 0 in functional mode as in the RTL.
XCHECK_NETLIST_DIR := build/reset_xcheck_netlists$(G)
XCHECK_NETLIST ?= $(FINAL_NETLIST)
XCHECK_ECO_NETLIST ?= $(ECO_FINAL_NETLIST)
XCHECK_NETLIST_BENCH = poppy sim $(POPPY_MODELS) -nospecify --threads 4 --top reset_xcheck_tb tb/reset_xcheck_tb.sv \
  $(1) > $(2) 2>&1

# run of one netlist, with its verdict and time
# A run passes only with exit 0, no XCHECK FAIL and XCHECK PASS as its last verdict, and a missing netlist fails.
xcheck_netlist = \
  log=$(XCHECK_NETLIST_DIR)/$(1).log; \
  start=$$SECONDS; \
  if [ ! -s "$(2)" ]; then echo "$(1): no netlist $(2)"; failed=1; else \
    code=0; \
    $(call XCHECK_NETLIST_BENCH,$(2),$$log) || code=$$?; \
    verdict=$$(grep -E '^XCHECK (PASS|FAIL)' $$log | tail -n 1) || true; \
    if [ $$code -eq 0 ] && [ "$$verdict" = "XCHECK PASS" ] && ! grep -q '^XCHECK FAIL' $$log; then \
      echo "$(1): XCHECK PASS on $(2), $$((SECONDS - start)) s"; \
    else \
      echo "$(1): $${verdict:-no verdict}, exit $$code, on $(2), $$((SECONDS - start)) s"; \
      { grep -m 2 -E '^ERROR|error' $$log || true; } | sed 's/^/  /'; \
      failed=1; \
    fi; \
  fi

.PHONY: reset-xcheck-netlists
reset-xcheck-netlists:
	rm -rf $(XCHECK_NETLIST_DIR)
	mkdir -p $(XCHECK_NETLIST_DIR)
	failed=0; \
	$(call xcheck_netlist,base,$(XCHECK_NETLIST)); \
	$(call xcheck_netlist,eco,$(XCHECK_ECO_NETLIST)); \
	$(if $(filter 1,$(FIX)),$(call xcheck_netlist,fix,$(FIX_RESULTS)/6_final.v);) \
	$(if $(filter 1,$(FIX)),$(call xcheck_netlist,eco_fix,$(ECO_FIX_RESULTS)/6_final.v);) \
	exit $$failed
	python3 tests/cases/fail_vec_reset_cut_netlist.py $(XCHECK_NETLIST) $(XCHECK_NETLIST_DIR)/cut.v
	if $(call XCHECK_NETLIST_BENCH,$(XCHECK_NETLIST_DIR)/cut.v,$(XCHECK_NETLIST_DIR)/cut.log); then \
	  echo "reset check passed a netlist without the fail_vec[0] reset"; exit 1; \
	fi
	grep -m 1 -E "fail_vec [01]*x irq" $(XCHECK_NETLIST_DIR)/cut.log
	grep -x "XCHECK FAIL: [1-9][0-9]* unknown outputs" $(XCHECK_NETLIST_DIR)/cut.log
	echo "reset check fails on the netlist without the fail_vec[0] reset, as it must"

# testbench's normal run on the RTL from a random start state, and seen to fail on the planted bug
# The design's flip-flops and memories start from values drawn with a fixed seed, so that every landing draws the
# same state and a reset that clears too little fails at once. The testbench itself starts in four states.
RANDOM_START_DIR := build/random_start
RANDOM_START_SEED := 7
DESIGN_DESCRIPTION := design$(G).json
design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_DESCRIPTION)"))$(1); \
  print(" ".join(value) if isinstance(value, list) else value)')
BENCH_TOP = $(call design_field,["bench"]["top"])
BENCH_FILES = $(call design_field,["bench"]["files"])
BENCH_TIMESCALE = $(call design_field,["bench"]["timescale"])
BENCH_PERIOD = $(call design_field,["clocks"][0]["period_ns"])
RANDOM_START = poppy sim $(POPPY_MODELS) --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) \
  --two-state=random:$(RANDOM_START_SEED) --two-state-module hawkmoth $(BENCH_FILES) +test=normal +period_ns=$(BENCH_PERIOD)

.PHONY: random-start
random-start:
	rm -rf $(RANDOM_START_DIR)
	mkdir -p $(RANDOM_START_DIR)/planted
	test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(BENCH_TIMESCALE)" -a -n "$(BENCH_PERIOD)"
	echo "random start state, seed $(RANDOM_START_SEED)" | tee $(RANDOM_START_DIR)/rtl.log
	$(RANDOM_START) $(RTL_FILES) >> $(RANDOM_START_DIR)/rtl.log 2> $(RANDOM_START_DIR)/rtl.err || \
	  { grep -E "ERROR|FAIL|error" $(RANDOM_START_DIR)/rtl.log $(RANDOM_START_DIR)/rtl.err | head -n 5; exit 1; }
	! grep -q "BENCH FAIL" $(RANDOM_START_DIR)/rtl.log
	tail -n 1 $(RANDOM_START_DIR)/rtl.log | grep -x "BENCH PASS"
	cp -r rtl $(RANDOM_START_DIR)/planted/rtl
	patch -s -d $(RANDOM_START_DIR)/planted -p1 < tests/cases/fail_vec_without_reset.patch
	echo "random start state, seed $(RANDOM_START_SEED)" > $(RANDOM_START_DIR)/planted.log
	if $(RANDOM_START) $(RANDOM_START_DIR)/planted/rtl/*.sv >> $(RANDOM_START_DIR)/planted.log \
	  2> $(RANDOM_START_DIR)/planted.err; then echo "random start passed a design without the fail_vec reset"; exit 1; fi
	grep -q "BENCH FAIL" $(RANDOM_START_DIR)/planted.log
	echo "random start fails on the planted bug, as it must"

# memory port clocks rise again at the edge after every access on four bench runs, and the check is seen to
# fail on a read port left open, which the testbench's own checks pass
MEMORY_CLOCK_DIR := build/memory_clock$(G)
MEMORY_CLOCK_RUNS := normal frames workload reset_pclk
MEMORY_CLOCK_BENCH = poppy sim $(POPPY_MODELS) --threads 4 --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) \
  $(or $(4),$(BENCH_FILES)) tests/cases/memory_clock_monitor.sv $(1) +test=$(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1

.PHONY: memory-clock-check
memory-clock-check:
	rm -rf $(MEMORY_CLOCK_DIR)
	mkdir -p $(MEMORY_CLOCK_DIR)/open
	test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(BENCH_TIMESCALE)" -a -n "$(BENCH_PERIOD)"
	for run in $(MEMORY_CLOCK_RUNS); do \
	  $(call MEMORY_CLOCK_BENCH,$(RTL_FILES),$$run,$(MEMORY_CLOCK_DIR)/$$run.log) || \
	    { grep -E "ERROR|FAIL|error" $(MEMORY_CLOCK_DIR)/$$run.log | head -n 5; exit 1; }; \
	  if grep -q "BENCH FAIL" $(MEMORY_CLOCK_DIR)/$$run.log; then exit 1; fi; \
	  grep -qx "BENCH PASS" $(MEMORY_CLOCK_DIR)/$$run.log; \
	  grep -x "MEMORY CLOCK PASS: [1-9][0-9]* closing edges seen on [1-9][0-9]* ports" \
	    $(MEMORY_CLOCK_DIR)/$$run.log | sed "s/^/$$run: /"; \
	done
	cp -r rtl $(MEMORY_CLOCK_DIR)/open/rtl
	patch -s -d $(MEMORY_CLOCK_DIR)/open -p1 < tests/cases/memory_clock_open.patch
	if $(call MEMORY_CLOCK_BENCH,$(MEMORY_CLOCK_DIR)/open/rtl/*.sv,normal,$(MEMORY_CLOCK_DIR)/open.log); then \
	  echo "memory clock check passed a read port left open"; exit 1; \
	fi
	grep -qx "BENCH PASS" $(MEMORY_CLOCK_DIR)/open.log
	grep -m 1 "read port clock missed the closing edge" $(MEMORY_CLOCK_DIR)/open.log
	grep -o "MEMORY CLOCK FAIL.*" $(MEMORY_CLOCK_DIR)/open.log
	echo "memory clock check fails on the port left open, as it must"

# memory clock monitor on the final netlists of both revisions, and seen to fail on a netlist whose read port clock
# runs only in a cycle with a read
# The flat netlist has no hm_sram, so the monitor's own binds find no target there. It keeps each memory's instance
# and pins, so every monitor binds into the top instead and takes its port clock and select at the memory's pins.
# The pclk port stands in for the clock at the gates, because the cell models have no delay.
MEMORY_NETLIST_DIR := build/memory_clock_netlists$(G)
MEMORY_NETLIST ?= $(FINAL_NETLIST)
MEMORY_ECO_NETLIST ?= $(ECO_FINAL_NETLIST)
MEMORY_CELL := sky130_sram_2kbyte_1rw1r_32x512_8

MEMORY_MONITOR_BIND := bind hawkmoth memory_clock_monitor \#(.PORT ("%s")) %s_%s_clock_monitor  (.clk (pclk), \
  .port_clock (%s .clk%s), .select (!%s .csb%s));\n
memory_monitor_binds = sed -nE 's/^ *$(MEMORY_CELL) +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$$]*) .*/\1/p' $(1) | \
  while read -r memory; do \
    for port in 0 1; do \
      kind=$$([ $$port -eq 0 ] && echo write || echo read); \
      printf '$(MEMORY_MONITOR_BIND)' $$kind "$$memory" $$kind "$$memory" $$port "$$memory" $$port; \
    done; \
  done > $(2)

# bench runs of one netlist, where every port of every memory must see its closing edges
# Arguments: the revision, its netlist, and the bench's files where the locked bench does not know its ID.
define memory_clock_netlist
	test -s $(2) || { echo "$(1): no netlist $(2)"; exit 1; }
	$(call memory_monitor_binds,$(2),$(MEMORY_NETLIST_DIR)/$(1)_monitors.sv)
	ports=$$(grep -c '^bind' $(MEMORY_NETLIST_DIR)/$(1)_monitors.sv || true); \
	test "$$ports" -gt 0 || { echo "$(1): no memory in $(2)"; exit 1; }; \
	echo "$(1): $$ports memory ports in $(2)"; \
	for run in $(MEMORY_CLOCK_RUNS); do \
	  log=$(MEMORY_NETLIST_DIR)/$(1)_$$run.log; \
	  start=$$SECONDS; \
	  $(call MEMORY_CLOCK_BENCH,-nospecify $(2) $(MEMORY_NETLIST_DIR)/$(1)_monitors.sv,$$run,$$log,$(3)) || \
	    { grep -E "ERROR|FAIL|error" $$log | head -n 5; exit 1; }; \
	  if grep -q "BENCH FAIL" $$log; then exit 1; fi; \
	  grep -qx "BENCH PASS" $$log; \
	  result=$$(grep -x "MEMORY CLOCK PASS: [1-9][0-9]* closing edges seen on $$ports ports" $$log) || \
	    { echo "$(1) $$run: not every port seen"; grep "MEMORY CLOCK" $$log; exit 1; }; \
	  echo "$(1) $$run: $$result, $$((SECONDS - start)) s"; \
	done
endef

# The locked bench refuses the ID of revisions 0x03 and 0x04, so their netlists run their revision's copy.
.PHONY: memory-clock-netlists
memory-clock-netlists: $(if $(filter 1,$(FIX)),$(STAMP_DIR)/fix_bench.done $(STAMP_DIR)/eco_fix_bench.done)
	rm -rf $(MEMORY_NETLIST_DIR)
	mkdir -p $(MEMORY_NETLIST_DIR)
	test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(BENCH_TIMESCALE)" -a -n "$(BENCH_PERIOD)"
	$(call memory_clock_netlist,base,$(MEMORY_NETLIST))
	$(call memory_clock_netlist,eco,$(MEMORY_ECO_NETLIST))
	$(if $(filter 1,$(FIX)),$(call memory_clock_netlist,fix,$(FIX_RESULTS)/6_final.v,$(call bench_copy,fix)))
	$(if $(filter 1,$(FIX)),$(call memory_clock_netlist,eco_fix,$(ECO_FIX_RESULTS)/6_final.v,$(call bench_copy,eco_fix)))
	python3 tests/cases/memory_clock_open_netlist.py $(MEMORY_NETLIST) $(MEMORY_NETLIST_DIR)/open.v
	open="-nospecify $(MEMORY_NETLIST_DIR)/open.v $(MEMORY_NETLIST_DIR)/base_monitors.sv"; \
	if $(call MEMORY_CLOCK_BENCH,$$open,normal,$(MEMORY_NETLIST_DIR)/open.log); then \
	  echo "memory clock check passed a netlist with a read port left open"; exit 1; \
	fi
	grep -qx "BENCH PASS" $(MEMORY_NETLIST_DIR)/open.log
	grep -m 1 "read port clock missed the closing edge" $(MEMORY_NETLIST_DIR)/open.log
	grep -o "MEMORY CLOCK FAIL.*" $(MEMORY_NETLIST_DIR)/open.log
	echo "memory clock check fails on the netlist with the port left open, as it must"

# bench runs registers, reset_pclk and reset_rclk at a pixel clock period of 10.07 ns on the RTL and final netlist
# of both revisions, and seen to fail on a register port whose ready flag misses the pclk reset
# The testbench holds rclk at 20 ns, exactly twice 10 ns, so at the 100 MHz period every rclk edge meets pclk at
# one phase. At 10.07 ns the phase moves 0.14 ns each rclk cycle and passes through every offset within a run.
PHASE_DIR := build/phase_check$(G)
PHASE_PERIOD := 10.07
PHASE_RUNS := registers reset_pclk reset_rclk
PHASE_NETLIST ?= $(FINAL_NETLIST)
PHASE_ECO_NETLIST ?= $(ECO_FINAL_NETLIST)
PHASE_BENCH = poppy sim $(POPPY_MODELS) --threads 4 --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(BENCH_FILES) \
  $(1) +test=$(2) +period_ns=$(PHASE_PERIOD) > $(3) 2>&1

# runs of one design, each with its verdict and time
# A run passes only with exit 0, no BENCH FAIL and BENCH PASS as its last verdict, and a missing netlist fails.
phase_runs = \
  if [ -n "$(3)" ] && [ ! -s "$(3)" ]; then echo "$(1): no netlist $(3)"; failed=1; else \
  for run in $(PHASE_RUNS); do \
    log=$(PHASE_DIR)/$(1)_$$run.log; \
    start=$$SECONDS; \
    code=0; \
    $(call PHASE_BENCH,$(2),$$run,$$log) || code=$$?; \
    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1) || true; \
    checks=$$(sed -nE "s/^run $$run: ([0-9]+ checks, [0-9]+ errors).*/\1/p" $$log); \
    if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
      echo "$(1) $$run: BENCH PASS, $$checks, $$((SECONDS - start)) s"; \
    else \
      echo "$(1) $$run: $${verdict:-no verdict}, exit $$code, $${checks:-no summary}, $$((SECONDS - start)) s"; \
      { grep -m 2 -E '^ERROR|error' $$log || true; } | sed 's/^/  /'; \
      failed=1; \
    fi; \
  done; fi

.PHONY: phase-check
phase-check: eco-rtl
	rm -rf $(PHASE_DIR)
	mkdir -p $(PHASE_DIR)/planted
	test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(BENCH_TIMESCALE)"
	failed=0; \
	$(call phase_runs,rtl,$(RTL_FILES)); \
	$(call phase_runs,eco_rtl,$(ECO_RTL_FILES)); \
	$(call phase_runs,netlist,-nospecify $(PHASE_NETLIST),$(PHASE_NETLIST)); \
	$(call phase_runs,eco_netlist,-nospecify $(PHASE_ECO_NETLIST),$(PHASE_ECO_NETLIST)); \
	exit $$failed
	cp -r rtl $(PHASE_DIR)/planted/rtl
	patch -s -d $(PHASE_DIR)/planted -p1 < tests/cases/ready_without_pclk_reset.patch
	failed=0; \
	$(call phase_runs,planted,$(PHASE_DIR)/planted/rtl/*.sv); \
	if [ $$failed -eq 0 ]; then \
	  echo "phase check passed a register port whose ready flag misses the pclk reset"; exit 1; \
	fi
	grep -q '^BENCH FAIL' $(PHASE_DIR)/planted_*.log
	echo "phase check fails on the planted bug, as it must"

# scan shift through every chain of the placed netlist, and seen to fail with one scan input cut
SCAN_DIR := build/scan_shift$(G)
SCAN_NETLIST ?= $(PLACED_NETLIST)

.PHONY: scan-shift
scan-shift: place
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	poppy sim $(POPPY_MODELS) -nospecify --threads 4 --top scan_shift_tb tb/scan_shift_tb.sv $(SCAN_NETLIST) \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { grep -E "ERROR|FAIL" $(SCAN_DIR)/netlist.log | head -n 5; exit 1; }
	grep -E "^chain|^SCAN" $(SCAN_DIR)/netlist.log
	grep -qx "SCAN PASS" $(SCAN_DIR)/netlist.log
	sed '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' $(SCAN_NETLIST) > $(SCAN_DIR)/cut.v
	if poppy sim $(POPPY_MODELS) -nospecify --threads 4 --top scan_shift_tb tb/scan_shift_tb.sv $(SCAN_DIR)/cut.v \
	  > $(SCAN_DIR)/cut.log 2>&1; then echo "scan shift passed a netlist with a cut chain"; exit 1; fi
	grep -q "SCAN FAIL" $(SCAN_DIR)/cut.log
	echo "scan shift fails on the cut chain, as it must"

# mutants of the ECO's edge compare
# Each mutant of tests/cases/eco_compare_mutants.txt is applied to a copy of the patched RTL, and bench run eco must
# end with BENCH FAIL on it; the patched RTL itself must pass the same run first.
ECO_MUTANTS_DIR := build/eco_mutants
ECO_MUTANTS := tests/cases/eco_compare_mutants.txt
ECO_BENCH_RUN = poppy sim $(POPPY_MODELS) --timescale 1ns/1ps --top hawkmoth_tb tb/hm_model_pkg.sv tb/hm_scene_pkg.sv \
  tb/hawkmoth_tb.sv $(1)/*.sv +test=eco +period_ns=11.26 > $(2) 2>&1

.PHONY: eco-mutants
eco-mutants: eco-rtl
	rm -rf $(ECO_MUTANTS_DIR)
	mkdir -p $(ECO_MUTANTS_DIR)
	$(call ECO_BENCH_RUN,$(ECO_RTL_DIR)/rtl,$(ECO_MUTANTS_DIR)/patched.log) || \
	  { grep -E "ERROR|FAIL|error" $(ECO_MUTANTS_DIR)/patched.log | head -n 5; exit 1; }
	grep -q "^BENCH PASS" $(ECO_MUTANTS_DIR)/patched.log
	! grep -q "^BENCH FAIL" $(ECO_MUTANTS_DIR)/patched.log
	echo "patched RTL: BENCH PASS"
	status=0; caught=0; count=0; \
	while IFS=$$'\t' read -r name substitution; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  mkdir -p $(ECO_MUTANTS_DIR)/$$name; \
	  cp $(ECO_RTL_DIR)/rtl/*.sv $(ECO_MUTANTS_DIR)/$$name/; \
	  perl -0pi -e "$$substitution" $(ECO_MUTANTS_DIR)/$$name/hm_checker.sv; \
	  if cmp -s $(ECO_MUTANTS_DIR)/$$name/hm_checker.sv $(ECO_RTL_DIR)/rtl/hm_checker.sv; then \
	    echo "$$name: the substitution changes nothing"; status=1; continue; \
	  fi; \
	  $(call ECO_BENCH_RUN,$(ECO_MUTANTS_DIR)/$$name,$(ECO_MUTANTS_DIR)/$$name.log) || true; \
	  if grep -q "^BENCH FAIL" $(ECO_MUTANTS_DIR)/$$name.log; then \
	    echo "$$name: caught"; caught=$$((caught + 1)); \
	  elif grep -q "^BENCH PASS" $(ECO_MUTANTS_DIR)/$$name.log; then \
	    echo "$$name: survived"; status=1; \
	  else \
	    echo "$$name: the run ended without a verdict"; status=1; \
	  fi; \
	done < $(ECO_MUTANTS); \
	echo "$$caught of $$count mutants caught"; \
	test $$count -gt 0; \
	exit $$status

# setup and hold slack of every endpoint of the base and the ECO layout in both modes, the base held to each
# endpoint's setup loss in the ECO plus a margin, and the ECO to a hold slack of 0
# The spares that the ECO connects load nets of the base, so the ECO costs slack on endpoints that it does not
# drive. Setup is read at the slow corner on each layout's slow parasitics, and the ECO's own registers are held
# to a setup slack of 0 instead. Hold is read at the fast corner on the fast parasitics, with the memory's
# typical view, and the endpoints whose hold slack fell are listed.
ENDPOINT_DIR := build/endpoints$(G)
ENDPOINT_MARGIN := 0.050
ENDPOINT_MODES := func shift
ENDPOINT_COMPARE := python3 scripts/endpoint_compare.py
TOOL_BUILD_DIRS += build/endpoints build/endpoints_100 build/endpoint_cases build/endpoints_fix build/endpoints_fix_100 \
  build/endpoints_eco_fix build/endpoints_eco_fix_100

# corner of each check, and the suffix of its tables
ENDPOINT_CORNER_setup := slow
ENDPOINT_CORNER_hold := fast
ENDPOINT_LIBS_slow = $(CELL_LIB) $(MACRO_LIB)
ENDPOINT_LIBS_fast = $(FAST_CELL_LIB) $(MACRO_LIB)
ENDPOINT_SUFFIX_setup :=
ENDPOINT_SUFFIX_hold := _hold

# table of one layout in one mode for one check
# Arguments: the revision, its results folder, the mode, the check and the output folder. Each table is written in a session of
# its own, because a session that holds the views of both corners mixes them. A constraint that matches nothing
# is only a warning of the timer, so the session fails on any such warning but the count of nets without
# parasitics.
endpoint_table = \
  corner=$(ENDPOINT_CORNER_$(4)); \
  for input in $(2)/6_final.odb $(2)/6_final_$$corner.spef; do \
    test -s $$input || { echo "no $$input"; exit 1; }; \
  done; \
  name="$(1)_$(3)"$(ENDPOINT_SUFFIX_$(4)); \
  log=$(5)/$$name.log; \
  LIB_FILES="$(ENDPOINT_LIBS_$(ENDPOINT_CORNER_$(4)))" ODB_FILE=$(2)/6_final.odb SDC_FILE=constraints/$(3).sdc \
    SPEF_FILE=$(2)/6_final_$$corner.spef TABLE_FILE=$(5)/$$name.txt CHECK=$(4) CORNER=$$corner \
    laypnr -threads 4 -exit flow/endpoint_slack.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
  if grep -P '^\[WARNING STA-(?!3366\])' $$log; then exit 1; fi; \
  echo "$(1) $(3) $(4) at $$corner: $$(grep '^endpoints:' $$log)"

.PHONY: endpoint-compare endpoint-compare-cases

# one comparison of a revision with the layout that it starts from
# Arguments: the target, the revision's layout stamp, the output folder, the start's name and results folder, the
# revision's name and results folder, the revision's changed registers and the setup slack that they keep.
define endpoint_compare_rule
$(1): $(2)
	rm -rf $(3)
	mkdir -p $(3)
	for mode in $$(ENDPOINT_MODES); do \
	  $$(call endpoint_table,$(4),$(5),$$$$mode,setup,$(3)); \
	  $$(call endpoint_table,$(6),$(7),$$$$mode,setup,$(3)); \
	  $$(call endpoint_table,$(4),$(5),$$$$mode,hold,$(3)); \
	  $$(call endpoint_table,$(6),$(7),$$$$mode,hold,$(3)); \
	done
	failed=0; \
	for mode in $$(ENDPOINT_MODES); do \
	  status=0; \
	  $$(ENDPOINT_COMPARE) $(3)/$(4)_$$$$mode.txt $(3)/$(6)_$$$$mode.txt --changed $(8) \
	    --margin $$(ENDPOINT_MARGIN) --changed-margin $(9) --out $(3)/compare_$$$$mode.txt > $(3)/compare_$$$$mode.out 2>&1 || \
	    status=$$$$?; \
	  grep -E '^(endpoints with a loss|worst ECO slack)' $(3)/compare_$$$$mode.out | sed "s/^/$$$$mode: /"; \
	  echo "$$$$mode: $$$$(tail -n 1 $(3)/compare_$$$$mode.out)"; \
	  if [ $$$$status -ne 0 ]; then failed=1; fi; \
	  status=0; \
	  $$(ENDPOINT_COMPARE) $(3)/$(4)_$$$${mode}_hold.txt $(3)/$(6)_$$$${mode}_hold.txt --check hold \
	    --changed $(8) --out $(3)/compare_$$$${mode}_hold.txt \
	    > $(3)/compare_$$$${mode}_hold.out 2>&1 || status=$$$$?; \
	  grep -E '^(endpoints whose hold slack fell:|largest fall|worst ECO hold slack)' \
	    $(3)/compare_$$$${mode}_hold.out | sed "s/^/$$$$mode hold: /"; \
	  echo "$$$$mode hold: $$$$(tail -n 1 $(3)/compare_$$$${mode}_hold.out)"; \
	  if [ $$$$status -ne 0 ]; then failed=1; fi; \
	done; \
	exit $$$$failed
endef

# the ECO against the base, the fix against the base and the ECO with the fix against the fix
# The fix's registers keep 75 ps (FIX_SETUP_MARGIN), so that they still keep 50 ps as unchanged endpoints of the
# ECO with the fix, whose loads cost up to 23 ps on the base.
.PHONY: fix-endpoint-compare eco-fix-endpoint-compare
$(eval $(call endpoint_compare_rule,endpoint-compare,$(GRADE_STAMP_DIR)/eco_layout.done,$(ENDPOINT_DIR),base,$$(FLOW_RESULTS),eco,$$(ECO_RESULTS),$$(ECO_POINTS),0))
$(eval $(call endpoint_compare_rule,fix-endpoint-compare,$(GRADE_STAMP_DIR)/fix_layout.done,build/endpoints_fix$(G),base,$$(FLOW_RESULTS),fix,$$(FIX_RESULTS),$$(FIX_POINTS),$$(FIX_SETUP_MARGIN)))
$(eval $(call endpoint_compare_rule,eco-fix-endpoint-compare,$(GRADE_STAMP_DIR)/eco_fix_layout.done,build/endpoints_eco_fix$(G),fix,$$(FIX_RESULTS),eco_fix,$$(ECO_FIX_RESULTS),$$(ECO_FIX_POINTS),0))

# the fix's comparisons on their own tables
# In the fix's comparison a changed register at 60 ps must fail against its 75 ps. In the comparison of the ECO
# with the fix, a register that the fix changed is an endpoint like any other, and at 30 ps it must fail.
.PHONY: fix-endpoint-cases
fix-endpoint-cases:
	register=$$(sed -n '1s/:data$$//p' $(FIX_POINTS)); \
	test -n "$$register"; \
	for case in fix eco_fix; do \
	  if [ $$case = fix ]; then dir=build/endpoints_fix$(G); start=base; slack=0.0600; changed=$(FIX_POINTS); bar=$(FIX_SETUP_MARGIN); \
	  else dir=build/endpoints_eco_fix$(G); start=fix; slack=0.0300; changed=$(ECO_FIX_POINTS); bar=0; fi; \
	  test -s $$dir/$${case}_func.txt || { echo "no table $$dir/$${case}_func.txt: run make $(subst _,-,$$case)-endpoint-compare first"; exit 1; }; \
	  awk -v pin="$$register/D" -v slack=$$slack '$$1 == pin {$$4 = slack; found = 1} {print} END {exit !found}' \
	    $$dir/$${case}_func.txt > $$dir/$${case}_func_case.txt || { echo "$$register/D is not in $$dir/$${case}_func.txt"; exit 1; }; \
	  status=0; \
	  $(ENDPOINT_COMPARE) $$dir/$${start}_func.txt $$dir/$${case}_func_case.txt --changed $$changed --margin $(ENDPOINT_MARGIN) \
	    --changed-margin $$bar > $$dir/compare_case.out 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then tail -n 3 $$dir/compare_case.out; echo "$$case: $$register at $$slack ns passed (exit $$status)"; exit 1; fi; \
	  echo "$$case: $$register at $$slack ns: $$(tail -n 1 $$dir/compare_case.out)"; \
	done

# the comparison on small tables
# The setup tables as written must fail on access_rdata[20], whose base keeps 60 ps against a loss of 15 ps.
# With a loss of 5 ps there the comparison must pass, and it must fail on an ECO register below 0, on an endpoint
# missing from the ECO's table and on a slack that is not a number. The hold tables as written must pass and list
# the two endpoints whose slack fell. The hold comparison must fail on an ECO endpoint below 0 and on an ECO
# register that the ECO leaves untimed, and it must stop on a hold slack that is not a number, on a row without
# its slack, on an endpoint missing from the ECO's table and on setup tables.
ENDPOINT_CASES := build/endpoint_cases
ENDPOINT_CASE_BASE := tests/cases/endpoints_base.txt
ENDPOINT_CASE_ECO := tests/cases/endpoints_eco.txt
ENDPOINT_CASE_CHANGED := tests/cases/endpoints_changed.txt
ENDPOINT_CASE_BASE_HOLD := tests/cases/endpoints_base_hold.txt
ENDPOINT_CASE_ECO_HOLD := tests/cases/endpoints_eco_hold.txt

# a case: its name, the base and ECO tables, the exit status, the line that the comparison must print and
# further options
define endpoint_case
	status=0; $(ENDPOINT_COMPARE) $(2) $(3) --changed $(ENDPOINT_CASE_CHANGED) --margin $(ENDPOINT_MARGIN) $(6) \
	  > $(ENDPOINT_CASES)/$(1).out 2>&1 || status=$$?; \
	if [ $$status -ne $(4) ] || ! grep -qF '$(5)' $(ENDPOINT_CASES)/$(1).out; then \
	  tail -n 5 $(ENDPOINT_CASES)/$(1).out; \
	  echo "endpoint comparison, case $(1): exit $$status, expected $(4) with '$(5)'"; exit 1; \
	fi; \
	echo "case $(1): exit $$status, $$(grep -F '$(5)' $(ENDPOINT_CASES)/$(1).out | head -n 1)"
endef

endpoint-compare-cases:
	rm -rf $(ENDPOINT_CASES)
	mkdir -p $(ENDPOINT_CASES)
	sed 's|^\(u_regs.access_rdata\[20\]\S* data - \)0.0450$$|\10.0550|' $(ENDPOINT_CASE_ECO) > $(ENDPOINT_CASES)/eco_kept.txt
	sed 's|^\(u_checker.local_fail\[0\]\S* data - \)1.8107$$|\1-0.0100|' $(ENDPOINT_CASES)/eco_kept.txt \
	  > $(ENDPOINT_CASES)/eco_negative.txt
	sed '/^fail_vec\[8\] /d' $(ENDPOINT_CASE_ECO) > $(ENDPOINT_CASES)/eco_missing.txt
	sed 's|^\(u_checker.upper_difference\[0\]\S* data - \)0.2397$$|\10.23x7|' $(ENDPOINT_CASE_ECO) > $(ENDPOINT_CASES)/eco_garbled.txt
	! cmp -s $(ENDPOINT_CASE_ECO) $(ENDPOINT_CASES)/eco_kept.txt
	! cmp -s $(ENDPOINT_CASES)/eco_kept.txt $(ENDPOINT_CASES)/eco_negative.txt
	! cmp -s $(ENDPOINT_CASE_ECO) $(ENDPOINT_CASES)/eco_garbled.txt
	$(call endpoint_case,short,$(ENDPOINT_CASE_BASE),$(ENDPOINT_CASE_ECO),1,FAIL  1 endpoints below their loss plus 50 ps)
	$(call endpoint_case,kept,$(ENDPOINT_CASE_BASE),$(ENDPOINT_CASES)/eco_kept.txt,0,PASS  every endpoint keeps)
	$(call endpoint_case,negative,$(ENDPOINT_CASE_BASE),$(ENDPOINT_CASES)/eco_negative.txt,1,FAIL  0 endpoints below their loss plus 50 ps and 1 changed endpoints below 0)
	$(call endpoint_case,missing,$(ENDPOINT_CASE_BASE),$(ENDPOINT_CASES)/eco_missing.txt,2,fail_vec[8]: only in the base)
	$(call endpoint_case,garbled,$(ENDPOINT_CASE_BASE),$(ENDPOINT_CASES)/eco_garbled.txt,2,slack 0.23x7 is not a number)
	sed 's|^\(u_checker.upper_difference\[0\]\S* data - \)0.0127$$|\1-0.0040|' $(ENDPOINT_CASE_ECO_HOLD) \
	  > $(ENDPOINT_CASES)/eco_hold_negative.txt
	sed 's|^\(u_checker.local_fail\[0\]\S* data - \)0.0611$$|\1inf|' $(ENDPOINT_CASE_ECO_HOLD) \
	  > $(ENDPOINT_CASES)/eco_hold_untimed.txt
	sed 's|^\(u_checker.local_fail\[0\]\S* data - \)0.0611$$|\10.06l1|' $(ENDPOINT_CASE_ECO_HOLD) \
	  > $(ENDPOINT_CASES)/eco_hold_garbled.txt
	sed 's|^\(u_regs.access_rdata\[20\]\S* data -\) 0.0368$$|\1|' $(ENDPOINT_CASE_ECO_HOLD) \
	  > $(ENDPOINT_CASES)/eco_hold_blank.txt
	sed '/^fail_vec\[8\] /d' $(ENDPOINT_CASE_ECO_HOLD) > $(ENDPOINT_CASES)/eco_hold_missing.txt
	for case in negative untimed garbled blank missing; do \
	  if cmp -s $(ENDPOINT_CASE_ECO_HOLD) $(ENDPOINT_CASES)/eco_hold_$$case.txt; then \
	    echo "eco_hold_$$case.txt is the hold table unchanged"; exit 1; \
	  fi; \
	done
	$(call endpoint_case,hold_kept,$(ENDPOINT_CASE_BASE_HOLD),$(ENDPOINT_CASE_ECO_HOLD),0,endpoints whose hold slack fell: 2,--check hold)
	$(call endpoint_case,hold_negative,$(ENDPOINT_CASE_BASE_HOLD),$(ENDPOINT_CASES)/eco_hold_negative.txt,1,FAIL  1 endpoints of the ECO below a hold slack of 0 and 0 untimed,--check hold)
	$(call endpoint_case,hold_untimed,$(ENDPOINT_CASE_BASE_HOLD),$(ENDPOINT_CASES)/eco_hold_untimed.txt,1,FAIL  0 endpoints of the ECO below a hold slack of 0 and 1 untimed,--check hold)
	$(call endpoint_case,hold_garbled,$(ENDPOINT_CASE_BASE_HOLD),$(ENDPOINT_CASES)/eco_hold_garbled.txt,2,slack 0.06l1 is not a number,--check hold)
	$(call endpoint_case,hold_blank,$(ENDPOINT_CASE_BASE_HOLD),$(ENDPOINT_CASES)/eco_hold_blank.txt,2,expected 4 fields,--check hold)
	$(call endpoint_case,hold_missing,$(ENDPOINT_CASE_BASE_HOLD),$(ENDPOINT_CASES)/eco_hold_missing.txt,2,fail_vec[8]: only in the base,--check hold)
	$(call endpoint_case,hold_setup_tables,$(ENDPOINT_CASE_BASE),$(ENDPOINT_CASE_ECO),2,the tables hold setup slack,--check hold)
	echo "endpoint comparison fails on each bad case, as it must"
