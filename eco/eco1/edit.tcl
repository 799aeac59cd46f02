# =============================================================================
# edit.tcl : band power read path, edit and repair
# =============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/extract.tcl
source [file join [file dirname [info script]] paths.tcl]
set ::clock_tree_built 1

read_db $::env(ECO1_START)
read_sdc $flow_sdc
source $kit_dir/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

extract_kit_parasitics $kit_dir $build_dir/start.spef

# -----------------------------------------------------------------------------
# Registers of the change
# -----------------------------------------------------------------------------

set reply_registers   [bus_registers {u_stream_parser\.reply_value} 16]
set mean_registers    [bus_registers {u_quantizer\.mean} 32]
set address_registers [lrange [bus_registers {u_stream_parser\.coef_address} 9] 0 7]

set mean_nets    [lmap inst $mean_registers { output_net $inst }]
set address_nets [lmap inst $address_registers { output_net $inst }]
set data_nets    {}
foreach inst $reply_registers {
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    error "edit: [$inst getName] has no D net"
  }
  lappend data_nets $net
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# A tap buffer on each mean bit, an AND-OR term and an OR into each reply
# bit, and the decode of 0x14 and 0x15. The decode takes one input of each
# address bit and has two copies of each select, so that no select drives
# more than eight inputs (coef_address[0] and [1] drive seven already).
set plan_cells [expr { 32 + 16 + 16 + 8 }]
set plan_nets  [expr { 32 + 8 + 16 + 32 + 16 + 16 + 8 }]

set report $build_dir/reports/eco1_edit.rpt
file mkdir [file dirname $report]
set file [open $report w]
puts $file "plan_cells          $plan_cells"
puts $file "plan_nets           $plan_nets"
close $file

# -----------------------------------------------------------------------------
# Slack before the edit
# -----------------------------------------------------------------------------

slack_lines before $report

# -----------------------------------------------------------------------------
# Start cells
# -----------------------------------------------------------------------------

# Fill cells are taken out to free their sites and put back, under their own
# names, wherever no new cell covers them.
set start_cells [dict create]
set fills {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match sg13g2_fill_* [$master getName]] } {
    lappend fills [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
  }
}
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Netlist edit
# -----------------------------------------------------------------------------

proc add_cell { master_name name near } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "edit: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes a cell's name, since the Verilog netlist cannot hold both.
proc add_net { name } {
  if { [$::block findInst $name] ne "NULL" } {
    error "eco1: net $name has a cell's name"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "edit: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Mean taps beside their flops. A mean net that would pass the fanout
# limit of 8 hands its scan-chain load to the tap, so that its functional
# loads keep their wire.
set fanout_limit 8
set scan_moves   0
set tap_nets     {}
set bit 0
foreach inst $mean_registers net $mean_nets {
  set tap [add_cell sg13g2_buf_4 eco1_mean_tap_$bit $inst]
  set tap_net [add_net eco1_mean_$bit]
  connect $tap A $net
  connect $tap X $tap_net
  lappend tap_nets $tap_net
  if { [llength [$net getITerms]] - 1 > $fanout_limit } {
    set scan_load "NULL"
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        set scan_load $iterm
      }
    }
    if { $scan_load eq "NULL" } {
      error "eco1: [$net getName] passes the fanout limit and has no scan load"
    }
    set load_inst [$scan_load getInst]
    $scan_load disconnect
    connect $load_inst SCD $tap_net
    incr scan_moves
  }
  incr bit
}

# Decode of 0x14 and 0x15 beside the address register
lassign $address_nets a0 a1 a2 a3 a4 a5 a6 a7
set near [lindex $address_registers 2]

set upper_zero [add_cell sg13g2_nor4_1 eco1_decode_upper $near]
set upper_net  [add_net eco1_decode_upper_out]
connect $upper_zero A $a7
connect $upper_zero B $a6
connect $upper_zero C $a5
connect $upper_zero D $a3
connect $upper_zero Y $upper_net

set middle      [add_cell sg13g2_nor2b_1 eco1_decode_middle $near]
set middle_net  [add_net eco1_decode_middle_out]
connect $middle A $a1
connect $middle B_N $a4
connect $middle Y $middle_net

set common      [add_cell sg13g2_and3_1 eco1_decode_common $near]
set common_net  [add_net eco1_decode_common_out]
connect $common A $upper_net
connect $common B $middle_net
connect $common C $a2
connect $common X $common_net

set address_copy     [add_cell sg13g2_buf_1 eco1_decode_address $near]
set address_copy_net [add_net eco1_decode_address_out]
connect $address_copy A $a0
connect $address_copy X $address_copy_net

set low_selects  {}
set high_selects {}
foreach copy {0 1} {
  set low      [add_cell sg13g2_nor2b_1 eco1_select_low_$copy $near]
  set low_net  [add_net eco1_select_low_${copy}_out]
  connect $low A $address_copy_net
  connect $low B_N $common_net
  connect $low Y $low_net
  lappend low_selects $low_net

  set high     [add_cell sg13g2_and2_1 eco1_select_high_$copy $near]
  set high_net [add_net eco1_select_high_${copy}_out]
  connect $high A $address_copy_net
  connect $high B $common_net
  connect $high X $high_net
  lappend high_selects $high_net
}

# AND-OR term into each reply bit. The present read data is 0 at both
# addresses, so the term is ORed in after it.
set bit 0
foreach inst $reply_registers data_net $data_nets {
  set copy [expr { $bit / 8 }]
  set term      [add_cell sg13g2_a22oi_1 eco1_band_term_$bit $inst]
  set term_net  [add_net eco1_band_term_${bit}_out]
  connect $term A1 [lindex $low_selects $copy]
  connect $term A2 [lindex $tap_nets $bit]
  connect $term B1 [lindex $high_selects $copy]
  connect $term B2 [lindex $tap_nets [expr { $bit + 16 }]]
  connect $term Y $term_net

  set merge     [add_cell sg13g2_nand2b_1 eco1_reply_data_$bit $inst]
  set merge_net [add_net eco1_reply_data_${bit}_out]
  [$inst findITerm D] disconnect
  connect $merge A_N $data_net
  connect $merge B $term_net
  connect $merge Y $merge_net
  connect $inst D $merge_net
  incr bit
}
global_connect

# -----------------------------------------------------------------------------
# Placement of new cells
# -----------------------------------------------------------------------------

# Every start cell is locked, so only new cells move into free sites.
proc place_new_cells { } {
  dict for { name status } $::start_cells {
    [$::block findInst $name] setPlacementStatus LOCKED
  }
  detailed_placement
  dict for { name status } $::start_cells {
    [$::block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}
place_new_cells

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

proc new_cells { } {
  set cells {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $::start_cells [$inst getName]]
         && ![string match sg13g2_fill_* [[$inst getMaster] getName]] } {
      lappend cells $inst
    }
  }
  return $cells
}

proc touched_nets { } {
  set nets [dict create]
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# The touched nets lose their wires and are timed on placement estimates.
# Everything else keeps its extracted parasitics and is barred from repair.
proc clear_touched_wires { } {
  dict for { name net } [touched_nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
clear_touched_wires
extract_kit_parasitics $kit_dir $build_dir/edit.spef

# The flags of the start are kept and put back after the repair.
set touched      [touched_nets]
set kept_cells   {}
set kept_nets    {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

slack_lines edited $report

# Slew first on the long mean wires, then setup with the flow's ECO margin
# and hold with its margin at the fast corner.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.10 -skip_last_gasp
repair_timing -hold -hold_margin 0.12

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
place_new_cells
clear_touched_wires

# -----------------------------------------------------------------------------
# Fill and global route
# -----------------------------------------------------------------------------

# The fill cells go back after detailed routing, as in the flow's finishing
# stage, so that antenna repair still finds free sites for its diodes. Each
# is listed for the finishing step unless a new cell now covers its sites.
set new_rows [dict create]
foreach inst [new_cells] {
  set bbox [$inst getBBox]
  dict lappend new_rows [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
}
set fills_kept    0
set fills_removed {}
set file [open $build_dir/edit_fills.txt w]
set removed_file [open $build_dir/edit_fills_removed.txt w]
foreach fill $fills {
  lassign $fill name master x y orient
  set covered 0
  if { [dict exists $new_rows $y] } {
    foreach span [dict get $new_rows $y] {
      lassign $span low high
      if { $low < $x + [$master getWidth] && $x < $high } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    lappend fills_removed $name
    puts $removed_file [list $name [$master getName] $x $y $orient]
  } else {
    puts $file [list $name [$master getName] $x $y $orient]
    incr fills_kept
  }
}
close $file
close $removed_file
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/eco1_congestion.rpt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_kit_parasitics $kit_dir $build_dir/edit.spef
slack_lines repair $report

set masters [dict create]
foreach inst [new_cells] {
  dict incr masters [[$inst getMaster] getName]
}
set file [open $report a]
puts $file "cells_added         [llength [new_cells]]"
dict for { master count } $masters {
  puts $file [format "  %-24s %d" $master $count]
}
puts $file "nets_touched        [dict size [touched_nets]]"
puts $file "scan_loads_moved    $scan_moves"
puts $file "fills_removed       [llength $fills_removed]"
puts $file "fills_kept          $fills_kept"
close $file
append_timing_report $report {setup_ends hold_ends}

set file [open $build_dir/reports/eco1_fills_removed.txt w]
puts $file [join $fills_removed "\n"]
close $file

write_stage edit
