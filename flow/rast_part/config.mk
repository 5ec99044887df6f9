# ==========================================================================
# config.mk : ORFS settings for the rast_part partition
# ==========================================================================
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON  := $(PROJECT_ROOT)/flow/common
export FLOW_PART    := $(PROJECT_ROOT)/flow/rast_part

export DESIGN_NAME     = rast_part
export DESIGN_NICKNAME = rast_part
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Sources and views
# --------------------------------------------------------------------------
# The SRAM model is left out: synthesis takes the macro from its Liberty.
# PART_RTL can name a snapshot of rtl/part, such as one taken by git archive.
export PART_RTL       ?= $(PROJECT_ROOT)/rtl/part
export VERILOG_FILES   = $(sort $(wildcard $(PART_RTL)/*.v))
export SDC_FILE        = $(WORK_HOME)/rast_part_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# --------------------------------------------------------------------------
# Corners and thresholds
# --------------------------------------------------------------------------
# LVT comes first, so flops, clock gates and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) and ABC's generic pass give slow
# arithmetic at this size, so both are off and ABC maps from gates.
export SYNTH_SCRIPT          = $(FLOW_COMMON)/synth.tcl
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE       :=
export ABC_CLOCK_PERIOD_IN_PS = 1000
export DFF_LIB_FILE          = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export CLOCK_GATE_CELL       = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS  = 4
export CLOCK_GATE_TEST_PORT  = scan_en
export SCAN_ENABLE_PORT      = scan_en

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# The die follows the synthesized area (floorplan.tcl), so no
# CORE_UTILIZATION is set here.
export PART_UTILIZATION    = 53
export PART_GROWTH         = 0.15
export PART_ASPECT         = 1.05
export PART_MARGIN         = 1.08
export PRE_FLOORPLAN_TCL   = $(FLOW_PART)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_PART)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_PART)/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export POST_MACRO_PLACE_TCL = $(FLOW_PART)/keepouts.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(FLOW_PART)/pdn.tcl

# The floorplan's setup repair can only size and swap on an unplaced,
# unbuffered netlist; it spent four minutes there for nothing, so the
# synthesis buffers are removed instead and placement buffers afresh.
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# Timing-driven placement buffers the wide SRAM mask and enable nets while
# the cells still move; without it they ended 770 ps short. One repair at
# half overflow kept the slack of two and saves two minutes, and the
# routability mode is off at 48% utilization, where it cost four.
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS  = -timing_driven_net_reweight_overflow 50
export SKIP_REPORT_METRICS    = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_PART)/stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_COMMON)/supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_COMMON)/supplies.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/dont_use.tcl

# Eight chains by location, stitched once the flops have their places
export SCAN_CHAINS      = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the timing repair
# runs in POST_CTS_TCL, after the SDC is read again with the tree built.
# SDC_FILE is unset in that step and FUNC_SDC_FILE carries its path.
export LAYER_PARASITICS_FILE  = $(FLOW_COMMON)/wire_rc.tcl
export PRE_CTS_TCL            = $(FLOW_PART)/tree_pre.tcl
export POST_CTS_TCL           = $(FLOW_PART)/tree_post.tcl
export FUNC_SDC_FILE          = $(WORK_HOME)/rast_part_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0

# Hold keeps 5 ps for the top's flat timing, which reads hold inside a
# block a few ps worse than the block alone. A 10 ps margin put hold
# buffers on 3,156 chain links and took utilization to 52.9% at the tree.
export HOLD_SLACK_MARGIN      = 5

# LVT buffers from x8 up and an x24 root. Smaller lists (x4 to x12) gave
# the same mean latency with 20 ps more skew. The tree is built on clk
# alone: the cloned clock gates (gate_clones.tcl) drive their flops
# directly, and the gates are clustered by 16 as the flops are.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L \
                  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -clk_nets clk -macro_clustering_size 16 -macro_clustering_max_diameter 40

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_PART)/route_layers.tcl
export GRT_SLEW_MARGIN      = 20
export GRT_HOLD_MARGIN      = 10

