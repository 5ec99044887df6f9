# ==========================================================================
# own.mk : the project's own checks on both routed levels
# ==========================================================================
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/common/common.mk

OWN_PART_SYNTH   ?= $(PROJECT_ROOT)/build/rast_part/results/asap7/rast_part/base
OWN_PART_RESULTS ?= $(PROJECT_ROOT)/build/rast_part/results/asap7/rast_part/eco
OWN_TOP_SYNTH    ?= $(PROJECT_ROOT)/build/rast_top/results/asap7/rast_top/base
OWN_TOP_RESULTS  ?= $(PROJECT_ROOT)/build/rast_top/results/asap7/rast_top/eco
OWN_THREADS      ?= 2
OWN_STA          := sta -threads $(OWN_THREADS) -no_init -no_splash -exit
OWN_OPENROAD     := openroad -threads $(OWN_THREADS) -no_init -no_splash -exit
OWN_CHECKS       := flat-timing clock-tree floorplan-measure cell-count scan-shift xprop

.PHONY: own-checks $(OWN_CHECKS) own-checks-selftest

# --------------------------------------------------------------------------
# All checks
# --------------------------------------------------------------------------
# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "own-checks: failed:$${failed:- none}"; \
	test -z "$$failed"

# --------------------------------------------------------------------------
# Timing across the hierarchy
# --------------------------------------------------------------------------
# One session for each mode and corner, on the final netlists and SPEF.
OWN_FLAT_FILES := TOP_NETLIST=$(OWN_TOP_RESULTS)/6_final.v TOP_SPEF=$(OWN_TOP_RESULTS)/6_final.spef \
                  PART_NETLIST=$(OWN_PART_RESULTS)/6_final.v PART_SPEF=$(OWN_PART_RESULTS)/6_final.spef

flat-timing:
	@cd $(PROJECT_ROOT) && status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(OWN_FLAT_FILES) MODE=$$mode CORNER=$$corner $(OWN_STA) scripts/sta/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

clock-tree:
	cd $(PROJECT_ROOT) && $(OWN_FLAT_FILES) $(OWN_STA) scripts/sta/clock_tree.tcl

# --------------------------------------------------------------------------
# Floorplan figures
# --------------------------------------------------------------------------
floorplan-measure:
	cd $(PROJECT_ROOT) && PART_ODB=$(OWN_PART_RESULTS)/6_final.odb TOP_ODB=$(OWN_TOP_RESULTS)/6_final.odb \
	  $(OWN_OPENROAD) scripts/checks/floorplan_measure.tcl

# --------------------------------------------------------------------------
# Cells, scan and reset
# --------------------------------------------------------------------------
# The SLVT share is a target of the built level, so synthesized netlists are
# held to the withdrawn count alone, as in the top's flow.
OWN_SYNTHESIZED := $(OWN_PART_SYNTH)/1_2_yosys.v $(OWN_TOP_SYNTH)/1_2_yosys.v
OWN_FINAL       := $(OWN_PART_RESULTS)/6_final.v $(OWN_PART_RESULTS)/6_final.odb \
                   $(OWN_TOP_RESULTS)/6_final.v $(OWN_TOP_RESULTS)/6_final.odb

cell-count: $(CELLS_DIR)/dont_use.txt
	@cd $(PROJECT_ROOT) && status=0; \
	for design in $(OWN_SYNTHESIZED); do \
	  $(PYTHON) scripts/cells/count_cells.py $$design --slvt-max 100 --withdrawn $(CELLS_DIR)/withdrawn.txt || status=1; \
	done; \
	for design in $(OWN_FINAL); do \
	  $(PYTHON) scripts/cells/count_cells.py $$design --withdrawn $(CELLS_DIR)/withdrawn.txt || status=1; \
	done; \
	exit $$status

# Chains exist from the stitched placement on, so only the final netlists
# are shifted. The top's chains run through the partitions.
scan-shift:
	@cd $(PROJECT_ROOT) && status=0; \
	scripts/sim/scan_shift --top rast_part --chains 8 $(OWN_PART_RESULTS)/6_final.v || status=1; \
	scripts/sim/scan_shift --top rast_top --chains 9 $(OWN_TOP_RESULTS)/6_final.v $(OWN_PART_RESULTS)/6_final.v || status=1; \
	exit $$status

# The bench drives the top's ports, so each top netlist runs with the
# partition's netlist of the same stage.
xprop:
	@cd $(PROJECT_ROOT) && status=0; \
	scripts/sim/xprop $(OWN_TOP_SYNTH)/1_2_yosys.v $(OWN_PART_SYNTH)/1_2_yosys.v || status=1; \
	scripts/sim/xprop $(OWN_TOP_RESULTS)/6_final.v $(OWN_PART_RESULTS)/6_final.v || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Self-test on the two-level cases
# --------------------------------------------------------------------------
# The case's parasitics are written by its generator into OWN_SPEF.
OWN_CASE := tests/cases/flat_timing
OWN_SPEF := build/own/cases
OWN_LOG  := build/own/selftest
OWN_ENV  := TOP=tiny_top PART=tiny_part \
            TOP_NETLIST=$(OWN_CASE)/tiny_top.v PART_NETLIST=$(OWN_CASE)/tiny_part.v \
            TOP_SPEF=$(OWN_SPEF)/tiny_top.spef PART_SPEF=$(OWN_SPEF)/tiny_part.spef \
            SDC_FILES=$(OWN_CASE)/tiny_func.sdc

# $(call own_passes,NAME,SETTINGS,SCRIPT): the run must pass.
own_passes = \
	if env $(OWN_ENV) $(2) $(OWN_STA) scripts/sta/$(3) > $(OWN_LOG)/$(1).log 2>&1; then \
	  grep -E "WNS|insertion|skew|PASS" $(OWN_LOG)/$(1).log; \
	else \
	  cat $(OWN_LOG)/$(1).log; echo "own-checks-selftest: $(1) failed, a pass was expected"; exit 1; \
	fi

# $(call own_fails,NAME,MESSAGE,SETTINGS,SCRIPT): the run must fail and
# print MESSAGE.
own_fails = \
	if env $(OWN_ENV) $(3) $(OWN_STA) scripts/sta/$(4) > $(OWN_LOG)/$(1).log 2>&1; then \
	  cat $(OWN_LOG)/$(1).log; echo "own-checks-selftest: $(1) passed, a failure was expected"; exit 1; \
	elif ! grep -q "$(2)" $(OWN_LOG)/$(1).log; then \
	  cat $(OWN_LOG)/$(1).log; echo "own-checks-selftest: $(1) failed without '$(2)'"; exit 1; \
	else \
	  echo "own-checks-selftest: $(1) failed as expected: $$(grep -m1 "$(2)" $(OWN_LOG)/$(1).log)"; \
	fi

own-checks-selftest:
	@cd $(PROJECT_ROOT) && mkdir -p $(OWN_LOG) && \
	$(PYTHON) $(OWN_CASE)/spef_cases.py $(OWN_SPEF) && \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(call own_passes,flat_$${mode}_$$corner,SDC_FILES=$(OWN_CASE)/tiny_$$mode.sdc MODE=$$mode CORNER=$$corner,flat_timing.tcl); \
	  done; \
	done && \
	$(call own_passes,clock_tree,,clock_tree.tcl) && \
	$(call own_fails,missing_netlist,missing input,TOP_NETLIST=$(OWN_CASE)/absent.v,flat_timing.tcl) && \
	$(call own_fails,missing_spef,missing input,PART_SPEF=$(OWN_SPEF)/absent.spef,flat_timing.tcl) && \
	$(call own_fails,missing_sdc,missing input,SDC_FILES=$(OWN_CASE)/absent.sdc,flat_timing.tcl) && \
	$(call own_fails,unannotated,drivers without parasitics: t1/QN,TOP_SPEF=$(OWN_SPEF)/tiny_top_unannotated.spef,flat_timing.tcl) && \
	$(call own_fails,stale_spef,parasitics gave,PART_SPEF=$(OWN_SPEF)/tiny_part_stale.spef,flat_timing.tcl) && \
	$(call own_fails,truncated_spef,cannot parse,PART_SPEF=$(OWN_SPEF)/tiny_part_truncated.spef,flat_timing.tcl) && \
	$(call own_fails,negative_slack,negative slack in mode func,SDC_FILES=$(OWN_CASE)/tiny_tight.sdc,flat_timing.tcl) && \
	$(call own_fails,gated_unclocked,registers without a clock,SDC_FILES=$(OWN_CASE)/tiny_shift.sdc,flat_timing.tcl) && \
	$(call own_fails,slow_clock,skew over,PART_SPEF=$(OWN_SPEF)/tiny_part_slow_clock.spef,clock_tree.tcl) && \
	$(call own_fails,clock_missing_spef,missing input,TOP_SPEF=$(OWN_SPEF)/absent.spef,clock_tree.tcl)
