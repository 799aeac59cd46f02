# =============================================================================
# em.tcl : supply grid currents for the electromigration check
# =============================================================================

source [file join [file dirname [info script]] read_typical.tcl]
set out_dir $::env(CHECK_OUT)

# Currents follow the full-load window of the power check.
read_saif -scope activity_probe/bench/dut $::env(CHECK_SAIF)
report_power > $out_dir/power.rpt

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr { $net eq "VDD" ? 1.2 : 0.0 }]
  analyze_power_grid -net $net -enable_em -em_outfile $out_dir/$net.em.csv \
    -voltage_file $out_dir/$net.voltage.csv
  puts "CHECK grid $net"
}
