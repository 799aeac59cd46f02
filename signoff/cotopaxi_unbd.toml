# =============================================================================
# cotopaxi_unbd.toml : sign-off configuration of the implementation
# =============================================================================

include = ["signoff/cotopaxi_unbd.limits.toml", "signoff/cotopaxi_unbd.sources.toml"]
design  = "design.json"

# -D stage=place judges the placed database while the later stages are open.
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/$stage.odb"
gds   = "build/flow/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# Synthesis merges the top bit of the Gray write pointer with the equal bit of
# the binary publish pointer, which then drives the synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_output_fifo.write_gray", "u_output_fifo.publish_pointer[4]"]
stages = 3
reason = "FIFO write pointer in Gray code, published at record ends, through sync_2ff and one more fabric register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_output_fifo.read_gray"]
reason = "FIFO read pointer in Gray code, back into core_clk through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_output_fifo.storage*"]
reason = "FIFO words, read only below the synchronized write pointer, which is published after the words are written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_output_fifo.core_reset_seen", "u_output_fifo.fabric_reset_seen"]
reason = "reset indications of the FIFO's two-way clear handshake, each through sync_2ff"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets inactive while shifting"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "raw resets, released through reset_sync in their own domain"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "set by the tester before a mode starts and held by case analysis in each mode"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gates are added after synthesis; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[31]"]
reason = "the record types are 0x1 to 0x5, so bit 31 of the four-bit type field is 0 in every word"

# -----------------------------------------------------------------------------
# Release 1.1 targets, held in release 1.2
# -----------------------------------------------------------------------------

# Release 1.0 (run release-10) measured 11.20 mW of clock power, 21.95 mW in
# all, a mean core_clk register arrival of 3.305 ns at the slow corner and
# final slacks of +0.179 ns (setup) and +0.027 ns (hold).
[[goal]]
figure = "clock_power_mw"
max    = 9.0

[[goal]]
figure = "power_mw"
max    = 20.0

[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
max    = 2.6

[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "clock_arrival_core_clk_func_typ_1p20V_25C_ns"

[[goal]]
figure = "clock_arrival_core_clk_func_fast_1p32V_m40C_ns"

[[goal]]
figure = "clock_skew_ns"

# -----------------------------------------------------------------------------
# Release 1.2 targets
# -----------------------------------------------------------------------------

# The die of the floorplan rule with the repair allowance of release-11
# (flow/floorplan.plan) for the RTL with the tracker's drift learned in the
# coarse search: 2,551.68 x 1,701.00 um, 4,340,408 um2 (run tracker-area-02).
# The locked ceiling of 4,345,000 um2 stays; this goal holds the release to
# that die.
[[goal]]
figure = "die_area_um2"
max    = 4341000

