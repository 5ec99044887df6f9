# ==========================================================================
# rast_top.mk : top-level flow to GDS
# ==========================================================================
# Included by the project's Makefile after rast_part.mk, whose final
# database (PART_ECO) and SDC (PART_SDC) the partition views come from.
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

TOP_CONFIG   := $(PROJECT_ROOT)/flow/rast_top/config.mk
TOP_WORK     := $(PROJECT_ROOT)/build/rast_top
TOP_RESULTS  := $(TOP_WORK)/results/asap7/rast_top/base
TOP_ABSTRACT ?= $(TOP_WORK)/abstract
TOP_SYNTH    := $(TOP_RESULTS)/1_2_yosys.v
TOP_SDC      := $(TOP_WORK)/rast_top.sdc
TOP_PLACED   := $(TOP_RESULTS)/3_place.odb

TOP_FUNC_SDC := $(PROJECT_ROOT)/constraints/rast_top.sdc \
                $(PROJECT_ROOT)/constraints/rast_top_scan.sdc

.PHONY: top-abstract top-views top-synth top-synth-only top-floorplan top-place top-cts top-route top-final top-eco \
        top-signoff-views top-timing top-early top-ci top-congestion

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
# The flow takes one SDC, so the mode's files are joined in their order.
$(TOP_SDC): $(TOP_FUNC_SDC)
	mkdir -p $(dir $@)
	cat $^ > $@

# Partition views from its final database (VIEW_SOURCE), one OpenROAD
# session a corner, so that the top's tree balances against the routed
# partition's clock latency. CI writes them from the global placement
# instead, which has the same outline and pins and serves synthesis and the
# early checks.
VIEW_SOURCE ?= $(PART_ECO)/6_final.odb

top-views:
	mkdir -p $(TOP_ABSTRACT)
	for corner in slow fast typ; do \
	  $(call orfs,$(PART_CONFIG),$(TOP_WORK)/abstract_run,run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_DB=$(abspath $(VIEW_SOURCE)) VIEW_SDC=$(PART_SDC) \
	    VIEW_DIR=$(abspath $(TOP_ABSTRACT))) \
	    > $(TOP_ABSTRACT)/$$corner.log 2>&1 || { tail -20 $(TOP_ABSTRACT)/$$corner.log; exit 1; }; \
	  test -s $(TOP_ABSTRACT)/rast_part_$$corner.lib || { echo "no $$corner view"; exit 1; }; \
	done
	test -s $(TOP_ABSTRACT)/rast_part.lef

# The views follow the partition; make builds the partition only when its
# database is missing, so that a top run never rebuilds it on its own.
$(TOP_ABSTRACT)/rast_part.lef: | $(VIEW_SOURCE)
	$(MAKE) --no-print-directory top-views

$(PART_ECO)/6_final.odb:
	$(MAKE) --no-print-directory part-eco

top-abstract: $(TOP_ABSTRACT)/rast_part.lef

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------
top-synth: top-abstract
	$(MAKE) --no-print-directory top-synth-only

top-synth-only: $(CELLS_DIR)/dont_use.txt $(TOP_SDC)
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),synth PART_ABSTRACT_DIR=$(abspath $(TOP_ABSTRACT)))
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(TOP_SYNTH) --slvt-max 100 \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

top-floorplan: top-synth
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),floorplan PART_ABSTRACT_DIR=$(TOP_ABSTRACT))

# Timing is repaired after the clock tree, once the port budgets count from
# the tree's arrival (clock_post.tcl). Of two builds of top-11, the one
# without a repair after detailed placement ended 41 ps better in setup at
# sign-off.
top-place: top-floorplan
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),place PART_ABSTRACT_DIR=$(TOP_ABSTRACT))
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(TOP_PLACED) \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

top-cts: top-place
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),cts PART_ABSTRACT_DIR=$(TOP_ABSTRACT))

top-route: top-cts
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),route PART_ABSTRACT_DIR=$(TOP_ABSTRACT))

# The final step merges the partition's GDS into the top's.
top-final: top-route
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),finish PART_ABSTRACT_DIR=$(TOP_ABSTRACT))
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(TOP_RESULTS)/6_final.odb \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

# The ECO works on the final database in variants of its own, as the
# partition's does, in two passes. The first (eco_repair) balances the
# clock, swaps thresholds and adds repeaters and hold delay cells; the
# detailed router then routes the whole top again from the guides, in
# another OpenROAD session (eco_route.tcl), and the flow's fill and final
# report run from its routed database. The second (eco) makes threshold
# swaps alone on that database, for the last setup and slew misses of
# the new routing, keeping every wire, and ends with the GDS. On top-18
# the first pass's routing left setup -5.4 ps at SS on two endpoints and
# two slew pins, and flat setup -4.9 ps on a boundary path (config.mk).
TOP_ECO_REPAIR := $(TOP_WORK)/results/asap7/rast_top/eco_repair
TOP_ECO := $(TOP_WORK)/results/asap7/rast_top/eco

top-eco: top-final
	mkdir -p $(TOP_ECO_REPAIR) $(TOP_ECO)
	rm -f $(addprefix $(TOP_ECO_REPAIR)/,5_4_eco.odb 5_4_eco_nets.txt 5_route.odb 6_final.odb) \
	      $(addprefix $(TOP_ECO)/,5_4_eco.odb 5_4_eco_nets.txt 5_route.odb 6_final.odb)
	cp $(TOP_SDC) $(TOP_ECO_REPAIR)/5_route.sdc
	cp $(TOP_SDC) $(TOP_ECO)/5_route.sdc
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),FLOW_VARIANT=eco_repair run PART_ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),FLOW_VARIANT=eco_repair run PART_ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route)
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),FLOW_VARIANT=eco_repair do-finish PART_ABSTRACT_DIR=$(TOP_ABSTRACT))
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),FLOW_VARIANT=eco run PART_ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  ECO_SOURCE=eco_repair ECO_SOURCE_DRC=5_5_eco_route_drc.rpt ECO_REPAIR=0 \
	  VT_SWAP_SETUP_FROM=20 VT_SWAP_SETUP_TARGET=20 VT_SWAP_KEPT_SLEW=1 \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),FLOW_VARIANT=eco run PART_ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route)
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),FLOW_VARIANT=eco do-finish do-gds PART_ABSTRACT_DIR=$(TOP_ABSTRACT))
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(TOP_ECO)/6_final.odb \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

# Sign-off views from the partition's final database, in a folder of their
# own so that the top's flow views and their dates stay as built.
top-signoff-views:
	$(MAKE) --no-print-directory top-views TOP_ABSTRACT=$(TOP_WORK)/views VIEW_SOURCE=$(PART_ECO)/6_final.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
top-timing:
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),run PART_ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=timing \
	  TIMING_DB=$(TOP_PLACED) TIMING_SDC=3_place.sdc)

top-early:
	cd $(PROJECT_ROOT) && signoff run signoff/rast_top.toml --early $(TOP_PLACED)

# CI: views from the partition's global placement, top synthesis, and the
# early checks on the synthesized top, which CI does not place.
TOP_CI_VIEWS := $(PROJECT_ROOT)/build/ci/abstract

top-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory top-views TOP_ABSTRACT=$(TOP_CI_VIEWS) VIEW_SOURCE=$(PART_GP) && \
	$(MAKE) --no-print-directory top-synth-only TOP_ABSTRACT=$(TOP_CI_VIEWS) && \
	( cd $(PROJECT_ROOT) && signoff run signoff/rast_top.toml --early $(TOP_SYNTH) -D views=build/ci/abstract ); \
	status=$$?; \
	echo "top-ci: $$(( $$(date +%s) - start )) s wall time"; \
	exit $$status

# A short global route on the clock-tree database for the congestion map
# and overflow table; it writes no database.
CONGESTION_ITERATIONS ?= 3
top-congestion:
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),run PART_ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS))
