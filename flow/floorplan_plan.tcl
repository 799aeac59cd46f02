# =============================================================================
# floorplan_plan.tcl : the floorplan rule's targets from flow/floorplan.plan
# =============================================================================
#
# read_plan returns a dict of every name of the plan file; a missing,
# repeated or unknown name, or a line that is not "name number", is an error.
# scripts/floorplan_plan.py reads the same file for the checks.
#
# size_die solves the floorplan rule for a netlist and rounds the result to
# rows and sites. flow/floorplan.tcl builds the die from it, and
# scripts/planned_die.tcl generates the planned-die table of the floorplan
# document from it, so the document's figures come from the same lines. It
# needs no OpenROAD command.

proc read_plan { path } {
  set names {target_util aspect keepout_width keepout_height keepout_halo macro_halo repair_allowance}
  set plan [dict create]
  set handle [open $path]
  set number 0
  while { [gets $handle line] >= 0 } {
    incr number
    set text [string trim $line]
    if { $text eq "" || [string index $text 0] eq "#" } {
      continue
    }
    # Plain decimals only: Tcl would read 020 as octal.
    set fields [regexp -all -inline {\S+} $text]
    if { [llength $fields] != 2 || [lindex $fields 0] ni $names || [dict exists $plan [lindex $fields 0]]
         || ![regexp {^[0-9]+(\.[0-9]+)?$} [lindex $fields 1]] } {
      close $handle
      error "floorplan: $path:$number: not a known name and one number: $text"
    }
    dict set plan [lindex $fields 0] [scan [lindex $fields 1] %f]
  }
  close $handle
  foreach name $names {
    if { ![dict exists $plan $name] } {
      error "floorplan: $path: missing $name"
    }
  }
  foreach name {target_util keepout_width keepout_height} {
    if { [dict get $plan $name] <= 0.0 || [dict get $plan $name] >= 1.0 } {
      error "floorplan: $path: $name [dict get $plan $name] is not a fraction between 0 and 1"
    }
  }
  foreach name {aspect keepout_halo macro_halo} {
    if { [dict get $plan $name] <= 0.0 } {
      error "floorplan: $path: $name [dict get $plan $name] is not positive"
    }
  }
  return $plan
}

proc snap_down { value origin pitch } {
  expr { $origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch }
}
proc snap_up { value origin pitch } {
  expr { $origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch }
}

# Core less the keep-out of a die of the given height, before rounding
proc usable_area { plan height margin_x margin_y } {
  set width [expr { [dict get $plan aspect] * $height }]
  set core  [expr { ($width - 2 * $margin_x) * ($height - 2 * $margin_y) }]
  set hole  [expr { ([dict get $plan keepout_width] * $width - $margin_x)
                    * ([dict get $plan keepout_height] * $height - $margin_y) }]
  expr { $core - $hole }
}

# The die for a scan netlist of scan_netlist_area um2 of standard cells
# (buffers removed, scan twins counted) and macro_area um2 of macros: the
# final cell area is the scan netlist grown by the repair allowance, and
# with the macros it fills target_util of the core less the keep-out. The
# core height is rounded up to whole rows, and past a row count that would
# put a mesh strap on the core's top edge, the core width to the nearest
# whole number of sites, and the keep-out's lower-left corner outward to the
# next site and row edge.
proc size_die { plan scan_netlist_area macro_area } {
  # The margins are whole sites (0.48) and tracks (0.42) across, and whole
  # rows (3.78) and tracks up, counted from the die origin, so rows, tracks
  # and macros share one grid.
  set site_width 0.48
  set row_height 3.78
  set margin_x   20.16
  set margin_y   22.68
  set aspect     [dict get $plan aspect]
  set final_cell_area [expr { $scan_netlist_area * (1.0 + [dict get $plan repair_allowance]) }]
  set needed_area     [expr { ($final_cell_area + $macro_area) / [dict get $plan target_util] }]

  set low 200.0
  set high 20000.0
  while { $high - $low > 0.01 } {
    set middle [expr { ($low + $high) / 2 }]
    if { [usable_area $plan $middle $margin_x $margin_y] < $needed_area } {
      set low $middle
    } else {
      set high $middle
    }
  }

  if { $high >= 19999.0 } {
    error "floorplan: no die up to 20 mm high holds [format %.0f $needed_area] um2"
  }
  set rows        [expr { int(ceil(($high - 2 * $margin_y) / $row_height)) }]

  # The Metal5 mesh of flow/pdn.tcl centres a VSS strap on row edge 2 and a
  # VDD strap on row edge 3 of every 14 rows. A strap on the core's top edge
  # is cut in half, and its TopVia1 cuts break TV1.a (run trial-15), so the
  # rows go up to the next count that leaves both straps inside the core.
  set mesh_rows  14
  set mesh_first 2
  while { ($rows - $mesh_first) % $mesh_rows in {0 1} } {
    incr rows
  }
  set core_height [expr { $rows * $row_height }]
  set die_height  [expr { $core_height + 2 * $margin_y }]
  set sites       [expr { int(round(($aspect * $die_height - 2 * $margin_x) / $site_width)) }]
  set core_width  [expr { $sites * $site_width }]
  set die_width   [expr { $core_width + 2 * $margin_x }]
  set core_right  [expr { $die_width - $margin_x }]
  set core_top    [expr { $die_height - $margin_y }]
  set keepout_x   [snap_down [expr { (1.0 - [dict get $plan keepout_width]) * $die_width }] $margin_x $site_width]
  set keepout_y   [snap_down [expr { (1.0 - [dict get $plan keepout_height]) * $die_height }] $margin_y $row_height]
  set usable      [expr { $core_width * $core_height - ($core_right - $keepout_x) * ($core_top - $keepout_y) }]
  dict create \
    site_width $site_width row_height $row_height margin_x $margin_x margin_y $margin_y \
    final_cell_area $final_cell_area needed_area $needed_area \
    rows $rows sites $sites core_width $core_width core_height $core_height \
    die_width $die_width die_height $die_height core_right $core_right core_top $core_top \
    keepout_x $keepout_x keepout_y $keepout_y usable $usable \
    planned_util [expr { ($final_cell_area + $macro_area) / $usable }]
}
