# =============================================================================
# chains.tcl : scan chain stitching by placement
# =============================================================================

# Sourced by place.tcl after global placement. Eight chains, balanced to
# within one flop, each ordered along a serpentine through the die.

set chain_count 8
set band_height 50.0

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

# The clock port behind a pin, through clock gates and buffers
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 20 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_*   { set net [[$inst findITerm A] getNet] }
      default        { break }
    }
  }
  error "chains: no clock port found behind [[$iterm getInst] getName]"
}

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# A flop whose Q feeds only the D pin of one other flop in its domain is
# followed by that flop in the chain. This keeps synchronizer stages
# together, so that no chain ends on a first stage, and reuses the wire.
proc scan_units { block flop_masters } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $flop_masters } {
      dict set flops [$inst getName] $inst
    }
  }

  set next {}
  set previous {}
  dict for {name inst} $flops {
    set q [[$inst findITerm Q] getNet]
    set loads {}
    foreach term [$q getITerms] {
      if { [$term isInputSignal] && [$term getInst] ne $inst } {
        lappend loads $term
      }
    }
    if { [llength $loads] != 1 || [llength [$q getBTerms]] > 0 } {
      continue
    }
    set load [lindex $loads 0]
    set sink [$load getInst]
    if { [[$load getMTerm] getName] ne "D" || ![dict exists $flops [$sink getName]] } {
      continue
    }
    if { [clock_port [$inst findITerm CLK]] ne [clock_port [$sink findITerm CLK]] } {
      continue
    }
    dict set next $name [$sink getName]
    dict set previous [$sink getName] $name
  }

  set units {}
  dict for {name inst} $flops {
    if { [dict exists $previous $name] } {
      continue
    }
    set unit [list $inst]
    set seen [list $name]
    while { [dict exists $next $name] } {
      set name [dict get $next $name]
      if { $name in $seen } {
        break
      }
      lappend seen $name
      lappend unit [dict get $flops $name]
    }
    lappend units $unit
  }
  return $units
}

# Serpentine order over horizontal bands, by the first flop of each unit
proc serpentine { units band } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr { int($y / ($band * $dbu)) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc new_cell { block master name near } {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# Removes the driver that the RTL left on an output port
proc free_port_net { block net } {
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    $term disconnect
    set inputs {}
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] && [$other getNet] ne "NULL" } {
        lappend inputs [$other getNet]
      }
    }
    set busy 0
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
        set busy 1
      }
    }
    if { !$busy } {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if { [llength [$input getBTerms]] == 0 } {
          free_port_net $block $input
          if { [llength [$input getITerms]] == 0 } {
            odb::dbNet_destroy $input
          }
        }
      }
    }
  }
}

# A buffer between each scan port and the logic, as buffer_ports gives the
# other ports. The chains are stitched after buffer_ports, and
# free_port_net removes the buffer of each scan_out, so sign-off found 8
# scan ports with no buffer in run release-02. The buffer stands at the
# port, moved inside the core; legalization follows.
proc buffer_scan_ports { block master } {
  set core  [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    if { ![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]] } {
      continue
    }
    set net  [$bterm getNet]
    set pins [$net getITerms]
    if { [llength $pins] == 1 && [string match {sg13g2_buf_*} [[[[lindex $pins 0] getInst] getMaster] getName]] } {
      continue
    }
    set box  [$bterm getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000) }]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set side [expr { [$bterm getIoType] eq "INPUT" ? "X" : "A" }]
    buffer_pins $block $master port_buffer_$name port_buffer_${name}_net $net $pins $x $y $side
    incr added
  }
  return $added
}

proc stitch_chains { block flop_masters count band } {
  set units [scan_units $block $flop_masters]
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  if { $total < $count } {
    error "chains: $total scan flops for $count chains"
  }

  # The scan ports are timed on core_clk, so every chain starts and ends on a
  # core_clk flop. The other clock's flops sit in the middle of the first
  # chain, with a lockup latch on each side.
  set by_domain {}
  foreach unit $units {
    dict lappend by_domain [clock_port [[lindex $unit 0] findITerm CLK]] $unit
  }
  set main [serpentine [dict get $by_domain core_clk] $band]
  set others {}
  foreach domain [lsort [dict keys $by_domain]] {
    if { $domain ne "core_clk" } {
      lappend others {*}[serpentine [dict get $by_domain $domain] $band]
    }
  }
  set half [expr { $total / $count / 2 }]
  set split 0
  for { set flops 0 } { $flops < $half && $split < [llength $main] } { incr split } {
    incr flops [llength [lindex $main $split]]
  }
  set ordered [concat [lrange $main 0 [expr { $split - 1 }]] $others [lrange $main $split end]]

  # Each chain takes whole units up to its length; when the next unit does
  # not fit, the nearest later single flops fill the remainder.
  set scan_en [[$block findBTerm scan_en] getNet]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set length [expr { $total / $count + ($chain < $total % $count ? 1 : 0) }]
    set members {}
    while { [llength $members] < $length && [llength $ordered] > 0 } {
      set room [expr { $length - [llength $members] }]
      set unit [lindex $ordered 0]
      if { [llength $unit] <= $room } {
        lappend members {*}$unit
        set ordered [lrange $ordered 1 end]
        continue
      }
      set index [lsearch -exact -index 0 -start 1 [lmap u $ordered { list [llength $u] }] 1]
      if { $index < 0 } {
        error "chains: no single flop left to balance chain $chain"
      }
      lappend members {*}[lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
    }
    lappend chains $members
  }

  set lockups 0
  set tie_hi ""
  set lengths {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set members [lindex $chains $chain]
    lappend lengths [llength $members]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domain ""
    foreach flop $members {
      set here [clock_port [$flop findITerm CLK]]

      # A lockup latch, open while the launching clock is low, holds the
      # data for half a cycle where the chain changes clock.
      if { $domain ne "" && $here ne $domain } {
        set latch [new_cell $block sg13g2_dllrq_1 scan_lockup_$chain\_$lockups $previous]
        set latch_q [odb::dbNet_create $block scan_lockup_$chain\_$lockups\_q]
        if { $tie_hi eq "" } {
          set tie [new_cell $block sg13g2_tiehi scan_lockup_tie $previous]
          set tie_hi [odb::dbNet_create $block scan_lockup_tie_hi]
          [$tie findITerm L_HI] connect $tie_hi
        }
        [$latch findITerm D] connect $source
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect $tie_hi
        [$latch findITerm Q] connect $latch_q
        set source $latch_q
        incr lockups
      }
      connect_pin $flop SCD $source
      set source [[$flop findITerm Q] getNet]
      set domain $here
      set previous $flop
    }

    set first [clock_port [[lindex $members 0] findITerm CLK]]
    if { $first ne "core_clk" || $domain ne "core_clk" } {
      error "chains: chain $chain runs from $first to $domain, not from core_clk to core_clk"
    }

    # scan_out is gated by scan_en, so it stays low in functional mode.
    set port [[$block findBTerm "scan_out\[$chain\]"] getNet]
    free_port_net $block $port
    set gate [new_cell $block sg13g2_and2_1 scan_out_gate_$chain $previous]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $scan_en
    [$gate findITerm X] connect $port
  }
  return [list $lengths $lockups]
}
