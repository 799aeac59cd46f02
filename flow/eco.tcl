# =============================================================================
# eco.tcl : repair on extracted parasitics of the routed design
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] floorplan_plan.tcl]
set plan [read_plan [file join [file dirname [info script]] floorplan.plan]]
set ::clock_tree_built 1
read_stage route

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

extract_kit_parasitics $kit_dir $build_dir/eco.spef

# -----------------------------------------------------------------------------
# Cells before the repair
# -----------------------------------------------------------------------------

proc cell_state { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

set before [cell_state $block]

set report $build_dir/reports/eco.rpt
set file [open $report w]
puts $file [format "before_setup_wns_slow_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "before_setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "before_hold_wns_fast_ns  %.3f" [sta::worst_slack -min -corner fast]]
puts $file [format "before_hold_wns_slow_ns  %.3f" [sta::worst_slack -min -corner slow]]
close $file

# -----------------------------------------------------------------------------
# SRAM clock advance
# -----------------------------------------------------------------------------

# The tree stage sets each SRAM 0.4 ns ahead of the registers around it on
# placement estimates, which put the register tree later than extraction
# does (runs route-01 and cts-02). Here an SRAM that leads by less than
# 0.25 ns is moved up its chain by the number of levels that the extracted
# arrivals along the chain give.
set sram_advance 0.40
set sram_radius  300.0
set sram_report  {}
set sram_nets    {}

foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  lassign [local_arrival [$sram findITerm A_CLK] $sram_radius] around registers
  set pin_before [pin_arrival $sram A_CLK]
  set arrivals   [chain_arrivals $sram]
  set levels     0
  if { $around - $pin_before < 0.25 && [llength $arrivals] > 1 } {
    set target [expr { $around - $sram_advance }]
    for { set level 1 } { $level < [llength $arrivals] } { incr level } {
      set levels $level
      set estimate [expr { $pin_before - ([lindex $arrivals 0] - [lindex $arrivals $level]) }]
      if { $estimate <= $target + 0.05 } {
        break
      }
    }
  }
  set moved 0
  while { $moved < $levels } {
    set feed [[[[net_driver [[$sram findITerm A_CLK] getNet]] getInst] findITerm A] getNet]
    set feed_name [$feed getName]
    if { ![advance_one_level $sram] } {
      break
    }
    lappend sram_nets $feed_name
    set last [net_driver [[$sram findITerm A_CLK] getNet]]
    lappend sram_nets [[[[$last getInst] findITerm A] getNet] getName]
    incr moved
  }
  lappend sram_report [format "%-36s registers %4d at %.3f  pin %.3f  ahead %.3f  levels %d" \
    [$sram getName] $registers $around $pin_before [expr { $around - $pin_before }] $moved]
}
foreach line $sram_report {
  puts "eco: $line"
}

# The moves edit the netlist after the parasitics were read, and repair then
# stops on EST-0104 (inconsistent parasitics state, run release-03). The nets
# that a move changed lose their wires, which no longer match them, and the
# design is extracted again: those nets get placement estimates, the rest
# the new SPEF. The wires are routed again below in any case.
if { [llength $sram_nets] > 0 } {
  foreach name [lsort -unique $sram_nets] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  extract_kit_parasitics $kit_dir $build_dir/eco.spef
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Slew and capacitance first, since the SRAM outputs and the long window
# nets are the ones that the global-route estimate understated. The routing
# below is new, and in release-04 it left the drift-search window nets with
# 3.67 ns of slew where repair had left them under the limit. Slew is
# therefore repaired to 1.75 ns here (70% of the library's limit), and the
# library's value is set back before timing repair.
set_max_transition 1.75 [current_design]
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15

# Drive buffers are numbered over the whole stage.
proc drive_buffer { net x y } {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }]] \
    -buffer_name eco_drive_$::drive_buffers -net_name eco_drive_net_$::drive_buffers
  incr ::drive_buffers
}

# repair_design ended with no remaining violation on a probe of release-03's
# final database with sign-off's SPEFs, yet timing still showed slew misses
# on three drift-search window nets and a capacitance miss on an SRAM
# output (record release-03). Each net that still misses gets a sg13g2_buf_4
# at its driver, which then sees one input pin and a short wire.
proc buffer_violators { block } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set nets {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      puts "eco: $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      dict set nets [get_full_name $net] $net
    }
  }
  set count 0
  foreach { name net } $nets {
    set db_net [sta::sta_to_db_net $net]
    if { $db_net eq "NULL" || $db_net eq "" } {
      error "eco: net $name of a violating pin not in the database"
    }
    if { [$db_net getSigType] eq "CLOCK" } {
      continue
    }
    set driver [net_driver $db_net]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    drive_buffer $net $x $y
    puts "eco: drive buffer on $name"
    incr count
  }
  return $count
}
set drive_buffers 0
puts "eco: [buffer_violators $block] drive buffers"

# SRAM outputs drive weakly (64 fF at most), and in release-03 and
# release-04 outputs whose register stood 300 um away ended over that
# limit after the new routing. An output whose farthest load is more than
# 180 um away gets a buffer at the pin.
set sram_reach 180.0
set sram_buffers 0
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set farthest 0.0
    foreach load [$net getITerms] {
      if { $load eq $iterm } {
        continue
      }
      lassign [$load getAvgXY] found lx ly
      set farthest [expr { max($farthest, (abs($lx - $px) + abs($ly - $py)) / double($dbu)) }]
    }
    if { $farthest > $sram_reach } {
      set pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
      drive_buffer [get_nets -of_objects $pin] $px $py
      incr sram_buffers
    }
  }
}
puts "eco: $sram_buffers SRAM output buffers"
set_max_transition 2.5074 [current_design]

# Margins from the full reroute after repair, which moved setup by +0.23 ns
# and hold at the fast corner by -0.058 ns in release-03, and hold by
# -0.083 ns in release-08 (an input ring A_DIN pin repaired to +0.080 ns
# ended at -0.003 ns). Hold repair keeps setup: in release-04 two delay
# cells of 0.65 and 0.78 ns on one quantizer path left it -0.35 ns short.
# In run bandpower-01 the routed design stood at +0.118 ns before repair,
# above the setup margin of 0.10 then used, so nothing was repaired and
# the reroute ended at +0.096 ns, under sign-off's goal of +0.10 ns: the
# setup margin is 0.20 ns.
repair_timing -setup -setup_margin 0.20 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.12

# Buffers added above on SRAM nets need their own diodes (flow/diodes.tcl).
set eco_diodes [place_block_diodes $block eco_block_diode [dict get $plan macro_halo]]
global_connect

# Cells that kept their master and place stay locked, so that only new and
# resized cells move during legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
       && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# -----------------------------------------------------------------------------
# Route again
# -----------------------------------------------------------------------------

# The repaired design is routed again from the routing stage's guides:
# global routing runs incrementally over the repair, so only the nets that
# it changed get new guides, and then every signal wire is removed and
# detailed routing runs on the guides. A new global route (runs release-03
# to release-05) moved the worst setup path by up to 0.6 ns between repair
# and sign-off. Routing only the touched nets on a database read afresh
# began at 427,072 violations in release-02.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    incr changed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $changed cells changed, $rerouted nets routed again"


set route_args [list \
  -output_drc           $build_dir/reports/eco_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter      64 \
  -verbose              1]
detailed_route {*}$route_args

# As in the routing stage, at most two antenna rounds.
set antenna_rounds 0
while { [check_antennas -report_file $build_dir/reports/eco_antennas.rpt] > 0 && $antenna_rounds < 2 } {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr antenna_rounds
}
if { ![design_is_routed] } {
  error "eco: unrouted nets remain"
}
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_kit_parasitics $kit_dir $build_dir/eco.spef
set file [open $report a]
puts $file "cells_changed       $changed"
foreach line $sram_report {
  puts $file "sram  $line"
}
puts $file "nets_rerouted       $rerouted"
puts $file "antenna_rounds      $antenna_rounds"
puts $file "antenna_nets        [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]"
puts $file [format "setup_wns_slow_ns   %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "setup_tns_slow_ns   %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "hold_wns_fast_ns    %.3f" [sta::worst_slack -min -corner fast]]
puts $file [format "hold_wns_slow_ns    %.3f" [sta::worst_slack -min -corner slow]]
close $file
append_timing_report $report {setup_ends hold_ends setup_paths limits}

write_stage eco
