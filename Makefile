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
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	scripts/ci_steps.sh

clean:
	rm -rf build/*
