# ==========================================================================
# common.mk : shared make settings for the ORFS runs
# ==========================================================================
ifndef FLOW_COMMON_MK
FLOW_COMMON_MK := 1

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
ORFS_CORES   ?= 4
CELLS_DIR    := $(PROJECT_ROOT)/build/cells

# --------------------------------------------------------------------------
# Restricted cell list
# --------------------------------------------------------------------------
$(CELLS_DIR)/dont_use.txt: $(PROJECT_ROOT)/scripts/cells/derive_cells.py
	$(PYTHON) $< --out $(CELLS_DIR)

# --------------------------------------------------------------------------
# ORFS call
# --------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS from its own config, so the list is
# given on make's command line, where it wins.
# $(call orfs,CONFIG,WORK_HOME,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(1) WORK_HOME=$(2) NUM_CORES=$(ORFS_CORES) \
	DONT_USE_CELLS="$$(cat $(CELLS_DIR)/dont_use.txt)" $(3)

endif
