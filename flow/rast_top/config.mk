# ==========================================================================
# config.mk : OpenROAD-flow-scripts settings of the top level
# ==========================================================================

TOP_ROOT            := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_COMMON  := $(TOP_ROOT)/flow/common
export TOP_FLOW_DIR := $(TOP_ROOT)/flow/rast_top

export PLATFORM        = asap7
export DESIGN_NAME     = rast_top
export DESIGN_NICKNAME = rast_top

# ==========================================================================
# Sources and views
# ==========================================================================

export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.v))
export SDC_FILE      = $(WORK_HOME)/rast_top.sdc

# partition abstract, one Liberty view per corner
export PART_ABSTRACT_DIR ?= $(WORK_HOME)/abstract
export ADDITIONAL_LEFS    = $(PART_ABSTRACT_DIR)/rast_part.lef
export ADDITIONAL_LIBS    = $(PART_ABSTRACT_DIR)/rast_part_slow.lib
export ADDITIONAL_GDS     = $(TOP_ROOT)/build/rast_part/results/asap7/rast_part/eco/6_final.gds
export GDS_ALLOW_EMPTY    = fake.*

# ==========================================================================
# Corners and cells
# ==========================================================================

# LVT first: flops and clock buffers take the first threshold named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_ABSTRACT_DIR)/rast_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_ABSTRACT_DIR)/rast_part_fast.lib

# ==========================================================================
# Synthesis
# ==========================================================================

# The partition's synthesis with the units kept as modules (synth.tcl), so
# that their cells carry the unit's name (u_axi/*) for the placement regions.
export SYNTH_SCRIPT           = $(TOP_FLOW_DIR)/synth.tcl
export SYNTH_KEEP_MODULES     = rast_link rast_setup rast_binner rast_bcast_slice \
                                rast_axi_master rast_regfile rast_perf rast_reset_stage \
                                rast_load_slice rast_credit_slice \
                                rast_gather_column rast_gather_join
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 1000
export DFF_LIB_FILE           = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS   = 4
export CLOCK_GATE_TEST_PORT   = scan_en
export SCAN_ENABLE_PORT       = scan_en

# ==========================================================================
# Floorplan
# ==========================================================================

export DIE_AREA  = $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl die  $(ADDITIONAL_LEFS))
export CORE_AREA = $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl core $(ADDITIONAL_LEFS))

export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Synthesis buffers are removed and placement buffers afresh.
export REMOVE_ABC_BUFFERS = 1

export IO_CONSTRAINTS       = $(TOP_FLOW_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl

# ==========================================================================
# Placement
# ==========================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL        = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL               = $(TOP_FLOW_DIR)/release_regions.tcl
# The west region holds its units at 58% of its area, so a target density
# of 0.60 left global placement at 15% overflow until it diverged.
export PLACE_DENSITY                = 0.66

# Timing-driven placement buffers while the regions still hold the units,
# and its buffers cannot join them. Placement is wirelength driven here, and
# the resizer and the timing repair after the clock tree take over.
export GPL_TIMING_DRIVEN = 0

# Over the partitions only M7 is free, so the placer's congestion estimate
# counts every net that spans a partition as overflow and inflates the
# strips' cells for nothing. Congestion is judged at global routing.
export GPL_ROUTABILITY_DRIVEN = 0

# The load slices drive the read broadcast down over the north partitions.
# In top-11, u_load_slice1/_334_/Y had 343 ps of slew at global route and
# 531 ps routed, against 320 ps, so repair keeps 35% in hand.
export SLEW_MARGIN = 35
export CAP_MARGIN  = 10

# The default port buffer is a delay cell (HB3xp67) once those are freed.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ==========================================================================
# Clock tree
# ==========================================================================

# clock.tcl builds the trunk, the H-tree and the top tap; the tree builder
# buffers only the tap and the register clock (-clk_nets, added there).
# Port budgets count from the tree's mean arrival, so the timing repair runs
# in POST_CTS_TCL once the SDC is read again with the tree built.
export LAYER_PARASITICS_FILE  = $(TOP_FLOW_DIR)/wire_rc.tcl
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/clock_post.tcl
export FUNC_SDC_FILE          = $(WORK_HOME)/rast_top.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 5
export MIN_CLK_ROUTING_LAYER  = M4
# The tree builder clusters clock gates as macros, by default in fours
# within 260 um, and one such west-strip leaf spanned 222 um with 121 ps of
# clock slew (top-12, review C5). The cloned gates are clustered within
# 50 um here. The partition's clustering by 16 within 40 um stops the tree
# builder at the top with an assertion in SinkClustering::findBestMatching
# on reg_clk's 11 gates; fours within 50 um pass.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L \
                  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 50

# ==========================================================================
# Routing
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/route_layers.tcl

# Hold repair after global route keeps 10 ps (route_layers.tcl), as in the
# partition: the north strip's scan links missed hold by up to 35 ps once
# routed (top-11).
export GRT_HOLD_MARGIN = 10

# No clock balance after global route: in top-12 it read the trunk 96 ps
# later than the tree step, aimed the taps at that, and left setup at
# -101.5 ps and hold at -113.4 ps after the step's repair (design review,
# clock finding C4). The flow's own repair at this step is replaced by a
# hold repair alone (grt_repair.tcl says why), which then makes the
# partition master a BLOCK again.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/grt_repair.tcl

# ==========================================================================
# Finishing
# ==========================================================================

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl

# The routed ECO (eco.tcl) balances the clock by threshold swaps and makes
# threshold swaps for setup and hold, which keep every wire. With
# ECO_REPAIR = 1 it also buffers the nets over the slew limit, repairs hold
# to ECO_HOLD_MARGIN (ps) with delay cells, gives hold paths from the
# inputs ECO_PORT_HOLD_MARGIN, and routes the changed nets and those with a
# router marker again. On top-14 that repair put an HB1xp67 on a counter
# strobe (setup -210.2 ps), since fixed by leaving the delay cells out of
# it; on top-15 its hold repair timed the nets it changed with wire-load
# models and made hold worse, and it now inserts delay cells itself, on
# the latest pin of the hold path with setup room. Routing the changed nets
# takes about an hour (the router passes over the whole die). On top-17
# (top-16's database) it cured the short, the slew pin and the input hold
# path, but the router, run again in the same session after a DRT-1231,
# left 21 signal nets open. The routing is therefore a session of its own
# (eco_route.tcl), which routes the whole top again from the guides: on
# top-18, routing only the changed nets stopped on DRT-1231 there too. The input margin is raised by the drift of the input
# budgets' reference register (eco.tcl). The hold margin is 5 ps: with 2 ps, the
# scan input of u_load_slice1/data_q[3] read -0.35 ps in sign-off after
# its delay cell. The input margin is 25 ps: the ECO read +6.2 ps on
# m_axi_awready to u_axi/order_wptr_q[0] where sign-off read -6.5 ps and
# flat timing -12.8 ps (top-16), since its parasitics are the flow's and
# the input budget's reference register differs in flat timing; with two
# delay cells the path passed sign-off on top-17.
export ECO_REPAIR      = 1
export ECO_SOURCE      = base
export ECO_SOURCE_DRC  = 5_route_drc.rpt
# Threshold swaps (flow/common/vt_swap.tcl): setup swaps on endpoints under
# VT_SWAP_SETUP_FROM ps, up to VT_SWAP_SETUP_TARGET ps. The second ECO pass
# (rast_top.mk) takes 20 and 20: on top-18 flat timing read the boundary
# path from u_part4's wb_last to u_axi/order_count_q[1] at -4.9 ps, where
# the ECO, which times the partitions by their views, read +6.9 ps. It
# also lets a kept gather driver take a faster Vt on a net over the slew
# limit (gather_rise_800, 366.5 ps at SS after the first pass's routing).
export VT_SWAP_SETUP_FROM   = 0
export VT_SWAP_SETUP_TARGET = 10
export VT_SWAP_KEPT_SLEW    = 0
export ECO_HOLD_MARGIN = 5
export ECO_PORT_HOLD_MARGIN = 25
