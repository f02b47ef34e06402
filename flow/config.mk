export DESIGN_NAME = hawkmoth
export DESIGN_NICKNAME = hawkmoth
export PLATFORM = sky130hd

DESIGN_HOME := $(realpath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS := $(DESIGN_HOME)/flow
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

# netlist and constraints
# Synthesis runs ahead of this flow. Its netlist and the flow's SDC come in as 1_2_yosys.v and
# 1_2_yosys.sdc, so the flow starts at 1_synth. The flow's SDC times the functional and shift paths together.
export SYNTH_NETLIST_FILES ?= $(DESIGN_HOME)/build/synth/hawkmoth.v
export SDC_FILE = $(DESIGN_HOME)/constraints/flow.sdc

# macro views
# Run-time copies of the SRAM's LEF and Liberty, made by macro_views.tcl.
export MACRO_VIEWS ?= $(DESIGN_HOME)/build/macros
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(KIT_LIBS)/sky130_sram_macros/gds/$(SRAM).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# floorplan
# A 1.6:1 outline on the row and site grid, whose cells after the scan swap at the RTL freeze fill 46% of the
# core less the macros and halos. Each macro column is closed over the full core height, so with ten macros
# the free area is the core height H times the core width less 2297.70 um, five columns of 416.54 um, four
# channels less their 50 um strips and 3 um gaps, and the 40 um east gap. For the freeze's 443,464 um2 of cells,
# (1.6 (H + 5.44) - 4.60 - 2297.70) H = 443,464 / 0.46 gives H = 1773.28 um, 1773.44 um on the rows, and a
# core 2841.42 um wide on the sites. The free width of 543.72 um holds the logic block and four lane strips
# of 47 um open width, so the logic block is 355.72 um wide, 355.34 um in the layout. The stack of two macro
# rows and the 210 um middle channel is 1576.20 um tall, and the rest goes to routing bands of 98.62 um at
# the north and south edges. The floorplan check prints this derivation and fails when these figures no
# longer follow from the freeze's cell area. The mends of release 1.9 fill the same outline to about 47.3%.
export FREEZE_CELL_AREA = 443464
export DIE_AREA = 0 0 2846.02 1778.88
export CORE_AREA = 2.3 2.72 2843.72 1776.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/revision_strap.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# macro placement
# Two rows of turned SRAMs on the east side, read faces west, centred in the core height. Each 90 um channel
# holds a 50 um lane strip against the read face and a 40 um routing halo in front of the previous column's
# write face. Two lanes of about 16,000 um2 after the scan swap fill such a strip to about 45%. The middle
# channel is wider than its least 60 um, because the lanes of one column cross it to each other, and the wires
# between the logic block and the lanes turn into the channels at its corners. At 210 um it leaves bands of
# 98.62 um.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROW_MARGIN = 20
export MACRO_MIDDLE_CHANNEL = 210
export MACRO_EAST_MARGIN = 40
export MACRO_CHANNEL = 90
export LANE_STRIP = 50
export MACRO_PIN_GAP = 3
export MIDDLE_CHANNEL_MIN = 60
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl

# halos, rows and taps
export TAPCELL_TCL = $(FLOW_SCRIPTS)/halos.tcl
export ROW_MIN_WIDTH = 14

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/macro_straps.tcl

# global placement
# Cells are padded by two sites on each side, so that the lane strips and the logic block keep room for their
# mostly vertical local wiring. Unpadded, both overflowed at global routing at under 50% utilization.
# The placement is not timing-driven, because its early repair sized the netlist for wires that the final
# placement does not have and added about a quarter of the cell area; repair follows on legal places instead.
# With the padding, the least density that the placer accepts is 0.65.
export PLACE_DENSITY = 0.65
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export GPL_TIMING_DRIVEN = 0

# The placer swells cells where its global route is crowded. By default it first looks at its routes at a
# density overflow of 0.15, near its end, which left the channel mouths at 1.16 to 1.18 of its target and
# the global route with edges over their tracks. From an overflow of 0.6 the cells swell early, and the
# placement spreads around them in the rounds that follow.
export GLOBAL_PLACEMENT_ARGS = -routability_check_overflow 0.6
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = pclk pclk pclk pclk pclk pclk pclk rclk

# Each scan input gets a buffer beside its pin when the chains are stitched. On the 88.8 MHz base laid out with the
# revision strap no later repair put one on scan_in[1], which then met its first flip-flop directly (run t26-f).
export SCAN_INPUT_BUFFERS = 1

# detailed placement
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# global routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
# spare bank
# With SPARE_BANK = 1 the grade's base holds spare cells on which the ECO revision is made in metal and via
# layers alone. The general set and the spare flip-flops go in after global placement (flow/spares.tcl), since
# the flip-flops need the tree and the chains. The spare gates on which the patch is bound go in after detailed
# routing, on the sites of the metal-only ECO stage's own trial on the saved routed base, from the grade's table
# (flow/spare_step.tcl), which no step before it reads. With SPARE_BANK = 0 the base has no spares.
export SPARE_BANK ?= 0
export SPARE_PREFIX = spare_
export SPARE_GENERAL_GROUPS = 12
export SPARE_GENERAL_MASTERS = sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 \
  sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__and2_2 sky130_fd_sc_hd__or2_2 \
  sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__xor2_2 \
  sky130_fd_sc_hd__maj3_2 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__diode_2

# 88.8 MHz grade with spares
# Repair keeps 0.1 ns of setup slack in hand. A metal-only ECO cannot size the base's cells, and the loads of
# its wires and spare inputs cost up to 23 ps on endpoints that it does not drive; each endpoint keeps that loss
# and 50 ps more.
ifeq ($(GRADE),88.8)
ifeq ($(SPARE_BANK),1)
export SETUP_SLACK_MARGIN = 0.1
endif
endif

# 100 MHz grade
# Settings of the faster grade alone.
ifeq ($(GRADE),100)
# Repair after the tree and after global routing keeps 0.4 ns of setup slack in hand. Before the revision strap
# the ECO revision rebuilt the logic of two register read bits behind the read multiplexer, one of the base's
# slowest paths, and its new cells cost such a path up to 0.5 ns; without the margin the first layouts left the ECO
# 0.03 ns short. The strap took that logic out of the ECO, and the margin is kept, since no layout of release 1.4
# was tried without it.
export SETUP_SLACK_MARGIN = 0.4
endif

include $(FLOW_SCRIPTS)/backend.mk
