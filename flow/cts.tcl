# =============================================================================
# cts.tcl : clock trees, SRAM clock advance and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_stage place

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds clock nets too, so clusters hold at most
# 8 sinks. Clock gates stay on their parent trees as sinks, which keeps them
# in the upper levels, and each gated net gets a tree of its own.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     100 \
  -repair_clock_nets

# Latency balancing takes the root buffer for its delay chains, and in run
# release-07 125 such sg13g2_buf_16 on the free-running clock drew 2.58 mW
# of the 3.69 mW idle power. A chain of equal buffers, each driving the
# next, has about the same delay at any drive strength, so the chains are
# swapped to sg13g2_buf_8.
set delay_master [[ord::get_db] findMaster sg13g2_buf_8]
set delay_swaps 0
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    $inst swapMaster $delay_master
    incr delay_swaps
  }
}
puts "cts: $delay_swaps delay buffers now sg13g2_buf_8"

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

# The SRAMs are clocked about 0.4 ns ahead of the registers around them,
# which adds to their read margin and to the hold margin of their inputs.
# The tree builder gives each SRAM its own chain of delay buffers to balance
# it with the registers; the chain is shortened from the SRAM end until the
# pin is early enough. No second tree is needed, and the last buffer stays
# beside the SRAM pin.
#
# Placement estimates put the register tree about 1 ns later than extraction
# did in run route-01, and global-route parasitics put it as late (run
# cts-02), so the advance is judged again on extracted parasitics in the ECO
# stage.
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
  while { [pin_arrival $sram A_CLK] > $target + 0.05 && [advance_one_level $sram] } {
    incr steps
    estimate_parasitics -placement
  }
  set after [pin_arrival $sram A_CLK]
  lappend sram_report [format "%-36s registers %4d at %.3f  pin %.3f -> %.3f  ahead %.3f  levels %d" \
    [$sram getName] $registers $around $before $after [expr { $around - $after }] $steps]
}
foreach line $sram_report {
  puts "cts: $line"
}

# -----------------------------------------------------------------------------
# Port register advance
# -----------------------------------------------------------------------------

# The ungated registers hang below a delay chain that balances them with the
# latest gated branch. In run release-08 the input skid register sat 0.61 ns
# after the mean of the core_clk port registers at sign-off, against 0.5. The
# chain above the latest port register's tree is shortened until that
# register is within port_skew_target of the mean.
set port_skew_target 0.20
set port_ends {}
foreach path_end [find_timing_paths -path_delay max -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}] \
                    -group_path_count 1000 -endpoint_path_count 1] {
  lappend port_ends [get_full_name [get_property [lindex [get_property $path_end points] end] pin]]
}
foreach path_end [find_timing_paths -path_delay max -to [get_ports s_axis_tready] \
                    -group_path_count 1000 -endpoint_path_count 1] {
  lappend port_ends [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
}
set port_clock_pins {}
foreach name $port_ends {
  set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
  if { [$inst findITerm CLK] ne "NULL" } {
    dict set port_clock_pins [$inst getName]/CLK 1
  }
}
if { [dict size $port_clock_pins] == 0 } {
  error "cts: no port registers of s_axis found"
}
set port_steps 0
while { $port_steps < 12 } {
  set sum 0.0
  set latest ""
  set latest_arrival -1.0
  foreach name [dict keys $port_clock_pins] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set sum [expr { $sum + $arrival }]
    if { $arrival > $latest_arrival } {
      set latest $name
      set latest_arrival $arrival
    }
  }
  set mean [expr { $sum / [dict size $port_clock_pins] }]
  puts [format "cts: port registers %d, mean %.3f, latest %s at %.3f" \
    [dict size $port_clock_pins] $mean $latest $latest_arrival]
  if { $latest_arrival - $mean <= $port_skew_target } {
    break
  }
  set iterm [sta::sta_to_db_pin [get_pins $latest]]
  set below ""
  while { 1 } {
    set driver [net_driver [$iterm getNet]]
    if { $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
      break
    }
    if { [string match delaybuf_* [[$driver getInst] getName]] } {
      set below $iterm
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  if { $below eq "" || ![advance_one_level [$below getInst] [[$below getMTerm] getName]] } {
    puts "cts: no delay chain above $latest to shorten"
    break
  }
  estimate_parasitics -placement
  incr port_steps
}
puts "cts: port register chains shortened by $port_steps levels"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Both corners are loaded, so setup is repaired at the slow corner and hold
# at both. The hold margin of 0.05 ns covers the step from placement
# parasitics to extracted ones.
estimate_parasitics -placement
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
