# =============================================================================
# shell.mk : hardened block in a minimal top, judged by sign-off
# =============================================================================

VIEWS         ?= build/views
SHELL_BUILD   ?= build/shell
BLOCK_REPORT  ?= build/signoff/full/report.json
SHELL_THREADS ?= 4
SHELL_CONFIG   = integration/cotopaxi_shell.toml

# drc and lvs are left out. The shell's GDS holds the whole block again, on
# which they took 40 and 15 minutes in release-09, and the block's own run
# judges its layout.
# slack is left out too. The shell has no registers, so its port budgets
# count from its clock ports, while the block's Liberty arcs hold the block's
# clock insertion delay. A SoC's clock tree must allow for that delay, and
# the shell has no tree to do so.
SHELL_GROUPS   = placement,macros,grid,routing,antenna,corners,parasitics,electrical,structure,constrained,levels

SHELL_KIT      = $(FLOW_HOME)/platforms/ihp-sg13g2
SHELL_LEFS     = $(SHELL_KIT)/lef/sg13g2_tech.lef $(SHELL_KIT)/lef/sg13g2_stdcell.lef \
                 $(abspath $(VIEWS))/cotopaxi_unbd.lef
# The block's GDS alone: it holds the kit's cells already, and klayout adds
# a second copy of every shape to a cell that two files define. A buffer
# missing from it stops def2stream with an error.
SHELL_GDS_IN   = $(abspath $(VIEWS))/cotopaxi_unbd.gds
SHELL_LOGS     = $(SHELL_BUILD)/logs

# The GDS is streamed by def2stream of flow/flow.mk, which the top Makefile
# includes first. Without it the call would expand to nothing.
ifndef def2stream
$(error integration/shell.mk needs def2stream from flow/flow.mk)
endif

.PHONY: shell shell-check

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Every step reruns, since the views can change under the same names.
shell:
	@mkdir -p $(SHELL_LOGS)
	@for view in lef gds; do test -s $(VIEWS)/cotopaxi_unbd.$$view || \
	  { echo "shell: $(VIEWS)/cotopaxi_unbd.$$view is missing"; exit 1; }; done
	rm -f $(SHELL_BUILD)/shell.odb $(SHELL_BUILD)/shell.def $(SHELL_BUILD)/cotopaxi_shell.gds

	set -o pipefail; yosys -q -l $(SHELL_LOGS)/synth.log \
	  -p "read_verilog -sv -lib rtl/cotopaxi_unbd.sv" \
	  -p "read_verilog -sv integration/cotopaxi_shell.sv" \
	  -p "hierarchy -check -top cotopaxi_shell" \
	  -p "write_verilog -noattr $(SHELL_BUILD)/cotopaxi_shell_synth.v"

	set -o pipefail; SHELL_BUILD=$(SHELL_BUILD) VIEWS=$(VIEWS) \
	  openroad -exit -no_init -threads $(SHELL_THREADS) integration/shell.tcl 2>&1 | tee $(SHELL_LOGS)/shell.log
	@if grep -E '\[(ERROR|CRITICAL) ' $(SHELL_LOGS)/shell.log; then \
	  echo "shell: stopped on the messages above"; rm -f $(SHELL_BUILD)/shell.odb; exit 1; fi
	test -s $(SHELL_BUILD)/shell.odb

	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SHELL_KIT)/sg13g2.lyt \
	  --output $(SHELL_BUILD)/klayout.lyt --lef-files $(SHELL_LEFS) \
	  --reference-dir $(abspath $(SHELL_BUILD)) --map-files $(SHELL_KIT)/sg13g2.map

# The block's GDS brings the SRAMs' empty bit-kit placeholders with it.
	$(call def2stream,cotopaxi_shell,$(SHELL_BUILD)/shell.def,$(SHELL_GDS_IN),$(SHELL_BUILD)/cotopaxi_shell.gds,$(SHELL_LOGS)/gds.log)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

shell-check: shell
	signoff run $(SHELL_CONFIG) --only $(SHELL_GROUPS) --out $(SHELL_BUILD)/signoff \
	  -D views=$(VIEWS) -D shell=$(SHELL_BUILD) -D block_report=$(BLOCK_REPORT) -v

# -----------------------------------------------------------------------------
# Flat timing against the timing models
# -----------------------------------------------------------------------------

# make flat-check RUN=NAME also writes doc/flat_timing.rst for that run.
FLAT_BUILD    ?= build/flat
FLAT_CORNERS   = slow fast
FLAT_TEST      = $(FLAT_BUILD)/test
FLAT_PLANTED   = m_axis_tvalid
FLAT_VIEWS     = cotopaxi_unbd.v cotopaxi_unbd_func.sdc \
                 $(foreach corner,$(FLAT_CORNERS),cotopaxi_unbd_$(corner).lib cotopaxi_unbd_$(corner).spef)

# The block ties m_axis_tdata[31] low, so neither view has a path to it.
FLAT_COMPARE   = $(PYTHON) scripts/flat_timing.py --constant 'm_axis_tdata[31]'

# $(call flat_extract,BUILD): the shell's nominal SPEF, as the views' are made
flat_extract = EXTRACT_ODB=$(SHELL_BUILD)/shell.odb EXTRACT_SPEF=$(1)/shell.spef \
  EXTRACT_RULES=$(SHELL_KIT)/rcx_patterns.rules \
  timeout 600 openroad -exit -no_init -threads 1 flow/extract_spef.tcl > $(1)/extract.log 2>&1 || \
  { echo "FAIL flat-check cannot run: shell extraction stopped, see $(1)/extract.log"; exit 1; }

# $(call flat_session,VIEW,CORNER,BUILD[,MODEL])
flat_session = VIEWS=$(VIEWS) SHELL_BUILD=$(SHELL_BUILD) FLAT_BUILD=$(3) FLAT_VIEW=$(1) FLAT_CORNER=$(2) \
  FLAT_MODEL=$(4) timeout 1800 sta -no_init -exit scripts/flat_timing.tcl > $(3)/$(2)_$(1).log 2>&1 || \
  { echo "FAIL flat-check cannot run: the $(1) session at $(2) stopped, see $(3)/$(2)_$(1).log"; exit 1; }

.PHONY: flat-check flat-check-test

flat-check:
	@mkdir -p $(FLAT_BUILD)
	@for file in $(FLAT_VIEWS); do test -s $(VIEWS)/$$file || \
	  { echo "FAIL flat-check cannot run: $(VIEWS)/$$file is missing"; exit 1; }; done
	@for file in shell.v shell.odb; do test -s $(SHELL_BUILD)/$$file || \
	  { echo "FAIL flat-check cannot run: $(SHELL_BUILD)/$$file is missing"; exit 1; }; done
	rm -f $(FLAT_BUILD)/*_flat.txt $(FLAT_BUILD)/*_model.txt $(FLAT_BUILD)/shell*.spef
	@$(call flat_extract,$(FLAT_BUILD))
	@for corner in $(FLAT_CORNERS); do for view in flat model; do \
	  echo "flat-check: $$view session at $$corner"; \
	  $(call flat_session,$$view,$$corner,$(FLAT_BUILD)); done; done
	@$(FLAT_COMPARE) $(FLAT_BUILD) --corners $(FLAT_CORNERS) \
	  $(if $(RUN),--rst doc/flat_timing.rst --run $(RUN) --views $(VIEWS)) > $(FLAT_BUILD)/check.txt; \
	  status=$$?; grep -E '^(PASS|FAIL) flat-check' $(FLAT_BUILD)/check.txt; exit $$status

# The slow model with m_axis_tvalid's clock-to-output 0.2 ns later must fail
# on that port alone, and a model session cut short must fail as cannot run.
# The unchanged model is compared first and must pass.
flat-check-test:
	@for file in $(FLAT_VIEWS); do test -s $(VIEWS)/$$file || \
	  { echo "flat-check-test: $(VIEWS)/$$file is missing"; exit 1; }; done
	rm -rf $(FLAT_TEST)
	mkdir -p $(FLAT_TEST)/source $(FLAT_TEST)/planted $(FLAT_TEST)/cut
	@$(call flat_extract,$(FLAT_TEST)/source)
	@$(call flat_session,flat,slow,$(FLAT_TEST)/source)
	@$(call flat_session,model,slow,$(FLAT_TEST)/source)
	$(FLAT_COMPARE) $(FLAT_TEST)/source --corners slow > $(FLAT_TEST)/source.txt
	tail -n 1 $(FLAT_TEST)/source.txt

	$(PYTHON) scripts/shift_arc.py $(VIEWS)/cotopaxi_unbd_slow.lib $(FLAT_TEST)/planted/cotopaxi_unbd_slow.lib \
	  $(FLAT_PLANTED) 0.2
	cp $(FLAT_TEST)/source/shell.spef $(FLAT_TEST)/source/slow_flat.txt $(FLAT_TEST)/planted/
	@$(call flat_session,model,slow,$(FLAT_TEST)/planted,$(FLAT_TEST)/planted/cotopaxi_unbd_slow.lib)
	$(FLAT_COMPARE) $(FLAT_TEST)/planted --corners slow > $(FLAT_TEST)/planted.txt; test $$? -eq 1
	grep -E '^  $(FLAT_PLANTED): |^(PASS|FAIL) flat-check' $(FLAT_TEST)/planted.txt
	grep -qx 'FAIL flat-check 1 of [0-9]* compared ports .*: $(FLAT_PLANTED)' $(FLAT_TEST)/planted.txt

	cp $(FLAT_TEST)/source/slow_flat.txt $(FLAT_TEST)/cut/
	head -n -1 $(FLAT_TEST)/source/slow_model.txt > $(FLAT_TEST)/cut/slow_model.txt
	$(FLAT_COMPARE) $(FLAT_TEST)/cut --corners slow > $(FLAT_TEST)/cut.txt; test $$? -eq 2
	grep -x 'FAIL flat-check cannot run: .*' $(FLAT_TEST)/cut.txt
	@echo "flat-check-test: PASS"
