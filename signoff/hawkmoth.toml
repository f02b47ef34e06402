include = "signoff/hawkmoth.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/hawkmoth.v"
def = "build/flow/results/sky130hd/hawkmoth/base/6_final.def"
gds = "build/flow/results/sky130hd/hawkmoth/base/6_final.gds"

# the flow's run-time copy of the LEF, which states a gate area on every input for the antenna rules
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "88.8" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "88.8" }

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
built = "build/views/base/hawkmoth_dropin.lef"
