# =============================================================================
# finish.tcl : band power read path, fill and final database
# =============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/extract.tcl
source [file join [file dirname [info script]] paths.tcl]
set ::clock_tree_built 1
read_stage routed

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fill cells of release 1.2 go back under their own names, unless an
# antenna diode of this step now covers them. The sites of a removed fill
# cell that no other cell covers get new fill cells, widest first.
# filler_placement cannot do this, since it does not see fill cells that
# are already placed.
proc read_records { path } {
  set file [open $path r]
  set records [split [string trim [read $file]] "\n"]
  close $file
  return $records
}

proc add_fill { name master_name x y orient } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "route: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc row_spans { insts } {
  set spans [dict create]
  foreach inst $insts {
    set bbox [$inst getBBox]
    dict lappend spans [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
  }
  return $spans
}

# Parts of [start, stop) in row y that no span covers
proc free_pieces { spans y start stop } {
  set free [list [list $start $stop]]
  if { ![dict exists $spans $y] } {
    return $free
  }
  foreach span [dict get $spans $y] {
    lassign $span low high
    set left {}
    foreach piece $free {
      lassign $piece piece_start piece_stop
      if { $high <= $piece_start || $low >= $piece_stop } {
        lappend left $piece
        continue
      }
      if { $low > $piece_start } {
        lappend left [list $piece_start $low]
      }
      if { $high < $piece_stop } {
        lappend left [list $high $piece_stop]
      }
    }
    set free $left
  }
  return $free
}

set diodes {}
foreach name [read_records $build_dir/route_added.txt] {
  lappend diodes [$block findInst $name]
}
set cells [$block getInsts]
set diode_spans [row_spans $diodes]
set cell_spans  [row_spans $cells]

set fills_kept 0
set removed [read_records $build_dir/edit_fills_removed.txt]
foreach record [read_records $build_dir/edit_fills.txt] {
  lassign $record name master_name x y orient
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  if { [free_pieces $diode_spans $y $x [expr { $x + $width }]] ne [list [list $x [expr { $x + $width }]]] } {
    lappend removed $record
    continue
  }
  add_fill {*}$record
  incr fills_kept
}

set site_width [[[ord::get_db] findMaster sg13g2_fill_1] getWidth]
set fills_new 0
foreach record $removed {
  lassign $record name master_name x y orient
  set stop [expr { $x + [[[ord::get_db] findMaster $master_name] getWidth] }]
  foreach piece [free_pieces $cell_spans $y $x $stop] {
    lassign $piece start piece_stop
    set sites [expr { ($piece_stop - $start) / $site_width }]
    foreach width {8 4 2 1} {
      while { $sites >= $width } {
        add_fill FILLER_eco1_$fills_new sg13g2_fill_$width $start $y $orient
        incr fills_new
        set start [expr { $start + $width * $site_width }]
        set sites [expr { $sites - $width }]
      }
    }
  }
}
set fills_removed [expr { [llength $removed] }]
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

# The GDS holds no blockage layer, as in the finishing stage of the flow.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/final.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_kit_parasitics $kit_dir $build_dir/final.spef

set report $build_dir/reports/eco1_finish.rpt
set file [open $report w]
puts $file "fills_removed        $fills_removed"
puts $file "fills_kept           $fills_kept"
puts $file "fills_new            $fills_new"
close $file
slack_lines final $report
append_timing_report $report {setup_ends hold_ends setup_paths hold_paths}
