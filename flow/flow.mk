# =============================================================================
# flow.mk : synthesis through GDS, views and sign-off
# =============================================================================

SHELL             := /bin/bash
FLOW_BUILD        ?= build/flow
FLOW_THREADS      ?= $(or $(THREADS),4)
FLOW_LOGS          = $(FLOW_BUILD)/logs
FLOW_REPORTS       = $(FLOW_BUILD)/reports
FLOW_STAMPS        = $(FLOW_BUILD)/stamps
FLOW_ORFS          = $(abspath $(FLOW_BUILD)/orfs)
FLOW_ORFS_RESULTS  = $(FLOW_ORFS)/results/ihp-sg13g2/cotopaxi_unbd/base
FLOW_ORFS_REPORTS  = $(FLOW_ORFS)/reports/ihp-sg13g2/cotopaxi_unbd/base
FLOW_PYTHON       ?= python3

FLOW_RTL ?= $(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC  = flow/constraints/common.sdc flow/constraints/func.sdc flow/constraints/flow.sdc \
            flow/constraints/shift.sdc
FLOW_TCL  = flow/setup.tcl flow/buffers.tcl

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
            WORK_HOME=$(FLOW_ORFS) NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(abspath $(FLOW_RTL))"

# Messages that stop a stage although the tools carry on: an SDC object that
# matches nothing (STA-0349 to 0353, 0361 to 0366) or an exception left with
# no object (STA-0471 to 0473), and every error.
FLOW_FATAL = \[(ERROR|CRITICAL) |\[WARNING STA-(0349|035[0-3]|036[0-6]|047[1-3])\]

.PHONY: synth floorplan pdn scan place planned-die place-report place-congestion place-image final-image \
        floorplan-check floorplan-check-test ci-flow flow-clean cts grt route eco post finish gds views \
        power-sources power-sources-check signoff-run FORCE
FORCE:

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stamp holds the
# checksums of the inputs and is rewritten only when they differ, so make's
# dates follow the content. A fourth argument names another stamp folder.
define flow_stamp
$(or $(4),$(FLOW_STAMPS))/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# One OpenROAD stage: reads the previous database, writes build/flow/NAME.odb.
define flow_stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_STAMPS)/$(1)
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS) \
	  flow/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log
	@if grep -E '$(FLOW_FATAL)' $(FLOW_LOGS)/$(1).log; then \
	  echo "$(1): stopped on the messages above"; rm -f $$@; exit 1; fi
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# LANES given on make's command line reaches ORFS through MAKEFLAGS.
$(eval $(call flow_stamp,synth,$(FLOW_RTL) flow/config.mk flow/synth.tcl $(FLOW_SDC),LANES=$(LANES)))

synth: $(FLOW_BUILD)/synth.v

# ORFS follows dates only, so its synthesis results are cleared first.
$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_REPORTS)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(FLOW_ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_ORFS_REPORTS)/synth_clockgate.txt $(FLOW_REPORTS)/
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# Floorplan, grid, scan and placement
# -----------------------------------------------------------------------------

$(eval $(call flow_stamp,floorplan,$(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/floorplan_plan.tcl flow/floorplan.plan $(FLOW_TCL) $(FLOW_SDC)))
$(eval $(call flow_stage,floorplan))
floorplan: $(FLOW_BUILD)/floorplan.odb

$(eval $(call flow_stamp,pdn,$(FLOW_BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_TCL) $(FLOW_SDC)))
$(eval $(call flow_stage,pdn))
pdn: $(FLOW_BUILD)/pdn.odb

$(eval $(call flow_stamp,scan,$(FLOW_BUILD)/pdn.odb flow/scan.tcl $(FLOW_TCL) $(FLOW_SDC)))
$(eval $(call flow_stage,scan))
scan: $(FLOW_BUILD)/scan.odb

$(eval $(call flow_stamp,place,$(FLOW_BUILD)/scan.odb flow/place.tcl flow/chains.tcl $(FLOW_TCL) $(FLOW_SDC)))
$(eval $(call flow_stage,place))
place: $(FLOW_BUILD)/place.odb

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------

$(eval $(call flow_stamp,cts,$(FLOW_BUILD)/place.odb flow/cts.tcl flow/clock.tcl flow/path_classes.tcl $(FLOW_TCL) $(FLOW_SDC)))
$(eval $(call flow_stage,cts))
cts: $(FLOW_BUILD)/cts.odb

$(eval $(call flow_stamp,grt,$(FLOW_BUILD)/cts.odb flow/global_route.tcl flow/path_classes.tcl flow/diodes.tcl flow/floorplan_plan.tcl flow/floorplan.plan $(FLOW_TCL) $(FLOW_SDC)))
$(FLOW_BUILD)/grt.odb: $(FLOW_STAMPS)/grt
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS) \
	  flow/global_route.tcl 2>&1 | tee $(FLOW_LOGS)/grt.log
	@if grep -E '$(FLOW_FATAL)' $(FLOW_LOGS)/grt.log; then \
	  echo "grt: stopped on the messages above"; rm -f $@; exit 1; fi
grt: $(FLOW_BUILD)/grt.odb

$(eval $(call flow_stamp,route,$(FLOW_BUILD)/grt.odb flow/route.tcl $(FLOW_TCL) $(FLOW_SDC)))
$(eval $(call flow_stage,route))
route: $(FLOW_BUILD)/route.odb

$(eval $(call flow_stamp,eco,$(FLOW_BUILD)/route.odb flow/eco.tcl flow/clock.tcl flow/extract.tcl flow/extract_spef.tcl flow/diodes.tcl flow/floorplan_plan.tcl flow/floorplan.plan $(FLOW_TCL) $(FLOW_SDC)))
$(eval $(call flow_stage,eco))
eco: $(FLOW_BUILD)/eco.odb

$(eval $(call flow_stamp,post,$(FLOW_BUILD)/eco.odb flow/post.tcl flow/clock.tcl flow/extract.tcl flow/extract_spef.tcl flow/diodes.tcl flow/floorplan_plan.tcl flow/floorplan.plan $(FLOW_TCL) $(FLOW_SDC)))
$(eval $(call flow_stage,post))
post: $(FLOW_BUILD)/post.odb

# A run can finish from an earlier routed database, for example with
# FLOW_FINISH_FROM=eco to leave out the drive buffers of the last stage.
FLOW_FINISH_FROM ?= post
export FLOW_FINISH_FROM

$(eval $(call flow_stamp,final,$(FLOW_BUILD)/$(FLOW_FINISH_FROM).odb flow/finish.tcl flow/extract.tcl flow/extract_spef.tcl $(FLOW_TCL) $(FLOW_SDC),from=$(FLOW_FINISH_FROM)))
$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/final
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS) \
	  flow/finish.tcl 2>&1 | tee $(FLOW_LOGS)/finish.log
	@if grep -E '$(FLOW_FATAL)' $(FLOW_LOGS)/finish.log; then \
	  echo "finish: stopped on the messages above"; rm -f $@; exit 1; fi
# The empty recipe makes make read the new dates of the files that the
# finishing stage writes. Without it a rebuilt final.def kept the date of the
# last build in make's eyes and the GDS was not streamed again (run
# release-14, whose first sign-off of 12cfd9a read the previous GDS).
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb
	@:
finish: $(FLOW_BUILD)/final.odb

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

FLOW_KIT       = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAMS     = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
FLOW_LEFS      = $(FLOW_KIT)/lef/sg13g2_tech.lef $(FLOW_KIT)/lef/sg13g2_stdcell.lef \
                 $(foreach m,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(m).lef)
FLOW_GDS_IN    = $(FLOW_KIT)/gds/sg13g2_stdcell.gds $(foreach m,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/gds/$(m).gds)

# The technology's LEF paths count from the DEF's folder, so the .lyt is
# written beside final.def. Streamed from elsewhere, the GDS would lose its
# vias with only a warning.
$(FLOW_BUILD)/klayout.lyt: $(FLOW_KIT)/sg13g2.lyt
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_LEFS) --reference-dir $(abspath $(FLOW_BUILD)) \
	  --map-files $(FLOW_KIT)/sg13g2.map

# DEF to GDS with klayout: $(call def2stream,DESIGN,DEF,GDS_INPUTS,GDS,LOG).
# The .lyt is read from the DEF's folder. The SRAM GDS holds empty
# placeholder cells of the bit kit, which may stay empty.
define def2stream
set -o pipefail; GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=$(1) -rd in_def=$(abspath $(2)) \
  -rd in_files="$(3)" -rd seal_file="" -rd out_file=$(abspath $(4:.gds=.tmp.gds)) \
  -rd tech_file=$(abspath $(dir $(2))klayout.lyt) -rd layer_map=$(FLOW_KIT)/sg13g2.map \
  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(5)
@if grep -E '\[(ERROR|WARNING)\]|Error' $(5) | grep -v 'Matches GDS_ALLOW_EMPTY'; then \
  echo "$(1) gds: stopped on the messages above"; rm -f $(4:.gds=.tmp.gds); exit 1; fi
mv $(4:.gds=.tmp.gds) $(4)
endef

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	$(call def2stream,cotopaxi_unbd,$(FLOW_BUILD)/final.def,$(FLOW_GDS_IN),$@,$(FLOW_LOGS)/gds.log)
gds: $(FLOW_BUILD)/final.gds

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

FLOW_VIEWS      ?= build/views
FLOW_VIEWS_FROM ?= $(FLOW_BUILD)

.PHONY: views-write handoff-tables clock-diagnosis clock-image

# Timing model and SPEF of each corner, netlist and abstract, one corner a
# session, then the SDC of each mode from the slow and fast SPEFs. Views of
# an earlier run are removed first, so none can be handed off by mistake.
views: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds flow/views.tcl flow/extract.tcl flow/extract_spef.tcl $(FLOW_SDC)
	$(MAKE) --no-print-directory views-write

# The views of another finished database, FLOW_VIEWS_FROM=DIR FLOW_VIEWS=DIR.
# It starts no stage.
views-write:
	@test -s $(FLOW_VIEWS_FROM)/final.odb || { echo "views: no $(FLOW_VIEWS_FROM)/final.odb"; exit 1; }
	@test -s $(FLOW_VIEWS_FROM)/final.gds || { echo "views: no $(FLOW_VIEWS_FROM)/final.gds"; exit 1; }
	@mkdir -p $(FLOW_VIEWS) $(FLOW_VIEWS_FROM)/logs
	rm -f $(FLOW_VIEWS)/cotopaxi_unbd*
	for session in FLOW_CORNER=slow FLOW_CORNER=typ FLOW_CORNER=fast FLOW_MODE=func FLOW_MODE=shift; do \
	  log=$(FLOW_VIEWS_FROM)/logs/views_$${session#*=}.log; \
	  env FLOW_BUILD=$(FLOW_VIEWS_FROM) FLOW_VIEWS=$(FLOW_VIEWS) $$session \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl \
	    > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  if grep -E '$(FLOW_FATAL)|^Error' $$log; then \
	    echo "views: stopped on the messages above"; exit 1; fi; \
	done
	grep -h '^views:' $(addprefix $(FLOW_VIEWS_FROM)/logs/views_,slow.log typ.log fast.log func.log shift.log)
	cp $(FLOW_VIEWS_FROM)/final.gds $(FLOW_VIEWS)/cotopaxi_unbd.gds
	ls -l $(FLOW_VIEWS)

# Tables of the integration notes and the picture of a run record, from the
# final database of a finished run: make handoff-tables RUN=NAME, with
# RUN_FLOW=DIR for a run kept elsewhere, and COMPARE_FLOW=DIR COMPARE_RUN=NAME
# for a table beside an earlier release's. Neither starts a flow stage.
RUN_FLOW ?= $(FLOW_BUILD)

handoff-tables:
	@test -n "$(RUN)" || { echo "handoff-tables: name the run, RUN=NAME"; exit 1; }
	@test -s $(RUN_FLOW)/final.odb || { echo "handoff-tables: no $(RUN_FLOW)/final.odb"; exit 1; }
	openroad -python -exit -no_init -threads 1 scripts/handoff_tables.py $(RUN_FLOW)/final.odb \
	  doc/handoff_tables.rst --run $(RUN) \
	  $(if $(COMPARE_FLOW),--compare $(COMPARE_FLOW)/final.odb --compare-run $(COMPARE_RUN))

# Planned-die table of the floorplan document, from the floorplan rule and
# the netlist figures of a run's floorplan stage: make planned-die RUN=NAME
# RUN_FLOW=DIR. It starts no stage.
planned-die:
	@test -n "$(RUN)" || { echo "planned-die: name the run, RUN=NAME"; exit 1; }
	@test -s $(RUN_FLOW)/reports/floorplan.rpt || { echo "planned-die: no $(RUN_FLOW)/reports/floorplan.rpt"; exit 1; }
	tclsh scripts/planned_die.tcl $(RUN) $(RUN_FLOW)/reports/floorplan.rpt signoff/cotopaxi_unbd.limits.toml \
	  doc/planned_die.rst

# Clock-network power by class and core_clk insertion delay by segment, from
# a finished run's final database and its sign-off folder:
# make clock-diagnosis RUN_FLOW=DIR RUN_SIGNOFF=DIR. It starts no stage.
RUN_SIGNOFF ?= build/signoff/full

clock-diagnosis:
	@test -s $(RUN_FLOW)/final.odb || { echo "clock-diagnosis: no $(RUN_FLOW)/final.odb"; exit 1; }
	@mkdir -p build/diagnosis
	FLOW_BUILD=build/diagnosis DIAG_ODB=$(RUN_FLOW)/final.odb \
	  DIAG_SPEF=$(RUN_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  DIAG_POWER=$(RUN_SIGNOFF)/power/instances.tsv DIAG_GROUPS=$(RUN_SIGNOFF)/power/clocks.log \
	  DIAG_OUT=build/diagnosis/clock.rpt openroad -exit -no_init -threads 2 scripts/clock_diagnosis.tcl \
	  > build/diagnosis/clock.log 2>&1 || { tail -3 build/diagnosis/clock.log; exit 1; }
	@cat build/diagnosis/clock.rpt

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Feed points of the static drop, where the SoC's TopMetal2 straps cross the
# block's TopMetal1 straps. The file is generated and committed.
FLOW_SOURCES = signoff/cotopaxi_unbd.sources.toml

power-sources: $(FLOW_BUILD)/pdn.odb
	openroad -python -exit scripts/power_sources.py $< $(FLOW_SOURCES)

power-sources-check: $(FLOW_BUILD)/pdn.odb
	openroad -python -exit scripts/power_sources.py $< $(FLOW_SOURCES) --check

# The whole sign-off on the layout as built, in its own folder.
SIGNOFF_ARGS ?=

signoff-run:
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full

# -----------------------------------------------------------------------------
# Reports and checks
# -----------------------------------------------------------------------------

# Placed timing in each sign-off mode, with its case analysis
place-report: $(FLOW_BUILD)/place.odb
	for mode in func shift; do \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_STAGE=place FLOW_MODE=$$mode \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/report.tcl \
	    > $(FLOW_LOGS)/place_$$mode.log 2>&1 || exit 1; \
	  head -5 $(FLOW_REPORTS)/place_$$mode.rpt; \
	done

# Global-route overflow of the placed design, for the run records
place-congestion: $(FLOW_BUILD)/place.odb
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS) \
	  flow/congestion.tcl 2>&1 | tee $(FLOW_LOGS)/place_congestion.log | grep -E 'GRT-0(096|101)|overflow|Total'

# Picture of the placed design for a run record: make place-image RUN=NAME
place-image: $(FLOW_BUILD)/place.odb
	@test -n "$(RUN)" || { echo "place-image: name the run, RUN=NAME"; exit 1; }
	echo "read_db $<; write_def $(FLOW_BUILD)/place.def" > $(FLOW_BUILD)/write_def.tcl
	openroad -exit -no_init $(FLOW_BUILD)/write_def.tcl > $(FLOW_LOGS)/place_def.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def=$(FLOW_BUILD)/place.def -rd out=runs/img/$(RUN).png

final-image:
	@test -n "$(RUN)" || { echo "final-image: name the run, RUN=NAME"; exit 1; }
	@test -s $(RUN_FLOW)/final.def || { echo "final-image: no $(RUN_FLOW)/final.def"; exit 1; }
	klayout -zz -r scripts/layout_image.py -rd def=$(RUN_FLOW)/final.def -rd out=runs/img/$(RUN).png

# Picture of the clock trees of a finished run, in runs/img/NAME-clock.png
clock-image:
	@test -n "$(RUN)" || { echo "clock-image: name the run, RUN=NAME"; exit 1; }
	@test -s $(RUN_FLOW)/final.odb || { echo "clock-image: no $(RUN_FLOW)/final.odb"; exit 1; }
	openroad -python -exit scripts/clock_image.py $(RUN_FLOW)/final.odb runs/img/$(RUN)-clock.png

floorplan-check: $(FLOW_BUILD)/place.odb
	openroad -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/place.odb

# The check must fail on a planted fault, on the item that names it.
floorplan-check-test: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/tests
	openroad -python -exit tests/cases/bad_floorplan.py $< rotated $(FLOW_BUILD)/tests/rotated.odb
	! openroad -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/tests/rotated.odb \
	  > $(FLOW_BUILD)/tests/rotated.txt
	grep '^FAIL  macro \*u_history_store\*u_history0\*' $(FLOW_BUILD)/tests/rotated.txt
	openroad -python -exit tests/cases/bad_floorplan.py $< keepout $(FLOW_BUILD)/tests/keepout.odb
	! openroad -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/tests/keepout.odb \
	  > $(FLOW_BUILD)/tests/keepout.txt
	grep '^FAIL  keepout_cells' $(FLOW_BUILD)/tests/keepout.txt
	openroad -python -exit tests/cases/bad_floorplan.py $< grown $(FLOW_BUILD)/tests/grown.odb
	! openroad -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/tests/grown.odb \
	  > $(FLOW_BUILD)/tests/grown.txt
	grep '^FAIL  die_area' $(FLOW_BUILD)/tests/grown.txt

# Synthesis through global placement on the full design, then the early
# sign-off of constraints and the floorplan check. CI runs it with 8 threads.
ci-flow: $(FLOW_BUILD)/place.odb
	signoff run signoff/cotopaxi_unbd.toml --early $(FLOW_BUILD)/place.odb
	openroad -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/place.odb

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_BUILD)/*.odb \
	  $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.* $(FLOW_BUILD)/klayout.lyt
