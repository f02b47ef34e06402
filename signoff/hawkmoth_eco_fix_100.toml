include = "signoff/hawkmoth_100.limits.toml"
design = "eco/design_eco_fix_100.json"
patience = 3

[files]
synth = "build/eco_fix_synth/hawkmoth.v"
def = "build/eco_fix_flow_100/results/sky130hd/hawkmoth/base/6_final.def"
gds = "build/eco_fix_flow_100/results/sky130hd/hawkmoth/base/6_final.gds"

# the edge rule is a change of the fix's routed layout
# No old cell moves. The revision field of ID is moved at its strap in metal, so the edge rule rebuilds no read
# logic and removes no cell, and the list under except is empty. The list is generated: make eco-fix-frozen
# compares it with the list that the layout stage writes and fails, printing the list to paste here, when they
# differ.
[frozen]
start = "build/fix_flow_100/results/sky130hd/hawkmoth/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
except = []
reason = "the edge rule is a metal-only functional ECO on the routed fix revision, made on the spare bank as on the base, whose base layers, placement, memories, pins, grid and clock tree stay as they are"

# at most 300 cells added or moved, counted on the fix revision
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

# the flow's run-time copy of the LEF, which states a gate area on every input for the antenna rules
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "100" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "100" }

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM's typical-only view limits its address and mask pins to 0.04 ns, which no kit cell meets; they are held to the SDC's 1.5 ns design limit, and the flow holds them to 0.5 ns, the view's own limit on its other pins"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes whole 32-bit words, so the two byte-address bits are ignored"

[[crossing]]
scheme = "reset"
from = ["prst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pclk_reset.second_stage"]
gated_by = ["u_rclk_reset.second_stage"]
modes = ["func"]
reason = "the pclk reset reaches rclk only as data, through the register port's two-flop pclk-ready synchronizer, which the rclk reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_request", "u_reg_port.pclk_busy", "u_reg_port.pclk_answered"]
gated_by = ["u_pclk_reset.second_stage", "u_rclk_reset.second_stage"]
reason = "four-phase register-port handshake, each signal through a two-flop synchronizer that the reset of its own clock clears"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_wdata", "u_regs.access_rdata", "u_regs.access_error"]
reason = "access and answer words held still while the request or answer is up, loaded under a synchronized handshake signal"

# the drop-in abstract of release 1.6: outline, pins with their shapes and order, supply straps and obstructions
# The antenna figures follow the routing and are left out of both sides, so each layout must keep the release's
# floorplan exactly. Release 1.6's is release 1.1's with its met5 obstruction opened at the straps' ends, which
# make check-dropin shows.
[[rebuilt]]
committed = "signoff/release-1.6/hawkmoth_dropin.lef"
built = "build/views/eco_fix_100/hawkmoth_dropin.lef"
