# =============================================================================
# cts.tcl : clock trees, alignment and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] path_classes.tcl]
read_stage place

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The tree is built without latency balancing. In release 1.0 the tree
# builder balanced every gated branch against the deepest one, the tracker
# branches behind three clock gates, with 542 delay buffers (3.47 mW of the
# sign-off power group's 11.20 mW, and 1.07 ns of the mean register's
# 3.47 ns at the slow corner; record diag-01). Without them each branch
# keeps the depth that its gates and its own fanout give, and timing repair
# uses the skew that remains; only the registers that the port budgets are
# measured against are aligned with the mean, below.
#
# Liberty's fanout limit of 8 binds clock nets too, so clusters hold at
# most 8 sinks. Clock gates stay on their parent trees as sinks, and each
# gated net gets a tree of its own. The tree builder uses the root buffer
# for most levels of a net's tree as well as its root; with sg13g2_buf_16
# there, 1,831 of the 2,891 buffers below the gates were sg13g2_buf_16,
# each driving two to eight buffer inputs (record diag-01), so the root is
# sg13g2_buf_8. -tree_buf replaces only the H-trees' branching buffers and
# made the tree later (record tree-02), so it is not set. Buffers 300 um apart and clusters up to 200 um across cut
# the repeater levels of the trunk and of the wide gated nets: the mean
# register arrival on placement estimates fell from 3.17 to 2.56 ns in the
# tree trials of record diag-01.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_8 \
  -buf_list                     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 200 \
  -sink_clustering_levels       1 \
  -distance_between_buffers     300 \
  -no_insertion_delay \
  -repair_clock_nets

# The root buffer of core_clk drove 16 branches (run cts-02), and Liberty
# allows 8. Such a net's loads are split by position, and each group gets a
# buffer of its own, which delays every branch alike.
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set loads  [lsort -real -index 0 $loads]
  set groups [expr { ([llength $loads] + 7) / 8 }]
  set size   [expr { ([llength $loads] + $groups - 1) / $groups }]
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [lrange $loads $first [expr { $first + $size - 1 }]] {
      lassign $load x y inst pin
      lappend pins [get_pins [$inst getName]/$pin]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins \
      -location [list [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]] \
      -buffer_name clksplit_$split -net_name clksplit_net_$split
    incr split
  }
}
puts "cts: $split split buffers"

# A gated branch whose registers lie far apart gets a leaf net that spans the
# die: in run release-02 one such net of the drift search's lane gate, its
# buffer at (720, 896) and its registers up to 830 um away, gave 325.76 ps
# of clock-pin slew at typical, against 150. Registers farther than
# clock_reach from their leaf buffer are grouped by position (at most 8 in a
# group, within clock_reach of the group's first register), and each group
# gets a buffer at its centre.
set clock_reach 200.0
set far_split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver eq "NULL" || $driver eq "" || ![is_clock_buffer [$driver getInst]] } {
    continue
  }
  lassign [inst_center [$driver getInst]] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || ![$master isSequential] || [string match {sg13g2_*lgcp*} [$master getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr { (abs($x - $dx) + abs($y - $dy)) / double($dbu) }]
    if { $distance > $clock_reach } {
      lappend far [list $distance $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] distance fx fy
    set group {}
    set rest  {}
    foreach sink $far {
      lassign $sink distance x y
      if { [llength $group] < 8 && (abs($x - $fx) + abs($y - $fy)) / double($dbu) <= $clock_reach } {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      lassign $sink distance x y inst pin
      lappend pins [get_pins [$inst getName]/$pin]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
      -location [list [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]] \
      -buffer_name clkreach_$far_split -net_name clkreach_net_$far_split
    incr far_split
  }
}
puts "cts: $far_split reach buffers"

# A leaf of the ungated register tree, an sg13g2_buf_8 with five sinks on a
# long net, gave 152.56 ps of clock-pin slew at typical in run release-08,
# against 150. Clock buffers that drive registers over a net longer than
# leaf_span (half perimeter) get the next size up.
set leaf_span 150.0
set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if { ![dict exists $next_size $master] } {
    continue
  }
  set registers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      incr registers
    }
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  if { $registers > 0 && $span > $leaf_span } {
    [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
    incr upsized
  }
}
puts "cts: $upsized leaf buffers one size up"

set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
write_db $build_dir/cts_tree.odb

# -----------------------------------------------------------------------------
# SRAM clock advance
# -----------------------------------------------------------------------------

# The SRAMs are clocked at least 0.4 ns ahead of the registers around them,
# which adds to their read margin and to the hold margin of their inputs.
# Without balancing they sit on the trunk and mostly lead already. One that
# leads by less is moved up its clock path a level at a time. Placement
# estimates put the register tree later than extraction does (runs route-01
# and cts-02), so the lead is judged again on extracted parasitics in the
# ECO stage.
set sram_advance 0.40
set sram_radius  300.0

set sram_report {}
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  set pin_iterm [$sram findITerm A_CLK]
  lassign [local_arrival $pin_iterm $sram_radius] around registers
  set target [expr { $around - $sram_advance }]
  set before [pin_arrival $sram A_CLK]
  set steps 0
  while { [pin_arrival $sram A_CLK] > $target + 0.05 } {
    set was [pin_arrival $sram A_CLK]
    if { ![advance_one_level $sram] } {
      break
    }
    incr steps
    estimate_parasitics -placement
    # A level up can lie on a longer wire and come later; the walk stops there.
    if { [pin_arrival $sram A_CLK] >= $was } {
      break
    }
  }
  set after [pin_arrival $sram A_CLK]
  lappend sram_report [format "%-36s registers %4d at %.3f  pin %.3f -> %.3f  ahead %.3f  levels %d" \
    [$sram getName] $registers $around $before $after [expr { $around - $after }] $steps]
}
foreach line $sram_report {
  puts "cts: $line"
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# The port budgets count from the mean register arrival of each clock, and
# sign-off holds every register on a port path within 500 ps of that mean at
# every corner. Without latency balancing these registers keep the depth of
# their own branch. Each is aligned at the highest buffer of its branch that
# drives registers only (register_branch), so that the registers around it
# move too and no gate or SRAM does. A branch with a port register further
# than port_skew_target from the clock's mean (slow corner, placement
# estimates) gets a delay in front of that buffer if it lies early, or moves
# a level up the tree if it lies late, as far as its other port registers
# stay within port_skew_limit.
set port_skew_target 0.20
set port_skew_limit  0.45
set port_patterns    {s_axis_* m_axis_* scan_in* scan_out*}

proc port_register_pins { patterns } {
  set pins [dict create]
  foreach port [get_ports $patterns] {
    set direction [get_property $port direction]
    if { $direction eq "input" } {
      set ends [find_timing_paths -path_delay max -from $port -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay max -to $port -group_path_count 1000 -endpoint_path_count 1]
    }
    foreach path_end $ends {
      if { $direction eq "input" } {
        set pin [get_property $path_end endpoint]
        set clock [get_property $path_end endpoint_clock]
      } else {
        set pin [get_property $path_end startpoint]
        set clock [get_property $path_end startpoint_clock]
      }
      # A port at the far end (a path from port to port) has no register.
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || $iterm eq "" || $clock eq "" || $clock eq "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst findITerm CLK] ne "NULL" } {
        dict set pins [get_name $clock] [get_full_name [get_pins [$inst getName]/CLK]] 1
      }
    }
  }
  return $pins
}

set port_pins [port_register_pins $port_patterns]
if { [dict size $port_pins] == 0 } {
  error "cts: no registers on the port paths of $port_patterns"
}
set port_chains 0
set port_cells  0
set port_moves  0
dict for {clock pins} $port_pins {
  set names [dict keys $pins]
  for { set round 0 } { $round < 8 } { incr round } {
    set mean [mean_clock_arrival $clock slow]
    set branches [dict create]
    set lone [dict create]
    set worst 0.0
    foreach name $names {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set off [expr { [get_property [get_pins $name] arrival_max_rise] - $mean }]
      if { abs($off) > abs($worst) } {
        set worst $off
      }
      set top [register_branch $iterm]
      # A branch behind a clock gate that is itself on a port path moves
      # with that gate, and both are judged together.
      if { $top ne "NULL" && [is_clock_buffer $top] } {
        set feed [net_driver [[$top findITerm A] getNet]]
        if { $feed ne "NULL" && [string match {sg13g2_*lgcp*} [[[$feed getInst] getMaster] getName]]
             && [dict exists $pins [get_full_name [get_pins [[$feed getInst] getName]/CLK]]] } {
          set top [$feed getInst]
        }
      }
      if { $top ne "NULL" } {
        dict lappend branches [$top getName] $off
      } elseif { $off < -$port_skew_target } {
        dict set lone $name $off
      } elseif { $off > $port_skew_target } {
        puts [format "cts:   %s %+.3f has no branch of its own, left" $name $off]
      }
    }
    puts [format "cts: %s port registers %d, mean %.3f, furthest %+.3f" \
      $clock [llength $names] $mean $worst]
    if { abs($worst) <= $port_skew_target } {
      break
    }
    set acted 0
    set moves {}
    dict for {key offs} $branches {
      set least [tcl::mathfunc::min {*}$offs]
      set most  [tcl::mathfunc::max {*}$offs]
      set off   [expr { ($least + $most) / 2.0 }]
      # A branch is centred on the mean, only as far as its latest (or
      # earliest) port register allows.
      if { $least >= -$port_skew_target && $most <= $port_skew_target } {
        continue
      }
      if { $off < 0 } {
        set gap [expr { min(-($least + $most) / 2.0, $port_skew_limit - $most) }]
        if { $gap >= 0.08 } {
          puts [format "cts:   %s: %d port registers %+.3f to %+.3f, delayed %.3f" $key [llength $offs] $least $most $gap]
          incr port_cells [delay_branch [$block findInst $key] $gap portdelay_$port_chains]
          incr port_chains
          incr acted
        }
      } elseif { $least - 0.15 >= -$port_skew_limit } {
        puts [format "cts:   %s: %d port registers %+.3f to %+.3f, one level up" $key [llength $offs] $least $most]
        lappend moves $key
      } else {
        puts [format "cts:   %s: %d port registers %+.3f to %+.3f, left" $key [llength $offs] $least $most]
      }
    }
    # An early register on a net shared with clock gates or SRAMs has no
    # branch to delay, so the delay goes in front of its own clock pin, and
    # the chain's last buffer is its branch from then on.
    dict for {name off} $lone {
      set gap [expr { -$off }]
      if { $gap >= 0.08 } {
        puts [format "cts:   %s %+.3f has no branch of its own, delayed %.3f" $name $off $gap]
        set register [[sta::sta_to_db_pin [get_pins $name]] getInst]
        incr port_cells [delay_branch $register $gap portdelay_$port_chains]
        incr port_chains
        incr acted
      }
    }
    foreach key $moves {
      set inst [$block findInst $key]
      set input [$inst findITerm A]
      if { $input eq "NULL" } {
        set input [$inst findITerm CLK]
      }
      if { [advance_pin $input] } {
        incr port_moves
        incr acted
      }
    }
    estimate_parasitics -placement
    if { $acted == 0 } {
      break
    }
  }
}
puts "cts: port registers: $port_chains delays of $port_cells cells, $port_moves moves up"

# -----------------------------------------------------------------------------
# Setup skew
# -----------------------------------------------------------------------------

# Without balancing, a path from a deep branch into a shallow one loses the
# difference. In the trial that led here (record tree-01) the worst path at
# global route ran from the FFT multiplier, clocked at 3.70 ns, into the
# quantizer's power register at 2.66 ns, and missed by 0.49 ns after repair.
# A register branch that captures setup misses with such a skew is delayed,
# by at most the skew and only as far as the paths that leave the branch
# allow (their worst slack less skew_margin).
set skew_margin 0.15
set skew_branches [dict create]
# Arrival queries invalidate the path ends, so the ends are read first.
set skew_ends {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
                    -group_path_count 500 -endpoint_path_count 1] {
  set capture [get_property $path_end endpoint_clock_pin]
  if { $capture eq "" || $capture eq "NULL" } {
    continue
  }
  set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
  if { $start eq "NULL" || $start eq "" || [[$start getInst] findITerm CLK] eq "NULL" } {
    continue
  }
  lappend skew_ends [list [$start getInst] [sta::sta_to_db_pin $capture] [get_property $path_end slack]]
}
foreach entry $skew_ends {
  lassign $entry start_inst capture_iterm slack
  set launch  [get_pins [$start_inst getName]/CLK]
  set capture [get_pins [[$capture_iterm getInst] getName]/[[$capture_iterm getMTerm] getName]]
  set skew [expr { [get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise] }]
  if { $skew < 0.1 } {
    continue
  }
  set top [register_branch $capture_iterm]
  if { $top eq "NULL" || ![is_clock_buffer $top] } {
    continue
  }
  dict lappend skew_branches [$top getName] [list $slack $skew]
}
set skew_delays 0
set skew_cells  0
dict for {name ends} $skew_branches {
  set worst [tcl::mathfunc::min {*}[lmap entry $ends { lindex $entry 0 }]]
  set least_skew [tcl::mathfunc::min {*}[lmap entry $ends { lindex $entry 1 }]]
  set top [$block findInst $name]
  set pins [branch_clock_pins $top]
  # Port registers stay where the alignment above put them.
  set aligned 0
  foreach pin $pins {
    dict for {clock port_set} $port_pins {
      if { [dict exists $port_set [get_full_name $pin]] } {
        set aligned 1
      }
    }
  }
  if { $aligned } {
    puts "cts: setup skew $name: holds port registers, left"
    continue
  }
  set leaving [find_timing_paths -path_delay max -corner slow -from $pins -group_path_count 1]
  set room [expr { [llength $leaving] ? [get_property [lindex $leaving 0] slack] - $skew_margin : $least_skew }]
  set gap [expr { min(-$worst + 0.05, $least_skew, $room) }]
  puts [format "cts: setup skew %s: %d ends to %.3f, skew %.3f, room %.3f, delayed %.3f" \
    $name [llength $ends] $worst $least_skew $room [expr { max($gap, 0.0) }]]
  if { $gap >= 0.1 } {
    incr skew_cells [delay_branch $top $gap skewdelay_$skew_delays]
    incr skew_delays
  }
}
puts "cts: setup skew: $skew_delays delays of $skew_cells cells"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Both corners are loaded, so setup is repaired at the slow corner and hold
# at both. The hold margin of 0.05 ns covers the step from placement
# parasitics to extracted ones.
estimate_parasitics -placement
report_path_classes $build_dir/reports/cts_paths_before.rpt 200
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set file [open $build_dir/reports/cts_summary.rpt w]
puts $file [format "setup_wns_slow_ns   %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "setup_tns_slow_ns   %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "hold_wns_fast_ns    %.3f" [sta::worst_slack -min -corner fast]]
puts $file [format "hold_wns_slow_ns    %.3f" [sta::worst_slack -min -corner slow]]
puts $file [format "core_clk_mean_slow  %.3f" [mean_clock_arrival core_clk slow]]
puts $file [format "core_clk_mean_fast  %.3f" [mean_clock_arrival core_clk fast]]
puts $file [format "fabric_clk_mean_slow %.3f" [mean_clock_arrival fabric_clk slow]]
foreach line $sram_report {
  puts $file "sram  $line"
}
close $file

set report $build_dir/reports/cts.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $report
report_clock_skew >> $report
utl::redirectStringBegin
report_design_area
set file [open $report a]
puts $file [utl::redirectStringEnd]
close $file

stop_on_unconstrained $report

write_stage cts
