# bench runs of the four revisions, the watchdog release's and the read port's mutants and the memory model's bad case

# revisions' copies of the testbench
# Each copy takes the watchdog release's model and bench patches. The revision that ID must show is set in the copy
# afterwards, as the RTL copy's strap value is, so that every revision's runs hold ID to exactly its own value.
BENCH_PATCHES := eco/watchdog_release_model.patch eco/watchdog_release_bench.patch
BENCH_SOURCES := tb/hm_model_pkg.sv tb/hm_scene_pkg.sv tb/hawkmoth_tb.sv
BENCH_REVISIONS := base eco fix eco_fix
BENCH_ID_base := 01
BENCH_ID_eco := 02
BENCH_ID_fix := 03
BENCH_ID_eco_fix := 04
TOOL_BUILD_DIRS += $(foreach revision,$(BENCH_REVISIONS),build/$(revision)_bench)

bench_copy = $(addprefix build/$(1)_bench/,$(BENCH_SOURCES))

# The bench models of the memory wrapper and of the write lock are bound into the design, which sign-off's bench
# may not do, so only the project's own runs of the patched bench read them, and each of them must see them bound.
BENCH_MONITORS := tests/cases/memory_word_monitor.sv tests/cases/write_lock_monitor.sv
MEMORY_UNSEEN := no memory model bound
LOCK_UNSEEN := no write lock monitor bound

define revision_bench
$(STAMP_DIR)/$(1)_bench.sha256: $(BENCH_PATCHES) $(BENCH_SOURCES) FORCE
	$$(call stamp,$(BENCH_PATCHES) $(BENCH_SOURCES),echo revision $(BENCH_ID_$(1)))

$(STAMP_DIR)/$(1)_bench.done: $(STAMP_DIR)/$(1)_bench.sha256
	rm -rf build/$(1)_bench $$@
	mkdir -p build/$(1)_bench/tb
	cp $(BENCH_SOURCES) build/$(1)_bench/tb/
	for patch in $(BENCH_PATCHES); do \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d build/$(1)_bench -i $$$$(realpath $$$$patch); \
	done
	sed -i "s/^\(  localparam logic \[7:0\] BENCH_REVISION = 8'h\)00;$$$$/\1$(BENCH_ID_$(1));/" build/$(1)_bench/tb/hawkmoth_tb.sv
	grep -Fqx "  localparam logic [7:0] BENCH_REVISION = 8'h$(BENCH_ID_$(1));" build/$(1)_bench/tb/hawkmoth_tb.sv
	touch $$@
endef

$(foreach revision,$(BENCH_REVISIONS),$(eval $(call revision_bench,$(revision))))

.PHONY: revision-benches revision-bench fix-mutants memory-word-case
revision-benches: $(foreach revision,$(BENCH_REVISIONS),$(STAMP_DIR)/$(revision)_bench.done)

# every run of each revision on its RTL, and the locked testbench on revisions 0x01 and 0x02
# A bench holds at most twelve runs, so revisions 0x02 and 0x04 run eco and release in one simulation, with both
# resets between them, as their design descriptions do.
REVISION_BENCH_DIR := build/revision_bench$(G)
TOOL_BUILD_DIRS += build/revision_bench build/revision_bench_100
BASE_BENCH_RUNS := normal registers geometry reconfig visibility tap_early tap_late reset_pclk reset_rclk workload frames
REVISION_RUNS_base := $(BASE_BENCH_RUNS) release
REVISION_RUNS_eco := $(BASE_BENCH_RUNS) eco,release
REVISION_RUNS_fix := $(BASE_BENCH_RUNS) release
REVISION_RUNS_eco_fix := $(BASE_BENCH_RUNS) eco,release
REVISION_RTL_base = $(RTL_FILES)
REVISION_RTL_eco = $(patsubst rtl/%,build/eco_rtl/rtl/%,$(RTL_FILES))
REVISION_RTL_fix = $(patsubst rtl/%,build/fix_rtl/rtl/%,$(RTL_FILES))
REVISION_RTL_eco_fix = $(patsubst rtl/%,build/eco_fix_rtl/rtl/%,$(RTL_FILES))
REVISION_BENCH = poppy sim $(POPPY_MODELS) --threads 4 --timescale 1ns/1ps --top hawkmoth_tb $(1) $(2) +test=$(3) \
  +period_ns=$(4) > $(5) 2>&1

# runs of one revision, each with its verdict, checks and time
# Arguments: a label, the bench files, the runs and the RTL files. A run passes only with exit 0, no BENCH FAIL and
# BENCH PASS as its last verdict.
revision_runs = \
  for run in $(3); do \
    log=$(REVISION_BENCH_DIR)/$(1)_$$run.log; \
    start=$$SECONDS; \
    code=0; \
    $(call REVISION_BENCH,$(2),$(4),$$run,$(BENCH_PERIOD),$$log) || code=$$?; \
    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1) || true; \
    checks=$$(sed -nE "s/^run $$run: ([0-9]+ checks, [0-9]+ errors).*/\1/p" $$log); \
    if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
      echo "$(1) $$run: BENCH PASS, $$checks, $$((SECONDS - start)) s"; \
    else \
      echo "$(1) $$run: $${verdict:-no verdict}, exit $$code, $${checks:-no summary}, $$((SECONDS - start)) s"; \
      { grep -m 2 -E '^ERROR|error' $$log || true; } | sed 's/^/  /'; \
      failed=1; \
    fi; \
  done

revision-bench: revision-benches $(STAMP_DIR)/eco_rtl.done $(STAMP_DIR)/fix_rtl.done $(STAMP_DIR)/eco_fix_rtl.done
	rm -rf $(REVISION_BENCH_DIR)
	mkdir -p $(REVISION_BENCH_DIR)
	test -n "$(BENCH_PERIOD)"
	failed=0; \
	$(call revision_runs,locked_base,$(BENCH_SOURCES),$(BASE_BENCH_RUNS),$(REVISION_RTL_base)); \
	$(call revision_runs,locked_eco,$(BENCH_SOURCES),$(BASE_BENCH_RUNS) eco,$(REVISION_RTL_eco)); \
	$(foreach revision,$(BENCH_REVISIONS),$(call revision_runs,$(revision),$(call bench_copy,$(revision)) $(BENCH_MONITORS),$(REVISION_RUNS_$(revision)),$(REVISION_RTL_$(revision)));) \
	if grep -l -e '$(MEMORY_UNSEEN)' -e '$(LOCK_UNSEEN)' $(foreach revision,$(BENCH_REVISIONS),$(REVISION_BENCH_DIR)/$(revision)_*.log); then \
	  echo "runs above did not see the bench models bound into the design"; failed=1; \
	fi; \
	exit $$failed

# hand mutants of the watchdog release
# Each mutant of tests/cases/watchdog_release_mutants.txt is applied to its file in a copy of revision 0x03's RTL,
# and the run that it names must end with BENCH FAIL on it. The patched RTL must pass each named run first.
FIX_MUTANTS_DIR := build/fix_mutants
FIX_MUTANTS := tests/cases/watchdog_release_mutants.txt
TOOL_BUILD_DIRS += $(FIX_MUTANTS_DIR)
FIX_MUTANT_RUN = $(call REVISION_BENCH,$(call bench_copy,fix) $(BENCH_MONITORS),$(1)/*.sv,$(2),11.26,$(3))

fix-mutants: $(STAMP_DIR)/fix_rtl.done $(STAMP_DIR)/fix_bench.done
	rm -rf $(FIX_MUTANTS_DIR)
	mkdir -p $(FIX_MUTANTS_DIR)
	for run in $$(grep -v '^#' $(FIX_MUTANTS) | cut -f 3 | sort -u); do \
	  $(call FIX_MUTANT_RUN,build/fix_rtl/rtl,$$run,$(FIX_MUTANTS_DIR)/patched_$$run.log) || \
	    { grep -E "ERROR|FAIL|error" $(FIX_MUTANTS_DIR)/patched_$$run.log | head -n 5; exit 1; }; \
	  ! grep -q "^BENCH FAIL" $(FIX_MUTANTS_DIR)/patched_$$run.log; \
	  grep -q "^BENCH PASS" $(FIX_MUTANTS_DIR)/patched_$$run.log; \
	  echo "patched RTL, run $$run: BENCH PASS"; \
	done
	status=0; caught=0; count=0; \
	while IFS=$$'\t' read -r name file run substitution; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  mkdir -p $(FIX_MUTANTS_DIR)/$$name; \
	  cp build/fix_rtl/rtl/*.sv $(FIX_MUTANTS_DIR)/$$name/; \
	  perl -0pi -e "$$substitution" $(FIX_MUTANTS_DIR)/$$name/$$file; \
	  if cmp -s $(FIX_MUTANTS_DIR)/$$name/$$file build/fix_rtl/rtl/$$file; then \
	    echo "$$name: the substitution changes nothing"; status=1; continue; \
	  fi; \
	  $(call FIX_MUTANT_RUN,$(FIX_MUTANTS_DIR)/$$name,$$run,$(FIX_MUTANTS_DIR)/$$name.log) || true; \
	  if grep -q "^BENCH FAIL" $(FIX_MUTANTS_DIR)/$$name.log; then \
	    echo "$$name: caught by run $$run, $$(grep -v '^ERROR: ' $(FIX_MUTANTS_DIR)/$$name.log | grep -m 1 '^ERROR')"; \
	    caught=$$((caught + 1)); \
	  elif grep -q "^BENCH PASS" $(FIX_MUTANTS_DIR)/$$name.log; then \
	    echo "$$name: survived run $$run"; status=1; \
	  else \
	    echo "$$name: run $$run ended without a verdict"; status=1; \
	  fi; \
	done < $(FIX_MUTANTS); \
	echo "$$caught of $$count mutants caught"; \
	test $$count -gt 0; \
	exit $$status

# hand mutants of the template lanes' read port
# Each mutant of tests/cases/lane_read_mutants.txt is applied to its file in a copy of the RTL, and the run that it
# names must end with BENCH FAIL on it at the pclk period of each grade. The RTL must pass each named run at each
# period first.
LANE_MUTANTS_DIR := build/lane_mutants
LANE_MUTANTS := tests/cases/lane_read_mutants.txt
LANE_MUTANT_DESIGNS := design.json design_100.json
TOOL_BUILD_DIRS += $(LANE_MUTANTS_DIR)
LANE_MUTANT_PERIODS = $(foreach design,$(LANE_MUTANT_DESIGNS),$(shell python3 -c \
  'import json; print(json.load(open("$(design)"))["clocks"][0]["period_ns"])'))
LANE_MUTANT_RUN = $(call REVISION_BENCH,$(BENCH_SOURCES),$(1)/*.sv,$(2),$(3),$(4))

.PHONY: lane-mutants
lane-mutants: $(LANE_MUTANTS) $(BENCH_SOURCES) $(RTL_FILES)
	rm -rf $(LANE_MUTANTS_DIR)
	mkdir -p $(LANE_MUTANTS_DIR)/rtl
	periods="$(LANE_MUTANT_PERIODS)"; \
	if [ "$$(echo $$periods | wc -w)" -ne $(words $(LANE_MUTANT_DESIGNS)) ]; then \
	  echo "the pclk periods of $(LANE_MUTANT_DESIGNS) could not be read: '$$periods'"; exit 1; \
	fi
	cp $(RTL_FILES) $(LANE_MUTANTS_DIR)/rtl/
	for run in $$(grep -v '^#' $(LANE_MUTANTS) | cut -f 3 | sort -u); do \
	  for period in $(LANE_MUTANT_PERIODS); do \
	    log=$(LANE_MUTANTS_DIR)/rtl_$${run}_$$period.log; \
	    $(call LANE_MUTANT_RUN,$(LANE_MUTANTS_DIR)/rtl,$$run,$$period,$$log) || \
	      { grep -E "ERROR|FAIL|error" $$log | head -n 5; exit 1; }; \
	    ! grep -q "^BENCH FAIL" $$log; \
	    grep -q "^BENCH PASS" $$log; \
	    echo "RTL, run $$run at $$period ns: BENCH PASS"; \
	  done; \
	done
	status=0; caught=0; count=0; \
	while IFS=$$'\t' read -r name file run substitution; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  mkdir -p $(LANE_MUTANTS_DIR)/$$name; \
	  cp $(LANE_MUTANTS_DIR)/rtl/*.sv $(LANE_MUTANTS_DIR)/$$name/; \
	  perl -0pi -e "$$substitution" $(LANE_MUTANTS_DIR)/$$name/$$file; \
	  if cmp -s $(LANE_MUTANTS_DIR)/$$name/$$file $(LANE_MUTANTS_DIR)/rtl/$$file; then \
	    echo "$$name: the substitution changes nothing"; status=1; continue; \
	  fi; \
	  for period in $(LANE_MUTANT_PERIODS); do \
	    log=$(LANE_MUTANTS_DIR)/$${name}_$$period.log; \
	    $(call LANE_MUTANT_RUN,$(LANE_MUTANTS_DIR)/$$name,$$run,$$period,$$log) || true; \
	    if grep -q "^BENCH FAIL" $$log; then \
	      echo "$$name: caught by run $$run at $$period ns, $$(grep -v '^ERROR: ' $$log | grep -m 1 '^ERROR')"; \
	      caught=$$((caught + 1)); \
	    elif grep -q "^BENCH PASS" $$log; then \
	      echo "$$name: survived run $$run at $$period ns"; status=1; \
	    else \
	      echo "$$name: run $$run at $$period ns ended without a verdict"; status=1; \
	    fi; \
	  done; \
	done < $(LANE_MUTANTS); \
	echo "$$caught of $$((count * $(words $(LANE_MUTANT_DESIGNS)))) mutant runs caught"; \
	test $$count -gt 0; \
	exit $$status

# the memory model's word check, seen to fail on a bad case
# With the lanes' release unwired, revision 0x03 goes on fetching the closed frame's words while run release writes
# them, and the memory wrapper's bench model must report a read and a write of one word on one edge.
MEMORY_WORD_DIR := build/memory_word_case
MEMORY_WORD_MUTANT := lane_release_unwired
TOOL_BUILD_DIRS += $(MEMORY_WORD_DIR)

memory-word-case: $(STAMP_DIR)/fix_rtl.done $(STAMP_DIR)/fix_bench.done
	rm -rf $(MEMORY_WORD_DIR)
	mkdir -p $(MEMORY_WORD_DIR)/rtl
	cp build/fix_rtl/rtl/*.sv $(MEMORY_WORD_DIR)/rtl/
	grep -P '^$(MEMORY_WORD_MUTANT)\t' $(FIX_MUTANTS) | cut -f 2,4 | { \
	  IFS=$$'\t' read -r file substitution; \
	  test -n "$$substitution"; \
	  perl -0pi -e "$$substitution" $(MEMORY_WORD_DIR)/rtl/$$file; \
	  ! cmp -s $(MEMORY_WORD_DIR)/rtl/$$file build/fix_rtl/rtl/$$file; \
	}
	if $(call FIX_MUTANT_RUN,$(MEMORY_WORD_DIR)/rtl,release,$(MEMORY_WORD_DIR)/release.log); then \
	  echo "run release passed with the lanes' release unwired"; exit 1; \
	fi
	grep -m 1 -oE "read and write of word [0-9]+ on one edge, at [0-9.]+ ns" $(MEMORY_WORD_DIR)/release.log
	grep -qx "BENCH FAIL" $(MEMORY_WORD_DIR)/release.log
	echo "memory word check fails with the lanes' release unwired, as it must"
