# =============================================================================
# cotopaxi_shell_func.sdc : functional mode of the shell
# =============================================================================

# The block's func.sdc, with a budget on scan_out and the block's constant
# output.

source [file join [file dirname [info script]] .. flow constraints func.sdc]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The block holds scan_out low while scan_en is low, but its timing model has
# no function to show that, so the timer here sees scan_out switch on
# core_clk. It keeps its shift budget, over four functional periods as in the
# block's flow.sdc.
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0  [get_ports {scan_out[*]}]
set_multicycle_path 4 -setup -to [get_ports {scan_out[*]}]
set_multicycle_path 3 -hold  -to [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Block outputs
# -----------------------------------------------------------------------------

# The block ties m_axis_tdata[31] low, since the record types are 0x1 to 0x5,
# so its timing model has no arc to that pin. The constant is stated here to
# keep the port from standing as an unconstrained endpoint.
set_case_analysis 0 [get_pins {u_unbd/m_axis_tdata[31]}]
