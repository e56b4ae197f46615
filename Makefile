# =============================================================================
# Makefile : Yorktona-HME build, test and sign-off
# =============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/yorktona_hme.toml
PYTHON  ?= python3
JOBS    ?= 8
RESULTS := build/flow/results/ihp-sg13g2/yorktona_hme/base
PLACED_GP := $(RESULTS)/3_3_place_gp.odb

.PHONY: ci model cases bench mutants coverage early signoff views clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: model
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(JOBS)
	$(MAKE) -f flow/flow.mk ci
	$(MAKE) -f flow/flow.mk check-floorplan-bad PLACED=$(PLACED_GP) CHECK_STAGE=global
	signoff run $(CONFIG) --early $(PLACED_GP) --out build/signoff-early -j $(JOBS)
	$(MAKE) -f scripts/checks.mk fourstate fourstate-bad
	$(MAKE) -f scripts/checks.mk scan-shift scan-shift-bad SCAN_ODB=$(PLACED_GP)

# -----------------------------------------------------------------------------
# Reference model and cases
# -----------------------------------------------------------------------------

model:
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff-mutants -j $(JOBS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff-coverage -j $(JOBS)

# -----------------------------------------------------------------------------
# Layout and sign-off
# -----------------------------------------------------------------------------

early:
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff-early -j $(JOBS)

signoff:
	$(MAKE) -f flow/flow.mk finish
	signoff run $(CONFIG) -j $(JOBS)
	$(MAKE) -f scripts/checks.mk checks

clean:
	rm -rf build/*
