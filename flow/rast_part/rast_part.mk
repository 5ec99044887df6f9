# ==========================================================================
# rast_part.mk : partition build to GDS, and its CI checks
# ==========================================================================
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

PART_CONFIG  := $(PROJECT_ROOT)/flow/rast_part/config.mk
PART_WORK    := $(PROJECT_ROOT)/build/rast_part
PART_RESULTS := $(PART_WORK)/results/asap7/rast_part/base
PART_REPORTS := $(PART_WORK)/reports/asap7/rast_part/base
PART_SDC     := $(PART_WORK)/rast_part_func.sdc
PART_PLACED  := $(PART_RESULTS)/3_place.odb
PART_GP      := $(PART_RESULTS)/3_3_place_gp.odb
PART_CTS     := $(PART_RESULTS)/4_cts.odb
PART_GRT     := $(PART_RESULTS)/5_1_grt.odb
PART_ROUTED  := $(PART_RESULTS)/5_route.odb
PART_FINAL   := $(PART_RESULTS)/6_final.odb
PART_ECO     := $(PART_WORK)/results/asap7/rast_part/eco

PART_FUNC_SDC := $(PROJECT_ROOT)/constraints/rast_part.sdc \
                 $(PROJECT_ROOT)/constraints/rast_part_scan.sdc

.PHONY: part-cells part-synth part-floorplan part-gp part-place part-cts part-grt part-route part-final part-eco \
        part-checks part-early part-ci part-clean part-timing

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
part-cells: $(CELLS_DIR)/dont_use.txt

# The flow takes one SDC, so the mode's files are joined in their order.
$(PART_SDC): $(PART_FUNC_SDC)
	mkdir -p $(dir $@)
	cat $^ > $@

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------
part-synth: $(CELLS_DIR)/dont_use.txt $(PART_SDC)
	$(call orfs,$(PART_CONFIG),$(PART_WORK),synth)
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(PART_RESULTS)/1_2_yosys.v \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

part-floorplan: part-synth
	$(call orfs,$(PART_CONFIG),$(PART_WORK),floorplan)

part-gp: part-floorplan
	$(call orfs,$(PART_CONFIG),$(PART_WORK),3_3_place_gp)

part-place: part-gp
	$(call orfs,$(PART_CONFIG),$(PART_WORK),place)
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(PART_PLACED) \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

part-cts: part-place
	$(call orfs,$(PART_CONFIG),$(PART_WORK),cts)
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(PART_CTS) \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

part-grt: part-cts
	$(call orfs,$(PART_CONFIG),$(PART_WORK),grt)

part-route: part-grt
	$(call orfs,$(PART_CONFIG),$(PART_WORK),route)

# The final step writes the GDS, the netlist and the SPEF, and reports.
part-final: part-route
	$(call orfs,$(PART_CONFIG),$(PART_WORK),finish)
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(PART_FINAL) \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

# The ECO works on the final database in its own variant, eco, and writes
# its result there as the routed database, from which the flow's fill,
# final report and GDS steps run. It times with the flow's current SDC.
part-eco: part-final
	mkdir -p $(PART_ECO)
	cp $(PART_SDC) $(PART_ECO)/5_route.sdc
	$(call orfs,$(PART_CONFIG),$(PART_WORK),FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_part/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	$(call orfs,$(PART_CONFIG),$(PART_WORK),FLOW_VARIANT=eco do-finish do-gds)
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(PART_ECO)/6_final.odb \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# PART_CHECK_ODB picks the database: global placement in CI, the placed
# design otherwise.
PART_CHECK_ODB ?= $(PART_PLACED)

part-checks:
	PLACED_ODB=$(PART_CHECK_ODB) PART_CONFIG=$(PART_CONFIG) \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/checks/part_floorplan.tcl
	PLACED_ODB=$(PART_CHECK_ODB) SDC_FILES="$(PART_FUNC_SDC)" \
	  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/checks/flow_check.tcl
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(PART_CHECK_ODB) \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

part-early:
	cd $(PROJECT_ROOT) && signoff run signoff/rast_part.toml --early $(PART_CHECK_ODB)

part-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) part-gp part-checks part-early PART_CHECK_ODB=$(PART_GP); \
	status=$$?; \
	echo "part-ci: $$(( $$(date +%s) - start )) s wall time"; \
	exit $$status

part-clean:
	rm -rf $(PART_WORK)

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
part-timing:
	$(call orfs,$(PART_CONFIG),$(PART_WORK),run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=timing \
	  TIMING_DB=$(PART_PLACED))
