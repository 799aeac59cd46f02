# =============================================================================
# diodes.tcl : antenna diodes at the SRAMs' pins
# =============================================================================
#
# check_antennas reads an SRAM as its LEF abstract: it does not see the
# metal and the gates inside the macro, so a net into an SRAM input can
# break the kit's cumulative antenna ratio in the GDS while check_antennas
# and repair_antennas pass. The SRAM's own wire already takes up to 35% of
# the limit of 200 on an input (ANTENNAMAXAREACAR 70.2 on A_ADDR[5] in the
# LEFs of both SRAMs).
# Each gate that an SRAM output drives gets a diode as well: that driver
# lies inside the macro, and a driver counts only from the metal that joins
# it.
#
# place_block_diodes therefore gives
#   - each SRAM input a sg13g2_antennanp within block_diode_reach of the pin,
#     set just outside the macro's halo on the edge nearest the pin, unless
#     the tie cell that drives the pin is that near (its output diffusion
#     is then the diode);
#   - each gate input that an SRAM output drives a sg13g2_antennanp within
#     gate_diode_reach of the pin, set on the gate.
# It adds only what is missing, so the stages that rebuffer these nets call
# it again before they legalize. The caller legalizes, connects the supplies
# and routes. It returns the names of the cells that it added.

set block_diode_master sg13g2_antennanp
set block_diode_reach  45.0
set gate_diode_reach   20.0

proc is_antenna_diode { inst } {
  expr { [[$inst getMaster] getName] eq $::block_diode_master }
}

proc is_tie_cell { inst } {
  string match {sg13g2_tie*} [[$inst getMaster] getName]
}

# True when the net holds a diode (or, with ties set, a tie cell) whose
# centre lies within reach um of the point, in Manhattan distance.
proc diode_within { net x y reach ties } {
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr { $reach * $dbu }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![is_antenna_diode $inst] && !($ties && [is_tie_cell $inst] && [$iterm isOutputSignal]) } {
      continue
    }
    set box [$inst getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    if { abs($cx - $x) + abs($cy - $y) <= $limit } {
      return 1
    }
  }
  return 0
}

# A new diode on the net, its lower left corner at (x, y) in database units
proc add_block_diode { block net name x y } {
  set master [[ord::get_db] findMaster $::block_diode_master]
  if { $master eq "NULL" } {
    error "diodes: no master $::block_diode_master"
  }
  if { [$block findInst $name] ne "NULL" } {
    error "diodes: an instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# halo is the macros' keep-out in um (macro_halo of the floorplan plan).
proc place_block_diodes { block prefix halo } {
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::block_diode_master]
  set width  [$master getWidth]
  set height [$master getHeight]
  set gap    [expr { int(($halo + 0.5) * $dbu) }]
  set added  {}
  set inputs 0
  set loads  0
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        incr inputs
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          error "diodes: [$macro getName]/[[$iterm getMTerm] getName] has no pin shape"
        }
        if { [diode_within $net $x $y $::block_diode_reach 1] } {
          continue
        }
        # The edge nearest the pin; the diode sits beyond the halo there.
        set edges [list \
          [list [expr { $y - [$box yMin] }] bottom] [list [expr { [$box yMax] - $y }] top] \
          [list [expr { $x - [$box xMin] }] left]   [list [expr { [$box xMax] - $x }] right]]
        switch -- [lindex [lsort -real -index 0 $edges] 0 1] {
          bottom { set dx [expr { $x - $width / 2 }];  set dy [expr { [$box yMin] - $gap - $height }] }
          top    { set dx [expr { $x - $width / 2 }];  set dy [expr { [$box yMax] + $gap }] }
          left   { set dx [expr { [$box xMin] - $gap - $width }]; set dy [expr { $y - $height / 2 }] }
          right  { set dx [expr { [$box xMax] + $gap }]; set dy [expr { $y - $height / 2 }] }
        }
        set name ${prefix}_[llength $added]
        add_block_diode $block $net $name $dx $dy
        lappend added $name
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if { $inst eq $macro || ![$load isInputSignal] || [[$inst getMaster] isBlock]
               || [is_antenna_diode $inst] } {
            continue
          }
          incr loads
          lassign [$load getAvgXY] found x y
          if { !$found } {
            error "diodes: [$inst getName]/[[$load getMTerm] getName] has no pin shape"
          }
          if { [diode_within $net $x $y $::gate_diode_reach 0] } {
            continue
          }
          set name ${prefix}_[llength $added]
          add_block_diode $block $net $name [expr { $x - $width / 2 }] [expr { $y - $height / 2 }]
          lappend added $name
        }
      }
    }
  }
  puts "diodes: $inputs SRAM inputs, $loads gate inputs on SRAM outputs, [llength $added] diodes added"
  return $added
}
