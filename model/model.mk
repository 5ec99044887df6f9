# ==========================================================================
# model.mk : Murphi models and the throughput cycle model
# ==========================================================================

PYTHON     ?= python3
MURPHI_OUT ?= build/cycle/murphi

.PHONY: model cycle-model

# tile-slot protocol and blend pipeline, each limited to 300 s
model:
	bash model/murphi/run.sh $(MURPHI_OUT)

# planned microarchitecture against the 0.37 points per cycle it must give
cycle-model:
	$(PYTHON) model/cycle_model.py --lanes 4 --gap 0 --require 0.37
