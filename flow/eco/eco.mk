# ==========================================================================
# eco.mk : point-drop interrupt ECO on the released top
# ==========================================================================
# Release 1.2 was built with this ECO on release 1.1's databases, from the
# sources of commit 956677a (Release 1.2), where the project's Makefile included
# this file after rast_top.mk. The patches are part of the RTL since, so
# the file is kept for that commit and no longer included.
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

ECO_NAME     ?= point_drop_irq
ECO_PATCHES  := rtl model bench
ECO_COMPLETE ?= 0

ECO_DIR := $(PROJECT_ROOT)/eco/$(ECO_NAME)
ECO_SRC := $(PROJECT_ROOT)/build/eco/src

# Release 1.1's build folder (cells/, rast_top/, rast_part/), whose
# synthesized netlist, final database and views the ECO starts from.
ECO_RELEASE     ?= $(PROJECT_ROOT)/build
ECO_RELEASE_TOP  = $(ECO_RELEASE)/rast_top/results/asap7/rast_top
ECO_BASE        ?= $(ECO_RELEASE_TOP)/eco

ECO_WORK    := $(PROJECT_ROOT)/build/eco/rast_top
ECO_RESULTS := $(ECO_WORK)/results/asap7/rast_top
ECO_SYNTH   := $(ECO_RESULTS)/base/1_2_yosys.v

.PHONY: eco-src eco-synth eco-change eco-apply eco-route eco-top eco-own-checks eco-handoff eco-signoff

# --------------------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------------------
# The patches are applied in the order of ECO_PATCHES. One that is not
# written yet is skipped, unless ECO_COMPLETE is 1. A hunk that does not
# apply exactly stops the target.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(PROJECT_ROOT) && cp -a rtl tb tests model $(ECO_SRC)/
	@for part in $(ECO_PATCHES); do \
	  file=$(ECO_DIR)/$$part.patch; \
	  if [ ! -f $$file ]; then \
	    if [ "$(ECO_COMPLETE)" = 1 ]; then echo "eco-src: $$file is missing"; exit 1; fi; \
	    echo "eco-src: $$part.patch not written, skipped"; \
	    continue; \
	  fi; \
	  echo "eco-src: applying $$part.patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $$file || exit 1; \
	done

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------
# The released top's configuration, script, SDC and cell list, with only
# the sources taken from the patched copy. The partition's views are the
# release's own.
eco-synth: eco-src $(CELLS_DIR)/dont_use.txt
	cmp $(CELLS_DIR)/dont_use.txt $(ECO_RELEASE)/cells/dont_use.txt
	mkdir -p $(ECO_WORK)
	cat $(TOP_FUNC_SDC) > $(ECO_WORK)/rast_top.sdc
	cmp $(ECO_WORK)/rast_top.sdc $(ECO_RELEASE)/rast_top/rast_top.sdc
	rm -f $(ECO_SYNTH)
	$(call orfs,$(TOP_CONFIG),$(ECO_WORK),synth PART_ABSTRACT_DIR=$(ECO_RELEASE)/rast_top/abstract \
	  VERILOG_FILES="$$(LC_ALL=C ls $(ECO_SRC)/rtl/top/*.v | tr '\n' ' ')")
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(ECO_SYNTH) --slvt-max 100 \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

# --------------------------------------------------------------------------
# Netlist change
# --------------------------------------------------------------------------
# Derived from both syntheses and the release's final netlist, proved equal
# to the new netlist, and compared with the reviewed list in eco/. A list
# that differs stops the target; ECO_CHANGE_UPDATE=1 writes it there.
ECO_CHANGE        := $(ECO_DIR)/change.tcl
ECO_CHANGE_WORK   := $(PROJECT_ROOT)/build/eco/change
ECO_CHANGE_UPDATE ?= 0

eco-change: eco-synth
	mkdir -p $(ECO_CHANGE_WORK)
	$(PYTHON) $(PROJECT_ROOT)/flow/eco/derive_change.py \
	  --release-synth $(ECO_RELEASE_TOP)/base/1_2_yosys.v --eco-synth $(ECO_SYNTH) \
	  --final $(ECO_BASE)/6_final.v --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --work $(ECO_CHANGE_WORK) --out $(ECO_CHANGE_WORK)/change.tcl
	@if [ "$(ECO_CHANGE_UPDATE)" = 1 ]; then cp $(ECO_CHANGE_WORK)/change.tcl $(ECO_CHANGE); fi
	diff $(ECO_CHANGE) $(ECO_CHANGE_WORK)/change.tcl

# --------------------------------------------------------------------------
# Change on the released database
# --------------------------------------------------------------------------
# A flow variant of its own, started from the release's final database.
# New cells take fill cells' sites beside their loads, and nothing of the
# release moves (eco_apply.tcl checks every cell). Writes 5_4_eco.odb, its
# nets to route again (5_4_eco_nets.txt) and 5_4_eco_report.txt.
ECO_VARIANT   := point_drop
ECO_PLACED    := $(ECO_RESULTS)/$(ECO_VARIANT)
ECO_PART_GDS  ?= $(ECO_RELEASE)/rast_part/results/asap7/rast_part/eco/6_final.gds
ECO_ORFS_ARGS  = FLOW_VARIANT=$(ECO_VARIANT) PART_ABSTRACT_DIR=$(ECO_RELEASE)/rast_top/abstract \
                 ADDITIONAL_GDS=$(ECO_PART_GDS)

eco-apply: eco-change
	mkdir -p $(ECO_PLACED)
	ln -sf $(ECO_BASE)/6_final.odb $(ECO_PLACED)/release_final.odb
	cp $(ECO_WORK)/rast_top.sdc $(ECO_PLACED)/release_final.sdc
	rm -f $(addprefix $(ECO_PLACED)/,5_4_eco.odb 5_4_eco.sdc 5_4_eco_nets.txt)
	$(call orfs,$(TOP_CONFIG),$(ECO_WORK),$(ECO_ORFS_ARGS) run ECO_CHANGE=$(ECO_CHANGE) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco)
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(ECO_PLACED)/5_4_eco.odb \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

# --------------------------------------------------------------------------
# Routing, fill, final views and GDS
# --------------------------------------------------------------------------
# Only the nets whose pins changed are routed again (eco_route.tcl). A pin
# without access point stops the router; its net is recorded in
# 5_5_eco_access.txt and the next attempt, in a new session, routes it
# again too. 5_5_eco_rerouted.txt lists every net whose wires changed,
# with the reason. The final step writes 6_final.odb, .v, .spef and .sdc,
# and the GDS with the partition's merged in, as for the release's top.
ECO_ROUTE_THREADS  ?= 8
ECO_ROUTE_ATTEMPTS ?= 4

eco-route: ORFS_CORES = $(ECO_ROUTE_THREADS)
eco-route: $(CELLS_DIR)/dont_use.txt
	test -s $(ECO_PLACED)/5_4_eco.odb
	rm -f $(addprefix $(ECO_PLACED)/,5_5_eco_access.txt 5_5_eco_rerouted.txt 5_route.odb 5_route.sdc \
	  6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.v 6_final.spef 6_final.def 6_final.gds)
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  lines=$$(cat $(ECO_PLACED)/5_5_eco_access.txt 2>/dev/null | wc -l); \
	  $(call orfs,$(TOP_CONFIG),$(ECO_WORK),$(ECO_ORFS_ARGS) run \
	    ECO_ROUTE_ATTEMPT=$$attempt \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$$attempt) && break; \
	  if [ $$(cat $(ECO_PLACED)/5_5_eco_access.txt 2>/dev/null | wc -l) -le $$lines ]; then exit 1; fi; \
	  echo "eco-route: attempt $$attempt stopped on a pin without access point, routing again"; \
	done; test -s $(ECO_PLACED)/5_route.odb
	$(call orfs,$(TOP_CONFIG),$(ECO_WORK),$(ECO_ORFS_ARGS) do-finish do-gds)
	$(PYTHON) $(PROJECT_ROOT)/scripts/cells/count_cells.py $(ECO_PLACED)/6_final.odb \
	  --withdrawn $(CELLS_DIR)/withdrawn.txt

# --------------------------------------------------------------------------
# Whole ECO, own checks and hand-off
# --------------------------------------------------------------------------
# The own checks and the hand-off take the ECO's top and the release's
# partition.
ECO_PART_RESULTS := $(ECO_RELEASE)/rast_part/results/asap7/rast_part

eco-top:
	$(MAKE) --no-print-directory eco-apply
	$(MAKE) --no-print-directory eco-route

eco-own-checks:
	$(MAKE) --no-print-directory own-checks \
	  OWN_TOP_SYNTH=$(ECO_RESULTS)/base OWN_TOP_RESULTS=$(ECO_PLACED) \
	  OWN_PART_SYNTH=$(ECO_PART_RESULTS)/base OWN_PART_RESULTS=$(ECO_PART_RESULTS)/eco

eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(PROJECT_ROOT)/build/eco/handoff \
	  HANDOFF_TOP_RESULTS=$(ECO_PLACED) HANDOFF_PART_RESULTS=$(ECO_PART_RESULTS)/eco

# --------------------------------------------------------------------------
# ECO from its release's build to hand-off
# --------------------------------------------------------------------------
# After make signoff has built and judged release 1.1 in ECO_RELEASE: the
# ECO (eco-top), its sign-off (signoff/rast_top_eco.toml, with
# SIGNOFF_ARGS) beside its own checks, and its hand-off views. Release 1.2
# is make signoff SIGNOFF_ARGS=--release, then make eco-signoff
# SIGNOFF_ARGS=--release, in one clean checkout.
eco-signoff:
	$(MAKE) --no-print-directory eco-top ORFS_CORES=$(SIGNOFF_JOBS)
	@mkdir -p $(SIGNOFF_LOGS); failed=; start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-own-checks > $(SIGNOFF_LOGS)/eco-own-checks.log 2>&1 & own=$$!; \
	signoff run signoff/rast_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  -D release=$(ECO_RELEASE) -D views=$(ECO_RELEASE)/rast_top/views || failed="$$failed rast_top_eco"; \
	wait $$own || failed="$$failed eco-own-checks"; \
	echo "eco-signoff: own checks:"; cat $(SIGNOFF_LOGS)/eco-own-checks.log; \
	$(MAKE) --no-print-directory eco-handoff || failed="$$failed eco-handoff"; \
	echo "eco-signoff: failed:$${failed:- none}, $$(( $$(date +%s) - start )) s after the ECO's build"; \
	test -z "$$failed"
