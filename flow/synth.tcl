# =============================================================================
# synth.tcl : Yosys synthesis with inferred clock gates
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The platform bars the clock gate cell for the back end; synthesis needs it.
set lib_dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  if { $cell ne $::env(CLOCK_GATE_CELL) } {
    lappend lib_dont_use_args -dont_use $cell
  }
}
set abc_args [list -script $abc_script {*}$lib_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]

# -----------------------------------------------------------------------------
# Coarse
# -----------------------------------------------------------------------------

# Adders keep the Brent-Kung carry tree of Yosys. The platform's
# Kogge-Stone map took about 11,600 um2 more, mostly in the final adders of
# the six multipliers, for 0.04 ns of setup slack after placement.
synth -flatten -run :fine

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# -----------------------------------------------------------------------------
# Fine
# -----------------------------------------------------------------------------

synth -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print

# Registers take the names of the nets they drive
yosys rename -wire
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# SCE is tied low here; the scan stage moves it to scan_en.
tee -o $::env(REPORTS_DIR)/synth_clockgate.txt \
  clockgate -pos $::env(CLOCK_GATE_CELL) $::env(CLOCK_GATE_PORTS) \
  -tie_lo $::env(CLOCK_GATE_TEST_PIN) -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
