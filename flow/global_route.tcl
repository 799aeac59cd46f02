# =============================================================================
# global_route.tcl : global routing, antenna diodes and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] path_classes.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] floorplan_plan.tcl]
set plan [read_plan [file join [file dirname [info script]] floorplan.plan]]
set ::clock_tree_built 1
read_stage cts

set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Crowding Metal2 slows the detailed router most on this kit, so Metal2 and
# Metal3 keep most of their tracks in reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/grt_congestion.rpt

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report $build_dir/reports/grt.rpt
set file [open $report w]
puts $file [format "before_repair_setup_wns_slow_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "before_repair_setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "before_repair_hold_wns_fast_ns  %.3f" [sta::worst_slack -min -corner fast]]
close $file
# The worst endpoints before and after repair, classed by cause (clock
# arrival, wire and placement, logic depth), show what the placement and
# tree stages leave to the repair.
report_path_classes $build_dir/reports/grt_paths_before.rpt 200

# Extraction gave the SRAM outputs and the window nets more load than this
# estimate (92.9 fF on an A_DOUT pin of 64 allowed, run route-01), so slew
# and capacitance are repaired with a margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

# Diodes at the SRAMs' pins (flow/diodes.tcl), after the repair that
# rebuffers those nets and inside the incremental route, which then routes
# the diodes and the cells that legalization moved.
global_route -start_incremental
place_block_diodes $block grt_block_diode [dict get $plan macro_halo]
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set file [open $report a]
puts $file [format "setup_wns_slow_ns  %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "setup_tns_slow_ns  %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "hold_wns_fast_ns   %.3f" [sta::worst_slack -min -corner fast]]
puts $file [format "hold_wns_slow_ns   %.3f" [sta::worst_slack -min -corner slow]]
close $file
append_timing_report $report {setup_ends hold_ends setup_paths}
report_path_classes $build_dir/reports/grt_paths.rpt 200
utl::redirectStringBegin
report_design_area
set file [open $report a]
puts $file [utl::redirectStringEnd]
close $file

write_stage grt
