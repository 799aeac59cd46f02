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
