# ==========================================================================
# Makefile : build, test and sign-off entry points
# ==========================================================================

SHELL  := /bin/bash
PYTHON ?= python3

.PHONY: all ci model-test bench early model signoff clean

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

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# Both levels to GDS after their ECOs, the sign-off command on each and the
# project's own checks. Every step after the builds runs, and the target
# fails if any did. SIGNOFF_ARGS passes flags to the sign-off command, such
# as --release for a release run (nothing may be open).
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory part-eco ORFS_CORES=$(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory top-eco ORFS_CORES=$(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory top-signoff-views
	@failed=; \
	signoff run signoff/rast_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed rast_part"; \
	signoff run signoff/rast_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed rast_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	echo "signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

clean:
	rm -rf build/*
