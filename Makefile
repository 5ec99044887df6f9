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

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

model-test:
	$(PYTHON) -m pytest -q model

clean:
	rm -rf build/*
