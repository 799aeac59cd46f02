# =============================================================================
# Makefile : cotopaxi_unbd build, checks and sign-off
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/cotopaxi_unbd.toml
THREADS ?= 8

.PHONY: all ci lock bench unit mutants mutant-signatures coverage cases cases-check signoff clean

all: ci

# -----------------------------------------------------------------------------
# Front-end checks
# -----------------------------------------------------------------------------

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

unit:
	tests/unit/run.sh build/unit

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

# Outside CI: the draw of the mutants run must still hold the edited survivors.
mutant-signatures: mutants
	$(PYTHON) scripts/mutant_signatures.py --draw build/signoff/mutants/mutants/mutants.csv \
	  --build build/mutant_signatures

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

cases:
	$(PYTHON) model/generate_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/generate_cases.py --check tests/cases

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

-include flow/flow.mk

# -----------------------------------------------------------------------------
# Own checks of targets that signoff does not measure
# -----------------------------------------------------------------------------

-include scripts/checks.mk
-include integration/shell.mk

# -----------------------------------------------------------------------------
# ECO 1 on release 1.2
# -----------------------------------------------------------------------------

-include eco/eco1/eco.mk

# -----------------------------------------------------------------------------
# Release
# -----------------------------------------------------------------------------

# Release 1.3 is release 1.2's database with ECO 1. Both configurations are
# judged side by side, then the views, the integration shell, the flat
# timing comparison and the own checks run on the ECO's database. Every
# step runs, and any failure fails the target. A run whose ECO figures are
# to become the record is made with SIGNOFF_ARGS=--record.
signoff: $(FLOW_BUILD)/final.gds $(ECO1_FLOW)/final.gds power-sources-check
	@mkdir -p build/signoff $(ECO1_BUILD)/signoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-run > build/signoff/full.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco1-signoff-run > $(ECO1_BUILD)/signoff/full.log 2>&1 & eco=$$!; \
	wait $$base || status=1; cat build/signoff/full.log; \
	wait $$eco || status=1; cat $(ECO1_BUILD)/signoff/full.log; \
	for step in views eco1-views eco1-views-compare eco1-shell-check eco1-flat-check eco1-own-checks; do \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "$$step FAILED"; }; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	scripts/ci_steps.sh

clean:
	rm -rf build/*
