# reset sweep of the register port with gate delays, and seen to fail on release 1.8's port
# The port alone is synthesized at the slow corner and timed by OpenSTA's SDF without wires. The pclk reset falls in
# steps of 10 ps across an rclk edge with an access in flight, and every access must be answered exactly once. A
# simulation without delays cannot show the fault, since every cone then samples the reset on the same side.
RESET_SWEEP_DIR ?= build/reset_sweep
RESET_SWEEP_ARGS ?=
RESET_SWEEP_CASE := tests/cases/reg_port_reset_unsynchronized.patch
SWEEP_CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# netlist and SDF of one copy of the port
# Arguments: the copy's name and its RTL folder.
define reset_sweep_netlist
	gatesyn tools/reset_sweep_synth.tcl $(RESET_SWEEP_DIR)/$(1) $(KIT_LIBS) $(2) > $(RESET_SWEEP_DIR)/$(1)_synth.log 2>&1 || \
	  { tail -n 20 $(RESET_SWEEP_DIR)/$(1)_synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(RESET_SWEEP_DIR)/$(1)_synth.log | sed 's/^/$(1): /'
	CELL_LIB=$(CELL_LIB) SWEEP_NETLIST=$(RESET_SWEEP_DIR)/$(1)/hm_reg_port.v SWEEP_SDF=$(RESET_SWEEP_DIR)/$(1)/hm_reg_port.sdf \
	  sta -no_init -exit tools/reset_sweep_sdf.tcl > $(RESET_SWEEP_DIR)/$(1)_sdf.log 2>&1 || \
	  { tail -n 20 $(RESET_SWEEP_DIR)/$(1)_sdf.log; exit 1; }
	test -s $(RESET_SWEEP_DIR)/$(1)/hm_reg_port.sdf
endef

# The kit's timing models are read without FUNCTIONAL, so that their specify paths take the SDF. Timing checks are
# off, because a flop that samples a changing input must keep the value that its cone delivers.
RESET_SWEEP_SIM = poppy sim -v $(SWEEP_CELL_VERILOG)/primitives.v -v $(SWEEP_CELL_VERILOG)/sky130_fd_sc_hd.v \
  --timescale 1ns/1ps --top hm_reset_sweep_tb tb/hm_reset_sweep_tb.sv $(RESET_SWEEP_DIR)/$(1)/hm_reg_port.v \
  -sdf max:hm_reset_sweep_tb.dut=$(RESET_SWEEP_DIR)/$(1)/hm_reg_port.sdf -notimingchecks $(RESET_SWEEP_ARGS) \
  > $(RESET_SWEEP_DIR)/$(1).log 2>&1

# every cell of the netlist and every path of the SDF annotated
sweep_annotated = grep -qE '^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\).*parse errors 0' \
  $(RESET_SWEEP_DIR)/$(1).log || { echo "$(1): SDF not fully annotated"; grep '^\[sdf\]' $(RESET_SWEEP_DIR)/$(1).log; exit 1; }

.PHONY: reset-sweep
reset-sweep:
	rm -rf $(RESET_SWEEP_DIR)
	mkdir -p $(RESET_SWEEP_DIR)/release_1_8
	$(call reset_sweep_netlist,rtl,rtl)
	set -e; start=$$SECONDS; \
	$(call RESET_SWEEP_SIM,rtl) || { grep -E '^SWEEP|^step|ERROR|error' $(RESET_SWEEP_DIR)/rtl.log | head -n 10; exit 1; }; \
	$(call sweep_annotated,rtl); \
	if grep -q '^SWEEP FAIL' $(RESET_SWEEP_DIR)/rtl.log; then exit 1; fi; \
	grep -qx 'SWEEP PASS: [1-9][0-9]* steps, .*' $(RESET_SWEEP_DIR)/rtl.log || { echo "rtl: no verdict"; exit 1; }; \
	grep -E '^SWEEP PASS|^[0-9]+ answers without reg_err' $(RESET_SWEEP_DIR)/rtl.log | sed 's/^/rtl: /'; \
	echo "rtl: $$((SECONDS - start)) s"
	cp -r rtl $(RESET_SWEEP_DIR)/release_1_8/rtl
	patch -s -d $(RESET_SWEEP_DIR)/release_1_8 -p1 < $(RESET_SWEEP_CASE)
	$(call reset_sweep_netlist,release_1_8,$(RESET_SWEEP_DIR)/release_1_8/rtl)
	if $(call RESET_SWEEP_SIM,release_1_8); then echo "reset sweep passed release 1.8's register port"; exit 1; fi
	$(call sweep_annotated,release_1_8)
	grep -xE 'SWEEP FAIL: [1-9][0-9]* of [1-9][0-9]* steps' $(RESET_SWEEP_DIR)/release_1_8.log
	sed -nE 's/^step [0-9]+ ([a-z]+) [-0-9.]+ ns: ([^,]*).*/\1: \2/p' $(RESET_SWEEP_DIR)/release_1_8.log | sort | uniq -c
	echo "reset sweep fails on release 1.8's register port, as it must"
