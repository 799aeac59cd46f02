# =============================================================================
# power.tcl : standard-cell power of each workload window
# =============================================================================

source [file join [file dirname [info script]] read_typical.tcl]
set out_dir $::env(CHECK_OUT)

# -----------------------------------------------------------------------------
# Workloads
# -----------------------------------------------------------------------------

foreach {test saif} $::env(CHECK_SAIF) {
  read_saif -scope activity_probe/bench/dut $saif
  report_activity_annotation > $out_dir/$test.annotation.rpt
  report_power -digits 6 > $out_dir/$test.power.rpt
  puts "CHECK report $test"
}
