# =============================================================================
# post.tcl : drive buffers and delay cells for the last misses
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] floorplan_plan.tcl]
set plan [read_plan [file join [file dirname [info script]] floorplan.plan]]
set ::clock_tree_built 1
read_stage eco

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

extract_kit_parasitics $kit_dir $build_dir/post.spef

set report $build_dir/reports/post.rpt
set file [open $report w]
puts $file [format "before_setup_wns_slow_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "before_setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "before_hold_wns_fast_ns  %.3f" [sta::worst_slack -min -corner fast]]
close $file

# -----------------------------------------------------------------------------
# Drive buffers
# -----------------------------------------------------------------------------

# On the routed design repair_timing stops on RSZ-0074 (a net whose global
# route reaches one of its two pins, ECO trial of release-06), so the last
# misses are mended here directly. On each failing setup path, a logic gate
# whose stage takes more than stage_limit drives a long wire (in release-06
# a sg13g2_nand3_1, which has no stronger size, took 1.015 ns into a tracker
# clock gate). It gets a sg13g2_buf_4 at its output, which then drives the
# wire.
#
# Paths under setup_goal count as failing here. Sign-off's goal for setup
# slack is +0.10 ns, and in run bandpower-01 the full reroute of the ECO
# left the worst path at +0.096 ns, with two such stages on it (a
# sg13g2_nand3_1 of 0.796 ns and a sg13g2_xnor2_1 of 0.823 ns, each into a
# long wire).
#
# The global-route repair can leave a chain of rebuffer cells of one input
# each on a path (release-14: 32 sg13g2_buf_1 in series, 3.4 ns, on an FFT
# product bit). Every run of chain_least or more such cells on a path under
# setup_goal is removed.
#
# The paths are searched with scan_en and test_mode held low, as in the
# func mode of sign-off. The flow's own SDC leaves them free, and in
# release-14 hundreds of scan-enable paths, which no sign-off mode times,
# filled the search ahead of the functional ones.
set stage_limit 0.6
set setup_goal  0.15
set chain_least 4
set drivers {}
set chains  {}
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_goal \
                    -group_path_count 100 -endpoint_path_count 1] {
  set previous ""
  set run {}
  foreach point [get_property $path_end points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous ne "" && [get_property $pin direction] eq "output"
         && ![catch { get_property [get_cells -of_objects $pin] ref_name } master] } {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if { [string match {rebuffer*} $cell] && [string match {sg13g2_buf_*} $master] } {
        lappend run $cell
      } else {
        if { [llength $run] >= $chain_least } {
          dict set chains [lindex $run 0] $run
        }
        set run {}
      }
      if { $arrival - $previous > $stage_limit && ![string match {sg13g2_buf_*} $master]
           && ![string match {sg13g2_*df*} $master] && ![string match {sg13g2_*lgcp*} $master] } {
        dict set drivers [get_full_name $pin] [format "%.3f ns, %s" [expr { $arrival - $previous }] $master]
      }
    }
    set previous $arrival
  }
  if { [llength $run] >= $chain_least } {
    dict set chains [lindex $run 0] $run
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Hold delay cells
# -----------------------------------------------------------------------------

# Endpoints still under hold_margin at the fast corner after the ECO's
# reroute get a delay cell in front of the pin, where their setup slack
# leaves room for it.
set hold_margin 0.02
set setup_room  1.0
# Path ends are read out before any other timing query, which would free
# them.
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                    -group_path_count 100 -endpoint_path_count 1] {
  set last [lindex [get_property $path_end points] end]
  lappend hold_ends [get_full_name [get_property $last pin]] [get_property $path_end slack]
}
set hold_pins {}
foreach { name hold_slack } $hold_ends {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    continue
  }
  set setup_slack [get_property $pins slack_max]
  if { $setup_slack eq "INF" || $setup_slack > $setup_room } {
    dict set hold_pins $name [format "hold %.3f ns, setup %s ns" $hold_slack $setup_slack]
  } else {
    puts "post: $name has no setup room for a delay cell"
  }
}

# -----------------------------------------------------------------------------
# SRAM input slew
# -----------------------------------------------------------------------------

# The SRAMs' views limit the slew at each input to 0.5952 ns, the end of
# their tables. In run bandpower-01 the ECO's reroute left one input ring
# data pin at 0.5986 ns after repair_design had met the limit on the
# global-route estimate. An SRAM input whose slew exceeds sram_slew_limit
# gets a sg13g2_buf_4 beside the pin, which then drives only the pin.
set sram_slew_limit 0.50
set sram_pins {}
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set name "[$sram getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if { $slew > $sram_slew_limit } {
      dict set sram_pins $name [format "slew %.4f ns" $slew]
    }
  }
}

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# The reroute of the ECO can lengthen a net that repair left just under the
# library's slew limit of 2.507 ns, and its antenna round can add a diode on
# it. In release-14 a sg13g2_o21ai_1 of the drift search drove 0.18 pF
# round the middle SRAM row at 2.735 ns after this stage. Every net over 80%
# of the limit gets a sg13g2_buf_4 at its driver.
set slew_share 0.8
set_max_transition [expr { $slew_share * 2.5074 }] [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set_max_transition 2.5074 [current_design]
set slew_nets {}
foreach line [split $text "\n"] {
  if { ![regexp {^(\S+/\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" || [dict exists $sram_pins $name] } {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [net_driver $net] eq "NULL"
       || [llength [$net getBTerms]] > 0 } {
    continue
  }
  dict set slew_nets [$net getName] [format "slew %s ns at %s" $slew $name]
}

global_route -start_incremental

# remove_buffers stops on GRT-0703 inside the incremental global route of
# a routed design, so each chain cell is taken out by hand: the loads of its
# output move to its input net, and the cell and its output net go.
set removed {}
foreach { first run } $chains {
  foreach name $run {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [lsearch -exact $removed $name] >= 0 } {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if { $input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0 } {
      continue
    }
    foreach load [$output getITerms] {
      if { [$load getInst] ne $inst } {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend removed $name
  }
  puts "post: chain of [llength $run] rebuffer cells from $first"
}

set added 0
set diodes 0
set delayed 0
set sram_buffered 0
set new_cells {}
foreach { name slacks } $hold_pins {
  set load [sta::sta_to_db_pin [get_pins $name]]
  set net  [$load getNet]
  lassign [$load getAvgXY] found x y
  buffer_pins $block sg13g2_dlygate4sd1_1 post_hold_$delayed post_hold_net_$delayed $net [list $load] $x $y
  dict set new_cells post_hold_$delayed {}
  puts "post: delay cell at $name ($slacks)"
  incr delayed
}
foreach { name slew } $sram_pins {
  set load [sta::sta_to_db_pin [get_pins $name]]
  set net  [$load getNet]
  lassign [$load getAvgXY] found x y
  buffer_pins $block sg13g2_buf_4 post_sram_$sram_buffered post_sram_net_$sram_buffered $net \
    [list $load] $x $y
  dict set new_cells post_sram_$sram_buffered {}
  puts "post: SRAM input buffer at $name ($slew)"
  incr sram_buffered
}
# A sg13g2_buf_4 at the driver takes over every load of its net
proc buffer_at_driver { block driver name net_name } {
  set net   [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $driver } {
      lappend loads $iterm
    }
  }
  if { [llength [$net getBTerms]] > 0 || [llength $loads] == 0 } {
    return 0
  }
  lassign [$driver getAvgXY] found x y
  buffer_pins $block sg13g2_buf_4 $name $net_name $net $loads $x $y
  return 1
}

set slew_buffered 0
foreach { name slew } $slew_nets {
  set net [$block findNet $name]
  if { $net eq "NULL"
       || ![buffer_at_driver $block [net_driver $net] post_slew_$slew_buffered post_slew_net_$slew_buffered] } {
    continue
  }
  dict set new_cells post_slew_$slew_buffered {}
  puts "post: slew buffer on $name ($slew)"
  incr slew_buffered
}
foreach { name stage } $drivers {
  if { ![buffer_at_driver $block [sta::sta_to_db_pin [get_pins $name]] post_drive_$added post_drive_net_$added] } {
    puts "post: $name drives a port or nothing, left as it is"
    continue
  }
  dict set new_cells post_drive_$added {}
  puts "post: drive buffer on $name ($stage)"
  incr added
}

# Buffers added above on SRAM nets need their own diodes (flow/diodes.tcl).
foreach name [place_block_diodes $block post_block_diode [dict get $plan macro_halo]] {
  dict set new_cells $name {}
  incr diodes
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/post_congestion.rpt
puts "post: $added drive buffers, $delayed hold delay cells, $sram_buffered SRAM input buffers,\
  [llength $removed] chain cells removed, $slew_buffered slew buffers, $diodes diodes"

# -----------------------------------------------------------------------------
# Route on the kept guides
# -----------------------------------------------------------------------------

# As in the ECO, every signal wire is removed and detailed routing follows
# the guides, which the incremental global route renewed for changed nets.
set antenna_rounds 0
if { $added + $delayed + $sram_buffered + $slew_buffered + $diodes + [llength $removed] > 0 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_args [list \
    -output_drc           $build_dir/reports/post_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter      64 \
    -verbose              1]
  detailed_route {*}$route_args
  while { [check_antennas -report_file $build_dir/reports/post_antennas.rpt] > 0 && $antenna_rounds < 2 } {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  if { ![design_is_routed] } {
    error "post: unrouted nets remain"
  }
  global_connect
  extract_kit_parasitics $kit_dir $build_dir/post.spef
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set file [open $report a]
foreach { name stage } $drivers {
  puts $file "driver              $name $stage"
}
foreach { name slacks } $hold_pins {
  puts $file "hold_pin            $name $slacks"
}
foreach { name slew } $sram_pins {
  puts $file "sram_pin            $name $slew"
}
puts $file "drive_buffers       $added"
puts $file "hold_delay_cells    $delayed"
puts $file "sram_input_buffers  $sram_buffered"
puts $file "chain_cells_removed [llength $removed]"
puts $file "slew_buffers        $slew_buffered"
puts $file "antenna_rounds      $antenna_rounds"
puts $file "antenna_nets        [check_antennas -report_file $build_dir/reports/post_antennas.rpt]"
puts $file [format "setup_wns_slow_ns   %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "setup_tns_slow_ns   %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "hold_wns_fast_ns    %.3f" [sta::worst_slack -min -corner fast]]
puts $file [format "hold_wns_slow_ns    %.3f" [sta::worst_slack -min -corner slow]]
close $file
append_timing_report $report {setup_ends hold_ends setup_paths limits}

write_stage post
