# =============================================================================
# place.tcl : global placement, scan stitching and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]
read_stage scan

set block [ord::get_db_block]

# The kit's own list; sg13g2_slgcp_1 stays barred so repair never adds one.
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# Cells fill about 43% of the area that the macros and blockages leave free
# (GPL-1004 in run place-05). A target density of 0.6 keeps the logic
# together and leaves room in the SRAM channels.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

lassign [stitch_chains $block [dict values $scan_twins] $chain_count $band_height] lengths lockups
puts "place: scan chains of [join $lengths {, }] flops, $lockups lockup latches"
puts "place: [buffer_scan_ports $block sg13g2_buf_1] scan port buffers"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
detailed_placement

# Repair can leave a buffer whose loads it moved to another driver
# (release-14: place22385, kept through every later stage). Its net then
# has no parasitics, and the flat timing session stops on it, so such
# buffers and their nets are removed.
set unloaded {}
foreach inst [$block getInsts] {
  if { ![string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if { $output eq "NULL" || [llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1 } {
    continue
  }
  lappend unloaded [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "place: [llength $unloaded] buffers without a load removed ([join $unloaded {, }])"

optimize_mirroring
check_placement -verbose

# Buffers, latches and gates added here join the supplies; the grid must then
# reach every placed cell.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set file [open $build_dir/reports/place_summary.rpt w]
puts $file [format "setup_wns_slow_ns   %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "setup_tns_slow_ns   %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "hold_wns_fast_ns    %.3f" [sta::worst_slack -min -corner fast]]
puts $file "scan_chains         $lengths"
puts $file "lockup_latches      $lockups"
close $file

set report $build_dir/reports/place.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $report
utl::redirectStringBegin
report_design_area
set file [open $report a]
puts $file [utl::redirectStringEnd]
close $file

stop_on_unconstrained $report

write_stage place
