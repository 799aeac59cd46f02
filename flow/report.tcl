# =============================================================================
# report.tcl : timing of a stage database in one sign-off mode
# =============================================================================

# FLOW_STAGE names the database and FLOW_MODE the SDC (func or shift). The
# flow's own SDC leaves the test ports free; this reads the mode's SDC
# with its case analysis, as sign-off does.

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(FLOW_STAGE)
set mode  $::env(FLOW_MODE)
read_db $build_dir/$stage.odb
read_sdc $flow_dir/constraints/$mode.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement

set report $build_dir/reports/${stage}_$mode.rpt
set file [open $report w]
puts $file "$stage.odb in $mode mode, placement parasitics"
puts $file [format "setup_wns_slow_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "hold_wns_fast_ns  %.3f" [sta::worst_slack -min -corner fast]]
puts $file [format "hold_wns_slow_ns  %.3f" [sta::worst_slack -min -corner slow]]
close $file

append_timing_report $report {setup_ends setup_paths hold_ends} 10 {}
check_setup -verbose >> $report
