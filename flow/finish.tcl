# =============================================================================
# finish.tcl : fill cells, final database, DEF and netlist
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extract.tcl]
set ::clock_tree_built 1
# FLOW_FINISH_FROM=route skips the ECO stage.
read_stage [expr { [info exists ::env(FLOW_FINISH_FROM)] ? $::env(FLOW_FINISH_FROM) : "eco" }]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fill only. Decap cells placed after routing can break Metal1 spacing
# (M1.b) against the routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_stage final

# -----------------------------------------------------------------------------
# Netlist and DEF
# -----------------------------------------------------------------------------

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match sg13g2_fill_* [$master getName]] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# The keep-out's routing blockages are left out of the DEF that is streamed,
# since the GDS holds no blockage layer.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/final.def

# -----------------------------------------------------------------------------
# Timing on extracted parasitics
# -----------------------------------------------------------------------------

extract_kit_parasitics $kit_dir $build_dir/final.spef

set report $build_dir/reports/final.rpt
set file [open $report w]
puts $file [format "setup_wns_slow_ns   %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "setup_tns_slow_ns   %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "hold_wns_fast_ns    %.3f" [sta::worst_slack -min -corner fast]]
puts $file [format "hold_wns_slow_ns    %.3f" [sta::worst_slack -min -corner slow]]
close $file
append_timing_report $report {setup_ends hold_ends setup_paths hold_paths}
