# Hawkmoth-TTV block limits at the 100 MHz speed grade, from the specification's targets
# with the pixel clock at 100 MHz and every pixel-clock budget kept as its share of the period.
# Clock, mode and port names are the specification's: clocks pclk and rclk,
# modes func and shift.
kind = "block"
kit = "sky130hd"

# planned size, a ceiling: about 36,000 cells at 16 telltales, doubled
cells = 72000

# ss 1.60 V 100 C for setup, ff for hold, tt for power and drop
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[timing]
# crossings between pclk and rclk, and the asynchronous resets: one pixel period
max_delay_ns = 10.0

# pixel clock 100 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# register-port clock 50 MHz, asynchronous to pclk
[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# layer bus: 40% of the pixel period
[[timing.port]]
name = "layer_*"
modes = ["func"]
input_ns = [0.0, 4.0]

# blended tap and fault strobe: 65% of the pixel period
[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = "fault_strobe"
modes = ["func"]
output_ns = [0.0, 6.5]

# fail vector and interrupt: 45% of the pixel period
[[timing.port]]
name = "fail_vec*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.5]

# register port: 10 ns in and out of the 20 ns rclk period
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan data at the tester: 40% of the 40 ns shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# 3 mW for each SRAM at full read rate at 88.8 MHz, scaled to the read rate at 100 MHz
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.4

# signals on met1 to met4; met4 and met5 carry the grid
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# every pixel checked at one pixel per clock
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# fault strobe within 4 clocks of the blended pixel at the tap pins
[[goal]]
figure = "bench_strobe_latency_cycles"
max = 4

# the outline of the 88.8 MHz grade, 2,846.02 x 1,778.88 um, so that the faster
# grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
min = 5062000
max = 5063500

# workload power at the typical corner: the 85 mW goal of the 88.8 MHz grade at the
# same energy per pixel, 85 x 100 / 88.8 = 95.7 mW, rounded down
[[goal]]
figure = "power_mw"
max = 95
