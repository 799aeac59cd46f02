# =============================================================================
# Makefile : cotopaxi_unbd build, checks and sign-off
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/cotopaxi_unbd.toml
THREADS ?= 8

.PHONY: all ci lock bench-sources bench unit mutants mutant-signatures coverage cases cases-check signoff clean

all: ci

# -----------------------------------------------------------------------------
# Front-end checks
# -----------------------------------------------------------------------------

lock:
	signoff lock

# The testbench of the design is the locked testbench with the patches in
# bench/, applied to a copy in build/bench that design.json names.
BENCH_PATCHES = $(sort $(wildcard bench/*.patch))

bench-sources:
	rm -rf build/bench/tb
	mkdir -p build/bench
	cp -r tb build/bench/
	for patch in $(BENCH_PATCHES); do \
	  patch -s -p1 -d build/bench --no-backup-if-mismatch < $$patch || exit 1; done

bench: bench-sources
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

unit:
	tests/unit/run.sh build/unit

mutants: bench-sources
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

# Outside CI: the draw of the mutants run must still hold the edited survivors.
mutant-signatures: mutants
	$(PYTHON) scripts/mutant_signatures.py --draw build/signoff/mutants/mutants/mutants.csv \
	  --build build/mutant_signatures

coverage: bench-sources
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
# Release
# -----------------------------------------------------------------------------

# Sign-off, hand-off views, the integration shell on those views, the flat
# timing comparison and the own checks all run, and any failure fails the
# target. A run whose figures are to become the record is made with
# SIGNOFF_ARGS=--record.
signoff: $(FLOW_BUILD)/final.gds power-sources-check bench-sources
	@status=0; \
	for step in signoff-run views shell-check flat-check own-checks; do \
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
