# ==========================================================================
# rast_top.mk : top-level flow through placement
# ==========================================================================
# Included by the project's Makefile after rast_part.mk, whose placed
# database (PART_PLACED) and SDC (PART_SDC) the partition views come from.
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

TOP_CONFIG   := $(PROJECT_ROOT)/flow/rast_top/config.mk
TOP_WORK     := $(PROJECT_ROOT)/build/rast_top
TOP_RESULTS  := $(TOP_WORK)/results/asap7/rast_top/base
TOP_ABSTRACT := $(TOP_WORK)/abstract
TOP_SDC      := $(TOP_WORK)/rast_top.sdc
TOP_PLACED   := $(TOP_RESULTS)/3_place.odb

TOP_FUNC_SDC := $(PROJECT_ROOT)/constraints/rast_top.sdc \
                $(PROJECT_ROOT)/constraints/rast_top_scan.sdc

.PHONY: top-abstract top-synth top-floorplan top-place top-timing top-early

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
# The flow takes one SDC, so the mode's files are joined in their order.
$(TOP_SDC): $(TOP_FUNC_SDC)
	mkdir -p $(dir $@)
	cat $^ > $@

# Partition views from its placed database, one OpenROAD session a corner
$(TOP_ABSTRACT)/rast_part.lef: $(PART_PLACED) $(PART_SDC) $(PROJECT_ROOT)/flow/rast_top/abstract.tcl
	mkdir -p $(TOP_ABSTRACT)
	for corner in slow fast typ; do \
	  $(call orfs,$(PART_CONFIG),$(TOP_WORK)/abstract_run,run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_DB=$(PART_PLACED) VIEW_SDC=$(PART_SDC) VIEW_DIR=$(TOP_ABSTRACT)) \
	    > $(TOP_ABSTRACT)/$$corner.log 2>&1 || exit 1; \
	done

top-abstract: part-place
	$(MAKE) --no-print-directory $(TOP_ABSTRACT)/rast_part.lef

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------
top-synth: $(CELLS_DIR)/dont_use.txt $(TOP_SDC) top-abstract
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),synth PART_ABSTRACT_DIR=$(TOP_ABSTRACT))
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(TOP_RESULTS)/1_2_yosys.v \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

top-floorplan: top-synth
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),floorplan PART_ABSTRACT_DIR=$(TOP_ABSTRACT))

top-place: top-floorplan
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),place PART_ABSTRACT_DIR=$(TOP_ABSTRACT))
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(TOP_PLACED) \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
top-timing:
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),run PART_ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/timing.tcl RUN_LOG_NAME_STEM=timing \
	  TIMING_DB=$(TOP_PLACED))

top-early:
	signoff run signoff/rast_top.toml --early $(TOP_PLACED)
