# =============================================================================
# checks.mk : own checks of targets that sign-off does not measure
# =============================================================================

CHECKS_BUILD   ?= build/checks
CHECKS_FLOW    ?= build/flow
CHECKS_DESIGN  ?= design.json
CHECKS_SIGNOFF ?= build/signoff/*
CHECKS_PYTHON  ?= python3
CHECKS_TESTS    = $(CHECKS_BUILD)/tests

# The final database once it exists, else the placed one.
CHECKS_STAGE   ?= $(if $(wildcard $(CHECKS_FLOW)/final.odb),final,place)
CHECKS_ODB      = $(CHECKS_FLOW)/$(CHECKS_STAGE).odb
CHECKS_NETLIST  = $(CHECKS_BUILD)/netlist/$(CHECKS_STAGE).v

# Typical-corner parasitics of the sign-off run. The placed database has
# none and is analysed with placement estimates.
CHECKS_SPEF    ?= $(if $(filter final,$(CHECKS_STAGE)),$(firstword \
                  $(wildcard $(CHECKS_SIGNOFF)/parasitics/*typ*.spef)))

CHECKS_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# Utilization is measured on the final database whatever the stage.
CHECKS_FINAL    = $(CHECKS_FLOW)/final.odb

CHECKS_LIST     = check-xprop check-isolation check-gating check-scan check-power check-em \
                  check-utilization check-antenna

# The stricter antenna deck reads the GDS of the flow.
CHECKS_GDS     ?= $(CHECKS_FLOW)/final.gds
CHECKS_THREADS ?= $(or $(THREADS),4)

.PHONY: own-checks own-checks-test $(CHECKS_LIST) $(addsuffix -test,$(CHECKS_LIST)) \
        checks-clean checks-netlist

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------

# Every check runs, failed or not, and the summary counts them.
own-checks:
	@passed=0; failed=0; \
	for check in $(CHECKS_LIST); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$check FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; test $$failed -eq 0

own-checks-test:
	@passed=0; failed=0; \
	for check in $(CHECKS_LIST); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check-test; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$check-test FAILED"; fi; \
	done; \
	echo "own check tests: $$passed passed, $$failed failed"; test $$failed -eq 0

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

checks-netlist: $(CHECKS_NETLIST)

$(CHECKS_BUILD)/netlist/%.v: $(CHECKS_FLOW)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@ openroad -exit -no_init scripts/write_netlist.tcl \
	  > $(@D)/$*.log 2>&1 || { echo "write_netlist failed, see $(@D)/$*.log"; exit 1; }

$(CHECKS_TESTS)/%.v: $(CHECKS_TESTS)/%.odb scripts/write_netlist.tcl
	CHECK_ODB=$< CHECK_NETLIST=$@ openroad -exit -no_init scripts/write_netlist.tcl \
	  > $(@D)/$*.log 2>&1 || { echo "write_netlist failed, see $(@D)/$*.log"; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-xprop:
	$(CHECKS_PYTHON) scripts/check_xprop.py --design $(CHECKS_DESIGN) --build $(CHECKS_BUILD)/xprop

check-isolation:
	$(CHECKS_PYTHON) scripts/check_isolation.py --design $(CHECKS_DESIGN) --rtl-build $(CHECKS_BUILD)/rtl \
	  --build $(CHECKS_BUILD)/isolation

check-gating: $(CHECKS_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/gating
	$(CHECKS_PYTHON) scripts/check_gating.py $< --liberty $(CHECKS_LIBERTY) \
	  --report $(CHECKS_BUILD)/gating/$(CHECKS_STAGE)_ungated.txt

check-scan: $(CHECKS_NETLIST)
	$(CHECKS_PYTHON) scripts/check_scan.py $< --build $(CHECKS_BUILD)/scan/$(CHECKS_STAGE)

check-power: $(CHECKS_NETLIST)
	@if [ $(CHECKS_STAGE) = final ] && [ -z "$(CHECKS_SPEF)" ]; then \
	  echo "FAIL power no typical-corner SPEF of the sign-off run for final.odb"; exit 1; fi
	$(CHECKS_PYTHON) scripts/check_power.py --netlist $< --odb $(CHECKS_ODB) \
	  --spef "$(CHECKS_SPEF)" --design $(CHECKS_DESIGN) --build $(CHECKS_BUILD)/power/$(CHECKS_STAGE)

# Grid currents at the full-load activity of check-power.
check-em:
	@test -f $(CHECKS_BUILD)/power/$(CHECKS_STAGE)/sustained.saif || \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-power || true
	$(CHECKS_PYTHON) scripts/check_em.py --odb $(CHECKS_ODB) --spef "$(CHECKS_SPEF)" \
	  --saif $(CHECKS_BUILD)/power/$(CHECKS_STAGE)/sustained.saif --build $(CHECKS_BUILD)/em/$(CHECKS_STAGE)

# A crash or time-out of OpenROAD prints no verdict, so one is given here.
check-utilization:
	@mkdir -p $(CHECKS_BUILD)/utilization
	@status=0; timeout 600 openroad -python -exit -threads 1 scripts/check_utilization.py $(CHECKS_FINAL) \
	  > $(CHECKS_BUILD)/utilization/check.log 2>&1 || status=$$?; \
	sed -n 's/^  //p' $(CHECKS_BUILD)/utilization/check.log; \
	grep -E '^(PASS|FAIL) utilization' $(CHECKS_BUILD)/utilization/check.log || \
	  echo "FAIL utilization cannot run: openroad exited $$status, see $(CHECKS_BUILD)/utilization/check.log"; \
	test $$status -eq 0 && grep -q '^PASS utilization' $(CHECKS_BUILD)/utilization/check.log

# Antenna ratios of the GDS, a diode or driver counting only from the metal
# that joins it (scripts/check_antenna.py). It can take over half an hour.
check-antenna:
	$(CHECKS_PYTHON) scripts/check_antenna.py --gds $(CHECKS_GDS) --top cotopaxi_unbd \
	  --build $(CHECKS_BUILD)/antenna --threads $(CHECKS_THREADS)

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# Two gates with a long Metal2 strip, one bare and one with a diode that only
# Metal3 joins, must fail, and a bare gate at a ratio of 207 must be listed as
# standing; a gate whose diode Metal1 joins must pass.
check-antenna-test:
	@rm -rf $(CHECKS_TESTS)/antenna && mkdir -p $(CHECKS_TESTS)/antenna
	$(CHECKS_PYTHON) tests/cases/check_antenna/make_gds.py $(CHECKS_TESTS)/antenna/planted.gds
	$(CHECKS_PYTHON) tests/cases/check_antenna/make_gds.py $(CHECKS_TESTS)/antenna/clean.gds --clean
	! $(CHECKS_PYTHON) scripts/check_antenna.py --gds $(CHECKS_TESTS)/antenna/planted.gds --top planted \
	  --build $(CHECKS_TESTS)/antenna/planted --threads 2 > $(CHECKS_TESTS)/antenna/planted.txt
	$(CHECKS_PYTHON) scripts/check_antenna.py --gds $(CHECKS_TESTS)/antenna/clean.gds --top planted \
	  --build $(CHECKS_TESTS)/antenna/clean --threads 2 > $(CHECKS_TESTS)/antenna/clean.txt
	! $(CHECKS_PYTHON) scripts/check_antenna.py --gds $(CHECKS_TESTS)/antenna/missing.gds --top planted \
	  --build $(CHECKS_TESTS)/antenna/missing --threads 2 > $(CHECKS_TESTS)/antenna/missing.txt
	cat $(CHECKS_TESTS)/antenna/planted.txt $(CHECKS_TESTS)/antenna/clean.txt $(CHECKS_TESTS)/antenna/missing.txt
	grep -q '^FAIL antenna 2 gates over 220, 1 from 200 to 220 standing, 0 items' $(CHECKS_TESTS)/antenna/planted.txt
	grep -q '^  gate in near at .*: 20[0-9.]* on Metal2, stands' $(CHECKS_TESTS)/antenna/planted.txt
	grep -q '^  gate in high at .*on Metal2, over 220' $(CHECKS_TESTS)/antenna/planted.txt
	grep -q '^  gate in bare at .*on Metal2, over 220' $(CHECKS_TESTS)/antenna/planted.txt
	grep -q '^PASS antenna 0 gates over 220, 0 from 200 to 220 standing, 0 items' $(CHECKS_TESTS)/antenna/clean.txt
	grep -q '^FAIL antenna cannot run: .*not found' $(CHECKS_TESTS)/antenna/missing.txt

# Each check must fail on its planted fault, and for the reason planted.
check-xprop-test:
	@rm -rf $(CHECKS_TESTS)/xprop && mkdir -p $(CHECKS_TESTS)/xprop
	$(CHECKS_PYTHON) tests/cases/check_xprop/drop_reset.py $(CHECKS_TESTS)/xprop/rtl_copy
	! $(CHECKS_PYTHON) scripts/check_xprop.py --root $(CHECKS_TESTS)/xprop/rtl_copy \
	  --build $(CHECKS_TESTS)/xprop/run > $(CHECKS_TESTS)/xprop/result.txt
	cat $(CHECKS_TESTS)/xprop/result.txt
	grep -q '^FAIL xprop [0-9]* unknown' $(CHECKS_TESTS)/xprop/result.txt
	grep -q 'unknown m_axis_tlast' $(CHECKS_TESTS)/xprop/result.txt

check-isolation-test:
	@rm -rf $(CHECKS_TESTS)/isolation && mkdir -p $(CHECKS_TESTS)/isolation
	$(CHECKS_PYTHON) tests/cases/check_isolation/open_isolation.py $(CHECKS_TESTS)/isolation/rtl_copy
	! $(CHECKS_PYTHON) scripts/check_isolation.py --root $(CHECKS_TESTS)/isolation/rtl_copy \
	  --rtl-build $(CHECKS_TESTS)/isolation/rtl --build $(CHECKS_TESTS)/isolation/run \
	  > $(CHECKS_TESTS)/isolation/result.txt
	cat $(CHECKS_TESTS)/isolation/result.txt
	grep -q '^FAIL isolation [1-9]' $(CHECKS_TESTS)/isolation/result.txt

$(CHECKS_TESTS)/bypassed.odb: $(CHECKS_ODB) tests/cases/check_gating/bypass_gates.py
	@mkdir -p $(@D)
	openroad -python -exit tests/cases/check_gating/bypass_gates.py $< $@

$(CHECKS_TESTS)/broken_chain.odb: $(CHECKS_ODB) tests/cases/check_scan/break_chain.py
	@mkdir -p $(@D)
	openroad -python -exit tests/cases/check_scan/break_chain.py $< $@

check-gating-test: $(CHECKS_TESTS)/bypassed.v
	! $(CHECKS_PYTHON) scripts/check_gating.py $< --liberty $(CHECKS_LIBERTY) \
	  --report $(CHECKS_TESTS)/bypassed_ungated.txt > $(CHECKS_TESTS)/gating.txt
	cat $(CHECKS_TESTS)/gating.txt
	grep -q '^FAIL gating [0-9.]*%' $(CHECKS_TESTS)/gating.txt

check-scan-test: $(CHECKS_TESTS)/broken_chain.v
	! $(CHECKS_PYTHON) scripts/check_scan.py $< --build $(CHECKS_TESTS)/scan \
	  > $(CHECKS_TESTS)/scan.txt
	cat $(CHECKS_TESTS)/scan.txt
	grep -q '^FAIL scan 7 of 8' $(CHECKS_TESTS)/scan.txt
	grep -q 'chain 3:.*broken' $(CHECKS_TESTS)/scan.txt

# With every clock gate bypassed, idle power rises far above its limit.
check-power-test: $(CHECKS_TESTS)/bypassed.v
	! $(CHECKS_PYTHON) scripts/check_power.py --netlist $< --odb $(CHECKS_TESTS)/bypassed.odb \
	  --spef "" --build $(CHECKS_TESTS)/power \
	  > $(CHECKS_TESTS)/power.txt
	cat $(CHECKS_TESTS)/power.txt
	grep -q '^FAIL power idle [0-9.]*%' $(CHECKS_TESTS)/power.txt

# A workload this many times as busy as full load must break the limits.
CHECKS_EM_FACTOR ?= 20

check-em-test:
	@test -f $(CHECKS_BUILD)/power/$(CHECKS_STAGE)/sustained.saif || \
	  { echo "check-em-test: run check-power first"; exit 1; }
	@mkdir -p $(CHECKS_TESTS)/em
	$(CHECKS_PYTHON) tests/cases/check_em/scale_activity.py \
	  $(CHECKS_BUILD)/power/$(CHECKS_STAGE)/sustained.saif $(CHECKS_EM_FACTOR) $(CHECKS_TESTS)/em/scaled.saif
	! $(CHECKS_PYTHON) scripts/check_em.py --odb $(CHECKS_ODB) --spef "$(CHECKS_SPEF)" \
	  --saif $(CHECKS_TESTS)/em/scaled.saif --build $(CHECKS_TESTS)/em > $(CHECKS_TESTS)/em.txt
	cat $(CHECKS_TESTS)/em.txt
	grep -q '^FAIL em worst' $(CHECKS_TESTS)/em.txt

# The planted flops must raise the counted cell area by their own area, to
# within rounding, and the planted fill and decap must add nothing.
$(CHECKS_TESTS)/extra_cells.odb: $(CHECKS_FINAL) tests/cases/check_utilization/add_cells.py
	@mkdir -p $(CHECKS_TESTS)/utilization
	openroad -python -exit -threads 1 tests/cases/check_utilization/add_cells.py $< $@ \
	  > $(CHECKS_TESTS)/utilization/add_cells.log 2>&1 || { cat $(CHECKS_TESTS)/utilization/add_cells.log; exit 1; }

check-utilization-test: $(CHECKS_TESTS)/extra_cells.odb
	@mkdir -p $(CHECKS_TESTS)/utilization
	-openroad -python -exit -threads 1 scripts/check_utilization.py $(CHECKS_FINAL) \
	  > $(CHECKS_TESTS)/utilization/source.txt 2>&1
	! openroad -python -exit -threads 1 scripts/check_utilization.py $< \
	  > $(CHECKS_TESTS)/utilization/planted.txt 2>&1
	! openroad -python -exit -threads 1 scripts/check_utilization.py $(CHECKS_TESTS)/utilization/missing.odb \
	  > $(CHECKS_TESTS)/utilization/missing.txt 2>&1
	grep -h '^add_cells:' $(CHECKS_TESTS)/utilization/add_cells.log
	grep -h -E '^(PASS|FAIL) utilization' $(CHECKS_TESTS)/utilization/source.txt \
	  $(CHECKS_TESTS)/utilization/planted.txt $(CHECKS_TESTS)/utilization/missing.txt
	grep -q '^FAIL utilization cannot run: .*not found' $(CHECKS_TESTS)/utilization/missing.txt
	grep -q '^FAIL utilization [0-9.]*%' $(CHECKS_TESTS)/utilization/planted.txt
	@source=$$(sed -n 's/^[A-Z]* utilization .*(cells \([0-9,]*\) um2.*/\1/p' $(CHECKS_TESTS)/utilization/source.txt | tr -d ,); \
	planted=$$(sed -n 's/^FAIL utilization .*(cells \([0-9,]*\) um2.*/\1/p' $(CHECKS_TESTS)/utilization/planted.txt | tr -d ,); \
	added=$$(sed -n 's/^add_cells: logic \([0-9]*\) um2.*/\1/p' $(CHECKS_TESTS)/utilization/add_cells.log); \
	test -n "$$source" && test -n "$$planted" && test -n "$$added" || \
	  { echo "check-utilization-test: cell areas not found"; exit 1; }; \
	echo "cells $$source um2 + planted logic $$added um2 = $$((source + added)), measured $$planted"; \
	test $$((planted - source - added)) -le 1 && test $$((source + added - planted)) -le 1

# The slow corner session of the views must stop when one output's driver
# is left out of its antenna sums. It reads the final database and writes
# its views under the test folder only.
CHECKS_DROPPED_OUTPUT ?= m_axis_tvalid

.PHONY: views-diffusion-test

views-diffusion-test: $(CHECKS_FINAL)
	@rm -rf $(CHECKS_TESTS)/views && mkdir -p $(CHECKS_TESTS)/views
	! env FLOW_BUILD=$(CHECKS_FLOW) FLOW_VIEWS=$(CHECKS_TESTS)/views FLOW_CORNER=slow \
	  FLOW_VIEWS_DROP_DRIVER=$(CHECKS_DROPPED_OUTPUT) openroad -exit -no_init -threads 4 flow/views.tcl \
	  > $(CHECKS_TESTS)/views/slow.log 2>&1
	grep '^Error: .*views: output $(CHECKS_DROPPED_OUTPUT) has no kit cell driver' $(CHECKS_TESTS)/views/slow.log

# The abstract of the views must stay equal when one pin shape is moved in a
# copy of the LEF, and a comparison with itself must show no move.
CHECKS_MOVED_PIN ?= fabric_clk
OLD_VIEWS        ?= build/views
NEW_VIEWS        ?= build/eco1/views

.PHONY: views-compare-test

views-compare-test:
	@rm -rf $(CHECKS_TESTS)/views_compare && mkdir -p $(CHECKS_TESTS)/views_compare/moved
	cp $(OLD_VIEWS)/cotopaxi_unbd_slow.lib $(OLD_VIEWS)/cotopaxi_unbd_fast.lib $(CHECKS_TESTS)/views_compare/moved/
	awk -v pin=$(CHECKS_MOVED_PIN) '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" && !moved { $$2 += 0.48; $$4 += 0.48; moved = 1; print "        " $$0; next } \
	  $$1 == "END" && $$2 == pin { inside = 0 } { print } END { exit !moved }' \
	  $(OLD_VIEWS)/cotopaxi_unbd.lef > $(CHECKS_TESTS)/views_compare/moved/cotopaxi_unbd.lef
	$(CHECKS_PYTHON) scripts/compare_views.py $(OLD_VIEWS) $(OLD_VIEWS) \
	  --rst $(CHECKS_TESTS)/views_compare/same.rst > $(CHECKS_TESTS)/views_compare/same.txt
	! $(CHECKS_PYTHON) scripts/compare_views.py $(OLD_VIEWS) $(CHECKS_TESTS)/views_compare/moved \
	  --rst $(CHECKS_TESTS)/views_compare/moved.rst > $(CHECKS_TESTS)/views_compare/moved.txt
	cat $(CHECKS_TESTS)/views_compare/same.txt $(CHECKS_TESTS)/views_compare/moved.txt
	grep -q '^PASS views 0 LEF differences.* 0 of [0-9]* slow arc tables moved, 0 of [0-9]* fast' \
	  $(CHECKS_TESTS)/views_compare/same.txt
	grep -q '^FAIL views 1 LEF differences' $(CHECKS_TESTS)/views_compare/moved.txt
	grep -q '^  LEF pin $(CHECKS_MOVED_PIN): shapes' $(CHECKS_TESTS)/views_compare/moved.txt

# -----------------------------------------------------------------------------
# Power by class
# -----------------------------------------------------------------------------

.PHONY: power-classes

# Splits the workloads of the last check-power run into clock-tree, register
# and logic classes. It does not start check-power itself.
power-classes:
	@test -d $(CHECKS_BUILD)/power/$(CHECKS_STAGE) || \
	  { echo "FAIL power-classes no $(CHECKS_BUILD)/power/$(CHECKS_STAGE), run check-power first"; exit 1; }
	CHECK_ODB=$(CHECKS_ODB) CHECK_SDC=flow/constraints/func.sdc CHECK_SPEF="$(CHECKS_SPEF)" \
	  CHECK_SAIF="$(foreach test,idle partial_load sustained,$(test) $(abspath $(CHECKS_BUILD)/power/$(CHECKS_STAGE))/$(test).saif)" \
	  CHECK_OUT=$(CHECKS_BUILD)/power/$(CHECKS_STAGE) openroad -exit -no_init -threads 4 scripts/power_classes.tcl \
	  > $(CHECKS_BUILD)/power/$(CHECKS_STAGE)/classes.log 2>&1 || { tail -3 $(CHECKS_BUILD)/power/$(CHECKS_STAGE)/classes.log; \
	  echo "FAIL power-classes, see $(CHECKS_BUILD)/power/$(CHECKS_STAGE)/classes.log"; exit 1; }
	@cat $(CHECKS_BUILD)/power/$(CHECKS_STAGE)/classes.rpt

checks-clean:
	rm -rf $(CHECKS_BUILD)
