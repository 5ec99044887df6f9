# ==========================================================================
# handoff.mk : hand-off views of both levels
# ==========================================================================
# Included by the project's Makefile after rast_top.mk, whose top-views
# target writes the partition's abstract and timing models.
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

HANDOFF_DIR          ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_TOP_RESULTS  ?= $(PROJECT_ROOT)/build/rast_top/results/asap7/rast_top/eco
HANDOFF_PART_RESULTS ?= $(PROJECT_ROOT)/build/rast_part/results/asap7/rast_part/eco
HANDOFF_THREADS      ?= 2

HANDOFF_OUT   := $(abspath $(HANDOFF_DIR))
HANDOFF_TOP   := $(abspath $(HANDOFF_TOP_RESULTS))
HANDOFF_PART  := $(abspath $(HANDOFF_PART_RESULTS))
HANDOFF_WORK  := $(HANDOFF_OUT)/work
HANDOFF_LOGS  := $(HANDOFF_OUT)/logs
HANDOFF_CELLS := $(HANDOFF_OUT)/cells
HANDOFF_SRAM  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_CLEAN := $(PROJECT_ROOT)/scripts/handoff/run_clean.sh

HANDOFF_VIEWS := rast_top.gds rast_top.v rast_top.spef rast_top_func.sdc rast_top_shift.sdc \
                 rast_part.gds rast_part.v rast_part.spef rast_part_func.sdc rast_part_shift.sdc \
                 rast_part.lef rast_part_slow.lib rast_part_typ.lib rast_part_fast.lib

.PHONY: handoff handoff-copy handoff-views handoff-sdc handoff-cells handoff-check

# --------------------------------------------------------------------------
# All views
# --------------------------------------------------------------------------
# Every view is written afresh, so that a step that failed leaves no view
# of an earlier run behind.
handoff:
	@start=$$(date +%s); \
	rm -rf $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS) cells logs work); \
	status=0; \
	for step in copy views sdc cells check; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-$$step || { status=1; break; }; \
	done; \
	echo "handoff: $$(( $$(date +%s) - start )) s wall time"; \
	exit $$status

# --------------------------------------------------------------------------
# GDS, netlists and parasitics
# --------------------------------------------------------------------------
# The top's GDS holds the partition's, merged by the flow. The kit has one
# set of extraction rules, so each level has one SPEF, written by the flow
# from its final database.
handoff-copy:
	@for level in $(HANDOFF_TOP) $(HANDOFF_PART); do \
	  for suffix in odb gds v spef; do \
	    test -s $$level/6_final.$$suffix || { echo "handoff: no $$level/6_final.$$suffix"; exit 1; }; \
	  done; \
	done
	mkdir -p $(HANDOFF_OUT)
	for suffix in gds v spef; do \
	  cp $(HANDOFF_TOP)/6_final.$$suffix $(HANDOFF_OUT)/rast_top.$$suffix && \
	  cp $(HANDOFF_PART)/6_final.$$suffix $(HANDOFF_OUT)/rast_part.$$suffix || exit 1; \
	done

# --------------------------------------------------------------------------
# Partition abstract and timing models
# --------------------------------------------------------------------------
# top-views runs in a work folder of its own, so that the top's build is
# left alone, with the partition's mode func SDC joined there as the flow
# joins it.
handoff-views:
	mkdir -p $(HANDOFF_WORK)
	cat $(PART_FUNC_SDC) > $(HANDOFF_WORK)/rast_part_func.sdc
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-views \
	  TOP_WORK=$(HANDOFF_WORK) TOP_ABSTRACT=$(HANDOFF_WORK)/views \
	  PART_SDC=$(HANDOFF_WORK)/rast_part_func.sdc VIEW_SOURCE=$(HANDOFF_PART)/6_final.odb \
	  ORFS_CORES=$(HANDOFF_THREADS)
	cp $(addprefix $(HANDOFF_WORK)/views/,rast_part.lef rast_part_slow.lib rast_part_typ.lib rast_part_fast.lib) \
	  $(HANDOFF_OUT)

# --------------------------------------------------------------------------
# Constraints by mode
# --------------------------------------------------------------------------
# Each mode's constraint files are read on the routed level at SS with its
# SPEF and written back as plain SDC, with the port budgets fixed to the
# register of mean clock arrival. The modes take the files of the sign-off
# configuration.
HANDOFF_PART_FUNC  := constraints/rast_part.sdc constraints/rast_part_scan.sdc
HANDOFF_PART_SHIFT := constraints/rast_part_shift.sdc
HANDOFF_TOP_FUNC   := constraints/rast_top.sdc constraints/rast_top_scan.sdc
HANDOFF_TOP_SHIFT  := constraints/rast_top_shift.sdc constraints/rast_top_scan.sdc

# $(call handoff_sdc,LEVEL,MODE,RESULTS,SDC FILES,MACRO LIBERTY)
handoff_sdc = \
	env LEVEL=$(1) MODE=$(2) DESIGN_DB=$(3)/6_final.odb DESIGN_SPEF=$(3)/6_final.spef \
	  SDC_FILES="$(4)" MACRO_LIBS="$(5)" SDC_OUT=$(HANDOFF_OUT)/$(1)_$(2).sdc FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_CLEAN) $(HANDOFF_LOGS)/sdc_$(1)_$(2).log "write_sdc: $(1) $(2) written" \
	  openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff/write_sdc.tcl

handoff-sdc:
	cd $(PROJECT_ROOT) && \
	$(call handoff_sdc,rast_part,func,$(HANDOFF_PART),$(HANDOFF_PART_FUNC),$(HANDOFF_SRAM)) && \
	$(call handoff_sdc,rast_part,shift,$(HANDOFF_PART),$(HANDOFF_PART_SHIFT),$(HANDOFF_SRAM)) && \
	$(call handoff_sdc,rast_top,func,$(HANDOFF_TOP),$(HANDOFF_TOP_FUNC),$(HANDOFF_OUT)/rast_part_slow.lib) && \
	$(call handoff_sdc,rast_top,shift,$(HANDOFF_TOP),$(HANDOFF_TOP_SHIFT),$(HANDOFF_OUT)/rast_part_slow.lib)

# --------------------------------------------------------------------------
# Restricted cell list and counts
# --------------------------------------------------------------------------
# The restricted set is derived again from the installed kit, and every
# netlist and database of both levels is counted against its withdrawn
# list. Every count runs, and the step fails if any did.
HANDOFF_COUNTED := rast_top_netlist:$(HANDOFF_OUT)/rast_top.v rast_top_database:$(HANDOFF_TOP)/6_final.odb \
                   rast_part_netlist:$(HANDOFF_OUT)/rast_part.v rast_part_database:$(HANDOFF_PART)/6_final.odb

handoff-cells:
	mkdir -p $(HANDOFF_CELLS)
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/cells/derive_cells.py --out $(HANDOFF_CELLS) | tee $(HANDOFF_CELLS)/derive_cells.txt
	@cd $(PROJECT_ROOT) && status=0; \
	for entry in $(HANDOFF_COUNTED); do \
	  $(PYTHON) scripts/cells/count_cells.py $${entry#*:} --withdrawn $(HANDOFF_CELLS)/withdrawn.txt \
	    > $(HANDOFF_CELLS)/$${entry%%:*}.txt 2>&1 || status=1; \
	  cat $(HANDOFF_CELLS)/$${entry%%:*}.txt; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------
handoff-check:
	HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) $(PROJECT_ROOT)/scripts/handoff/check_views.sh $(HANDOFF_OUT)
