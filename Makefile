# =============================================================================
# Makefile : Yorktona-HME build, test and sign-off
# =============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/yorktona_hme.toml
PYTHON  ?= python3
JOBS    ?= 8
RESULTS := build/flow/results/ihp-sg13g2/yorktona_hme/base
PLACED_GP := $(RESULTS)/3_3_place_gp.odb

.PHONY: ci model cases divide-check divide-check-bad bench mutants coverage early signoff power-rate \
        power-split power-split-bad views feed-points clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: model divide-check divide-check-bad
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(JOBS)
	$(MAKE) -f flow/flow.mk ci
	$(MAKE) -f flow/flow.mk check-floorplan-bad PLACED=$(PLACED_GP) CHECK_STAGE=global
	$(MAKE) -f flow/flow.mk placement-hooks-bad
	signoff run $(CONFIG) --early $(PLACED_GP) --out build/signoff-early -j $(JOBS)
	$(MAKE) -f scripts/checks.mk fourstate fourstate-bad tm2-spacing-bad
	$(MAKE) -f scripts/checks.mk scan-shift scan-shift-bad SCAN_ODB=$(PLACED_GP)
	$(MAKE) power-split-bad

# -----------------------------------------------------------------------------
# Reference model and cases
# -----------------------------------------------------------------------------

model:
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# Resampler step 5 for every g0, on the RTL and on a copy with the 28-bit
# fraction of an earlier build, which must fail
divide-check:
	$(PYTHON) scripts/divide_check.py rtl/hme_resampler.sv

divide-check-bad:
	@mkdir -p build
	sed -f tests/cases/divide_fraction_28.sed rtl/hme_resampler.sv > build/divide_fraction_28.sv
	! $(PYTHON) scripts/divide_check.py build/divide_fraction_28.sv > build/divide_check_bad.log 2>&1
	grep -q "DIVIDE FAIL: .* values differ" build/divide_check_bad.log
	@echo "divide-check-bad: the 28-bit fraction failed as expected"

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

# The project's own checks run whatever the verdict, and the target fails
# if either does
signoff:
	$(MAKE) -f flow/flow.mk finish
	$(MAKE) -f flow/flow.mk views
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) || status=1; \
	$(MAKE) -k -f scripts/checks.mk checks || status=1; \
	exit $$status

# Power of one line cycle of the rate case on the layout of VARIANT
VARIANT ?= base

power-rate:
	signoff run signoff/yorktona_hme_rate.toml --only power -D variant=$(VARIANT) \
	    --out build/power-rate-$(VARIANT) -j $(JOBS)

# Power of a sign-off run by group, unit and clock root, for example
# make power-split VARIANT=rel POWER_RUN=build/power-rate-rel
POWER_RUN ?= build/power-rate-$(VARIANT)

power-split:
	CLOCK_DB=build/flow/results/ihp-sg13g2/yorktona_hme/$(VARIANT)/6_final.odb \
	CLOCK_NETS=build/clock_nets_$(VARIANT).tsv \
	    openroad -no_init -no_splash -threads 1 -exit scripts/clock_nets.tcl
	$(PYTHON) scripts/power_split.py $(POWER_RUN) --clock-nets build/clock_nets_$(VARIANT).tsv

# A table with a cell of another kit must stop the split
power-split-bad:
	! $(PYTHON) scripts/power_split.py tests/cases/power_split_foreign.tsv > build/power_split_bad.log 2>&1
	grep -q "is neither a kit cell nor a kit SRAM" build/power_split_bad.log
	@echo "power-split-bad: the foreign cell failed as expected"

# Hand-off views into build/views
views:
	$(MAKE) -f flow/flow.mk views

# Supply feed points at the SoC strap crossings, from the routed layout
feed-points:
	FEED_DB=$(RESULTS)/6_final.odb FEED_TOML=signoff/feed_points.toml \
	    openroad -exit -no_splash -no_init scripts/feed_points.tcl

clean:
	rm -rf build/*
