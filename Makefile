# ------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of cortes-teq
# ------------------------------------------------------------------------

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       ?= signoff/cortes_teq.toml
JOBS         ?= 4
# e.g. --record, to write the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.DEFAULT_GOAL := all

include flow/flow.mk
include flow/route.mk
include flow/rm11.mk
include tests/dft/dft.mk
include ci.mk

.PHONY: all cases model-test model-bler unit unit-rm11 bench function early signoff signoff-base picture picture-final clean

all: signoff views check-floorplan ir-estimate picture picture-final

# ------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

# Block error rate of both rate matchings, about 21 minutes on three
# processes, outside CI
model-bler:
	$(PYTHON) model/rate_matching_bler.py

unit:
	$(PYTHON) tests/unit/decoder/run.py
	$(PYTHON) tests/unit/equalizer/run.py

# The changed rate-matching units of release 1.1, on the patched copy
unit-rm11: $(RM11_SRC_DEPS)
	$(PYTHON) tests/unit/rate_matching/run.py --rtl $(RM11_SRC)/rtl --build build/rate_matching

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff-bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff-function

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/5_place.odb -j $(JOBS) --out build/signoff-early

# The block's sign-off. The rate-matching ECO (flow/rm11.mk) is signed
# off on its own database by signoff-rm11, outside this target.
signoff: signoff-base

# The whole sign-off on release 1.0's final database, then the project's
# own checks on the same database. Every step runs, so that one miss
# does not hide the next, and the target fails if any did.
signoff-base: finish bumps
	@failed=""; \
	cmp $(FLOW_DIR)/power_sources.toml signoff/cortes_teq.power.toml || \
	  { echo "signoff/cortes_teq.power.toml differs from the grid's bumps: copy $(FLOW_DIR)/power_sources.toml"; failed="$$failed power-sources"; }; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check-final || failed="$$failed check-final"; \
	$(MAKE) --no-print-directory dft DFT_ODB=$(FLOW_DIR)/8_final.odb DFT_DEPS= || failed="$$failed dft"; \
	$(MAKE) --no-print-directory ir-report || failed="$$failed ir-report"; \
	$(MAKE) --no-print-directory check-peaks || failed="$$failed check-peaks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# ------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------

# The committed picture of the placed layout, halved into a palette PNG.
picture: place
	$(PYTHON) flow/scripts/picture.py $(FLOW_DIR)/5_place.png runs/place.png

picture-final: finish
	$(PYTHON) flow/scripts/picture.py $(FLOW_DIR)/8_final.png runs/final.png

clean:
	rm -rf build/*
