# =============================================================================
# eco.mk : band power registers, ECO 1 on release 1.2
# =============================================================================

ECO1_BUILD    ?= build/eco1
ECO1_SRC       = $(ECO1_BUILD)/src
ECO1_FLOW      = $(ECO1_BUILD)/flow
ECO1_STAMPS    = $(ECO1_BUILD)/stamps
ECO1_PATCHES   = $(sort $(wildcard eco/eco1/*.patch))
ECO1_CONFIG    = signoff/cotopaxi_unbd_eco1.toml
ECO1_COPIED    = design.json $(shell find rtl tb model tests/cases -type f | sort)

.PHONY: eco1-sources eco1-synth eco1-edit eco1-route eco1-finish eco1-gds eco1-signoff-run eco1-views eco1-shell-check \
        eco1-flat-check eco1-start-compare eco1-image

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------

# The frozen sources are copied, the patches applied, and the test cases
# generated again by the patched model. design.json of the copy names the
# copy's files from the project's root.
$(eval $(call flow_stamp,sources,$(ECO1_COPIED) $(ECO1_PATCHES) eco/eco1/eco.mk,,$(ECO1_STAMPS)))

$(ECO1_BUILD)/design.json: $(ECO1_STAMPS)/sources
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO1_SRC) && $(PYTHON) model/generate_cases.py --out tests/cases > ../cases.log
	$(PYTHON) -c "import json, sys; \
	  prefix = sys.argv[1] + '/'; \
	  design = json.load(open('design.json')); \
	  design['files'] = [prefix + f for f in design['files']]; \
	  design['bench']['files'] = [prefix + f for f in design['bench']['files']]; \
	  design['bench']['inc'] = [prefix + f for f in design['bench']['inc']]; \
	  design['bench']['data'] = [prefix + f for f in design['bench']['data']]; \
	  design['model'] = prefix + design['model']; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(ECO1_SRC) $@

eco1-sources: $(ECO1_BUILD)/design.json

# -----------------------------------------------------------------------------
# Synthesis of the copy
# -----------------------------------------------------------------------------

# The frozen synthesis script on the patched RTL. Its netlist is files.synth
# of the ECO's sign-off, the reference of the equivalence check.
ECO1_ORFS      = $(abspath $(ECO1_BUILD)/orfs)
ECO1_ORFS_OUT  = $(ECO1_ORFS)/results/ihp-sg13g2/cotopaxi_unbd/base
ECO1_RTL       = $(addprefix $(ECO1_SRC)/,$(shell $(FLOW_PYTHON) -c \
                 "import json; print(' '.join(json.load(open('design.json'))['files']))"))
ECO1_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
                 WORK_HOME=$(ECO1_ORFS) NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(abspath $(ECO1_RTL))"

$(ECO1_RTL): $(ECO1_BUILD)/design.json ;

$(eval $(call flow_stamp,synth,$(ECO1_RTL) flow/config.mk flow/synth.tcl $(FLOW_SDC),LANES=$(LANES),$(ECO1_STAMPS)))

$(ECO1_BUILD)/synth.v: $(ECO1_STAMPS)/synth
	$(ECO1_ORFS_MAKE) clean_synth
	$(ECO1_ORFS_MAKE) $(ECO1_ORFS_OUT)/1_2_yosys.v
	cp $(ECO1_ORFS_OUT)/1_2_yosys.v $@

eco1-synth: $(ECO1_BUILD)/synth.v

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

# The start is release 1.2's final database as make rebuilds it. Edit and
# repair write edit.odb, routing and fill write final.odb, so that a rerun
# starts from the step whose inputs changed.
ECO1_START ?= $(FLOW_BUILD)/final.odb
ECO1_TCL    = eco/eco1/paths.tcl flow/setup.tcl flow/extract.tcl flow/extract_spef.tcl $(FLOW_TCL) $(FLOW_SDC)

# $(call eco1_step,NAME,SCRIPT)
define eco1_step
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	set -o pipefail; FLOW_BUILD=$(ECO1_FLOW) ECO1_START=$(ECO1_START) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(2) 2>&1 | tee $(ECO1_FLOW)/logs/$(1).log
	@if grep -E '$(FLOW_FATAL)' $(ECO1_FLOW)/logs/$(1).log; then \
	  echo "eco1 $(1): stopped on the messages above"; rm -f $(ECO1_FLOW)/$(1).odb; exit 1; fi
endef

$(eval $(call flow_stamp,edit,$(ECO1_START) eco/eco1/edit.tcl $(ECO1_TCL),,$(ECO1_STAMPS)))
$(ECO1_FLOW)/edit.odb: $(ECO1_STAMPS)/edit
	$(call eco1_step,edit,eco/eco1/edit.tcl)
eco1-edit: $(ECO1_FLOW)/edit.odb

$(eval $(call flow_stamp,route,$(ECO1_FLOW)/edit.odb eco/eco1/route.tcl $(ECO1_TCL),,$(ECO1_STAMPS)))
$(ECO1_FLOW)/routed.odb: $(ECO1_STAMPS)/route
	$(call eco1_step,routed,eco/eco1/route.tcl)
$(ECO1_FLOW)/edit_fills.txt $(ECO1_FLOW)/edit_fills_removed.txt: $(ECO1_FLOW)/edit.odb
$(ECO1_FLOW)/route_added.txt: $(ECO1_FLOW)/routed.odb
eco1-route: $(ECO1_FLOW)/routed.odb

$(eval $(call flow_stamp,finish,$(ECO1_FLOW)/routed.odb $(ECO1_FLOW)/route_added.txt $(ECO1_FLOW)/edit_fills.txt \
  $(ECO1_FLOW)/edit_fills_removed.txt eco/eco1/finish.tcl $(ECO1_TCL),,$(ECO1_STAMPS)))
$(ECO1_FLOW)/final.odb: $(ECO1_STAMPS)/finish
	$(call eco1_step,final,eco/eco1/finish.tcl)
$(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v: $(ECO1_FLOW)/final.odb
eco1-finish: $(ECO1_FLOW)/final.odb

$(ECO1_FLOW)/klayout.lyt: $(FLOW_KIT)/sg13g2.lyt
	@mkdir -p $(@D)
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_LEFS) --reference-dir $(abspath $(ECO1_FLOW)) \
	  --map-files $(FLOW_KIT)/sg13g2.map

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def $(ECO1_FLOW)/klayout.lyt
	$(call def2stream,cotopaxi_unbd,$(ECO1_FLOW)/final.def,$(FLOW_GDS_IN),$@,$(ECO1_FLOW)/logs/gds.log)
eco1-gds: $(ECO1_FLOW)/final.gds

# -----------------------------------------------------------------------------
# Sign-off, views and integration shell
# -----------------------------------------------------------------------------

eco1-signoff-run:
	signoff run $(ECO1_CONFIG) $(SIGNOFF_ARGS) --out $(ECO1_BUILD)/signoff/full

eco1-views: $(ECO1_FLOW)/final.gds
	$(MAKE) --no-print-directory views-write FLOW_VIEWS_FROM=$(ECO1_FLOW) FLOW_VIEWS=$(ECO1_BUILD)/views

ECO1_SHELL = VIEWS=$(ECO1_BUILD)/views SHELL_BUILD=$(ECO1_BUILD)/shell \
             BLOCK_REPORT=$(ECO1_BUILD)/signoff/full/report.json

eco1-shell-check:
	$(MAKE) --no-print-directory shell-check $(ECO1_SHELL)

eco1-flat-check:
	$(MAKE) --no-print-directory flat-check $(ECO1_SHELL) FLAT_BUILD=$(ECO1_BUILD)/flat

# The rebuilt start against a kept database of release 1.2:
# make eco1-start-compare START_REFERENCE=DIR/final.odb. It starts no stage.
eco1-start-compare:
	@test -s "$(START_REFERENCE)" || { echo "eco1-start-compare: name the kept database, START_REFERENCE=FILE"; exit 1; }
	openroad -python -exit scripts/compare_databases.py $(ECO1_START) $(START_REFERENCE)

# Picture of the ECO's final layout for a run record, with the new cells of
# the edit step marked: make eco1-image RUN=NAME
eco1-image:
	@test -n "$(RUN)" || { echo "eco1-image: name the run, RUN=NAME"; exit 1; }
	@test -s $(ECO1_FLOW)/final.def || { echo "eco1-image: no $(ECO1_FLOW)/final.def"; exit 1; }
	klayout -zz -r scripts/layout_image.py -rd def=$(ECO1_FLOW)/final.def -rd out=runs/img/$(RUN).png -rd mark=eco1_

# -----------------------------------------------------------------------------
# ECO 1
# -----------------------------------------------------------------------------

.PHONY: eco1-own-checks eco1-views-compare

VIEWS_COMPARE ?= build/eco1/views_compare.rst

# The ECO has a final database only, so the stage is fixed.
eco1-own-checks: build/eco1/design.json
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks \
	  CHECKS_DESIGN=build/eco1/design.json CHECKS_FLOW=build/eco1/flow CHECKS_BUILD=build/eco1/checks \
	  CHECKS_SIGNOFF=build/eco1/signoff/full CHECKS_STAGE=final

eco1-views-compare:
	$(CHECKS_PYTHON) scripts/compare_views.py $(OLD_VIEWS) $(NEW_VIEWS) --rst $(VIEWS_COMPARE)
