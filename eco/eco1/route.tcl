# =============================================================================
# route.tcl : band power read path, detailed routing
# =============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/extract.tcl
source [file join [file dirname [info script]] paths.tcl]
set ::clock_tree_built 1
read_stage edit

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

if { ![grt::have_routes] } {
  error "route: edit.odb holds no global routes"
}
set edit_cells [dict create]
foreach inst [$block getInsts] {
  dict set edit_cells [$inst getName] 1
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "route: $unrouted nets without wires"

set route_args [list \
  -output_drc           $build_dir/reports/eco1_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter      64 \
  -verbose              1]
detailed_route {*}$route_args

set antenna_rounds 0
while { [check_antennas -report_file $build_dir/reports/eco1_antennas.rpt] > 0 && $antenna_rounds < 2 } {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr antenna_rounds
}
if { ![design_is_routed] } {
  error "route: unrouted nets remain"
}

# Cells that routing added, antenna diodes only, for the fill step
set file [open $build_dir/route_added.txt w]
foreach inst [$block getInsts] {
  if { ![dict exists $edit_cells [$inst getName]] } {
    puts $file [$inst getName]
  }
}
close $file

set report $build_dir/reports/eco1_route.rpt
set file [open $report w]
puts $file "nets_unrouted_before $unrouted"
puts $file "antenna_rounds       $antenna_rounds"
puts $file "antenna_nets         [check_antennas -report_file $build_dir/reports/eco1_antennas.rpt]"
close $file

write_stage routed
