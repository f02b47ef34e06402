# own checks that run the simulator

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
POPPY_MODELS := -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v -v $(SRAM_VERILOG)
XCHECK_DIR := build/reset_xcheck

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

# testbench's normal run on the RTL from a random start state, and seen to fail on the planted bug
# The design's flip-flops and memories start from values drawn with a fixed seed, so that every landing draws the
# same state and a reset that clears too little fails at once. The testbench itself starts in four states.
RANDOM_START_DIR := build/random_start
RANDOM_START_SEED := 7
design_field = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); \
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
MEMORY_CLOCK_DIR := build/memory_clock
MEMORY_CLOCK_RUNS := normal frames workload reset_pclk
MEMORY_CLOCK_BENCH = poppy sim $(POPPY_MODELS) --threads 4 --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) \
  $(BENCH_FILES) tests/cases/memory_clock_monitor.sv $(1) +test=$(2) +period_ns=$(BENCH_PERIOD) \
  > $(MEMORY_CLOCK_DIR)/$(3).log 2>&1

.PHONY: memory-clock-check
memory-clock-check:
	rm -rf $(MEMORY_CLOCK_DIR)
	mkdir -p $(MEMORY_CLOCK_DIR)/open
	test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(BENCH_TIMESCALE)" -a -n "$(BENCH_PERIOD)"
	for run in $(MEMORY_CLOCK_RUNS); do \
	  $(call MEMORY_CLOCK_BENCH,$(RTL_FILES),$$run,$$run) || \
	    { grep -E "ERROR|FAIL|error" $(MEMORY_CLOCK_DIR)/$$run.log | head -n 5; exit 1; }; \
	  if grep -q "BENCH FAIL" $(MEMORY_CLOCK_DIR)/$$run.log; then exit 1; fi; \
	  grep -qx "BENCH PASS" $(MEMORY_CLOCK_DIR)/$$run.log; \
	  grep -x "MEMORY CLOCK PASS: [1-9][0-9]* closing edges seen on [1-9][0-9]* ports" \
	    $(MEMORY_CLOCK_DIR)/$$run.log | sed "s/^/$$run: /"; \
	done
	cp -r rtl $(MEMORY_CLOCK_DIR)/open/rtl
	patch -s -d $(MEMORY_CLOCK_DIR)/open -p1 < tests/cases/memory_clock_open.patch
	if $(call MEMORY_CLOCK_BENCH,$(MEMORY_CLOCK_DIR)/open/rtl/*.sv,normal,open); then \
	  echo "memory clock check passed a read port left open"; exit 1; \
	fi
	grep -qx "BENCH PASS" $(MEMORY_CLOCK_DIR)/open.log
	grep -m 1 "read port clock missed the closing edge" $(MEMORY_CLOCK_DIR)/open.log
	grep -o "MEMORY CLOCK FAIL.*" $(MEMORY_CLOCK_DIR)/open.log
	echo "memory clock check fails on the port left open, as it must"

# scan shift through every chain of the placed netlist, and seen to fail with one scan input cut
SCAN_DIR := build/scan_shift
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
