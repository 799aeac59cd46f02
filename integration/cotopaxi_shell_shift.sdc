# =============================================================================
# cotopaxi_shell_shift.sdc : scan shift of the shell
# =============================================================================

# The block's shift.sdc, less its hold exception on the synchronizers' D
# pins. Those pins lie inside the hardened block, where the shell's timer
# sees only the block's timing model. The block's constant output is added.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode: scan_en and test_mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] .. flow constraints common.sdc]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

set scan_outside [at_mean_arrival core_clk]

set_input_delay  {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0  [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The tester holds the raw resets inactive while shifting, so they are
# bounded as asynchronous inputs.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# -----------------------------------------------------------------------------
# Block outputs
# -----------------------------------------------------------------------------

# The block ties m_axis_tdata[31] low, since the record types are 0x1 to 0x5,
# so its timing model has no arc to that pin. The constant is stated here to
# keep the port from standing as an unconstrained endpoint.
set_case_analysis 0 [get_pins {u_unbd/m_axis_tdata[31]}]
