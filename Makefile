# ==========================================================================
# Makefile : build, test and sign-off entry points
# ==========================================================================

SHELL  := /bin/bash
PYTHON ?= python3

.PHONY: all ci model-test barrier-proof bench early model signoff clean

all: ci

-include flow/rast_part/rast_part.mk
-include flow/rast_top/rast_top.mk
-include model/model.mk
-include scripts/sta/own.mk
-include flow/handoff/handoff.mk

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

model-test:
	$(PYTHON) -m pytest -q model

# Configuration barrier against eight free partitions and wire delays
barrier-proof:
	mkdir -p build/formal
	cd scripts/formal && sby -f --prefix $(CURDIR)/build/formal/cfg_barrier cfg_barrier.sby

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# Both levels to GDS after their ECOs, the sign-off command on each and the
# project's own checks. Every step after the builds runs, and the target
# fails if any did. SIGNOFF_ARGS passes flags to the sign-off command, such
# as --release for a release run (nothing may be open).
#
# The partition's sign-off runs while the top is built, and the own checks
# while the top is signed off, each with its output in build/signoff-logs
# and shown once it ends. Both read only finished results. The partition's
# sign-off took 18 minutes on this machine, and the top takes about 35 from
# its views to global route, so it ends before the top's detailed routing;
# the builds keep their thread count, and their results do not depend on
# what runs beside them. Together this saves about 40 minutes of the run's
# six hours.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff-logs

signoff:
	$(MAKE) --no-print-directory part-eco ORFS_CORES=$(SIGNOFF_JOBS)
	@mkdir -p $(SIGNOFF_LOGS); failed=; start=$$(date +%s); \
	signoff run signoff/rast_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_LOGS)/rast_part.log 2>&1 & part=$$!; \
	built=1; \
	{ $(MAKE) --no-print-directory top-eco ORFS_CORES=$(SIGNOFF_JOBS) && \
	  $(MAKE) --no-print-directory top-signoff-views; } || built=0; \
	wait $$part || failed="$$failed rast_part"; \
	echo "signoff: rast_part:"; cat $(SIGNOFF_LOGS)/rast_part.log; \
	if [ $$built = 0 ]; then echo "signoff: failed:$$failed top-build"; exit 1; fi; \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & own=$$!; \
	signoff run signoff/rast_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed rast_top"; \
	wait $$own || failed="$$failed own-checks"; \
	echo "signoff: own checks:"; cat $(SIGNOFF_LOGS)/own-checks.log; \
	echo "signoff: failed:$${failed:- none}, $$(( $$(date +%s) - start )) s after the partition's build"; \
	test -z "$$failed"

clean:
	rm -rf build/*
