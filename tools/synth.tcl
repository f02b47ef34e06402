lassign $argv out kit
file mkdir $out
set_thread_count 4

# slow corner, the SRAM last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Scan flops are swapped in after the floorplan, so synthesis maps every register to a plain flop that has
# a scan twin, and enables stay as logic. Clock tree and delay cells are left to the layout steps.
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__clkbuf* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
}

# design
read_rtl -top hawkmoth [lsort [glob rtl/*.sv]]
set_reset_inputs {prst_n rrst_n}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# functional mode at the slow corner
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Cells are derated 10% late here, 5% beyond sign-off, which leaves the layout room for its wires and repairs.
set_timing_derate -late -cell_delay 1.10

# Clock gates stay as instantiated, also where an enable turns out constant.
set_dont_touch [get_cells -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*} *]

# The revision strap's tie cells stay as instantiated, with their nets, so that their constants are not folded
# into the read multiplexer and a revision can move a bit to the other output in metal alone.
set_dont_touch [get_cells -filter {ref_name == sky130_fd_sc_hd__conb_1} *u_revision_strap*]

synthesize -stages $out/stages
write_netlist $out/hawkmoth.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/limits.txt
write_register_record $out/registers.tsv
