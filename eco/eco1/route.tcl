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
# Held wires
# -----------------------------------------------------------------------------

# Left to itself, detailed routing reads 4,690 violations on the start's
# own wires (4,247 of them Metal1 spacing, which sign-off's deck does not
# find) and reroutes about 880 nets that the ECO does not touch. One of them
# cost the path from the peak allocator to a tracker clock gate 0.18 ns, and
# sign-off then found -0.016 ns (record eco1-01). Every net
# that keeps its wire is therefore held: its wire is detached and its
# shapes stand as fixed special wiring. Only the touched nets and the wires
# that pass within 10 um of a cell on a touched net are routed.
set touched [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    dict set touched [$net getName] $net
  }
}
puts "route: [dict size $touched] nets without wires"

proc hold_net { net } {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net FIXED]
  odb::dbWirePathItr_begin $::path_itr $wire
  while { [odb::dbWirePathItr_getNextPath $::path_itr $::path] } {
    while { [odb::dbWirePathItr_getNextShape $::path_itr $::path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  dict set ::held [$net getName] [list $wire $guides]
  $wire detach
  $net clearGuides
  $net setSpecial
}

# A held net goes back with its wire and guides once routing is over.
proc release_net { name } {
  set net [$::block findNet $name]
  lassign [dict get $::held $name] wire guides
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    odb::dbGuide_create $net {*}$guide
  }
  dict unset ::held $name
}

set path_itr   [odb::new_dbWirePathItr]
set path       [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held       [dict create]

# Zones around the new cells and around every pin of a touched net, in
# bins of 20 um. A wire with a shape in a zone stays free, so that the
# router can move it out of the way of the new routes.
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set margin  [expr { 10 * $dbu }]
set bin     [expr { 20 * $dbu }]
set zones   [dict create]
proc add_zone { box } {
  set x1 [expr { [$box xMin] - $::margin }]
  set y1 [expr { [$box yMin] - $::margin }]
  set x2 [expr { [$box xMax] + $::margin }]
  set y2 [expr { [$box yMax] + $::margin }]
  for { set bx [expr { $x1 / $::bin }] } { $bx <= $x2 / $::bin } { incr bx } {
    for { set by [expr { $y1 / $::bin }] } { $by <= $y2 / $::bin } { incr by } {
      dict lappend ::zones "$bx,$by" [list $x1 $y1 $x2 $y2]
    }
  }
}
dict for { name net } $touched {
  foreach iterm [$net getITerms] {
    add_zone [[$iterm getInst] getBBox]
  }
}

proc in_zone { x1 y1 x2 y2 } {
  for { set bx [expr { $x1 / $::bin }] } { $bx <= $x2 / $::bin } { incr bx } {
    for { set by [expr { $y1 / $::bin }] } { $by <= $y2 / $::bin } { incr by } {
      if { ![dict exists $::zones "$bx,$by"] } {
        continue
      }
      foreach zone [dict get $::zones "$bx,$by"] {
        lassign $zone zx1 zy1 zx2 zy2
        if { $x1 <= $zx2 && $zx1 <= $x2 && $y1 <= $zy2 && $zy1 <= $y2 } {
          return 1
        }
      }
    }
  }
  return 0
}

proc near_zone { wire } {
  odb::dbWirePathItr_begin $::path_itr $wire
  while { [odb::dbWirePathItr_getNextPath $::path_itr $::path] } {
    while { [odb::dbWirePathItr_getNextShape $::path_itr $::path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if { [in_zone [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
        return 1
      }
    }
  }
  return 0
}

set free_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  if { [near_zone [$net getWire]] } {
    incr free_nets
    continue
  }
  hold_net $net
}
puts "route: $free_nets nets with wires left free near the new cells"
set held_count [dict size $held]
puts "route: $held_count nets held"

# The pin access that the earlier routing stored is cleared, since the
# router computes it again and stops on a stored point it did not make.
proc clear_pin_access { } {
  set indexes [dict create]
  foreach inst [$::block getInsts] {
    dict set indexes [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach index [dict keys $indexes] {
        if { $index >= 0 } {
          $master clearPinAccess $index
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set drc_report $build_dir/reports/eco1_drc.rpt
set route_args [list \
  -output_drc           $drc_report \
  -drc_report_iter_step 10 \
  -droute_end_iter      64 \
  -verbose              1]

clear_pin_access
detailed_route {*}$route_args

set antenna_rounds 0
while { [check_antennas -report_file $build_dir/reports/eco1_antennas.rpt] > 0 && $antenna_rounds < 2 } {
  repair_antennas -ratio_margin 10
  clear_pin_access
  detailed_route {*}$route_args
  incr antenna_rounds
}

foreach name [dict keys $held] {
  release_net $name
}
if { ![design_is_routed] } {
  error "route: unrouted nets remain"
}
global_connect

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
puts $file "nets_unrouted_before [dict size $touched]"
puts $file "nets_held            $held_count"
puts $file "nets_free_near_edit  $free_nets"
puts $file "antenna_rounds       $antenna_rounds"
puts $file "antenna_nets         [check_antennas -report_file $build_dir/reports/eco1_antennas.rpt]"
close $file

write_stage routed
