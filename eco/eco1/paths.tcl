# =============================================================================
# paths.tcl : registers and slack of the band power paths
# =============================================================================

# The registers of one bus, in bit order, found by name and checked to be
# flops. A rebuild keeps register names, not instance numbers. The database
# escapes the brackets of a name.
proc bus_registers { pattern count } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp "^${pattern}\\\\\\\[(\\d+)\\\\\\\]" [$inst getName] -> bit]
         && [[$inst getMaster] isSequential] } {
      if { [dict exists $found $bit] } {
        error "eco1: two registers for bit $bit of $pattern"
      }
      dict set found $bit $inst
    }
  }
  for { set bit 0 } { $bit < $count } { incr bit } {
    if { ![dict exists $found $bit] } {
      error "eco1: no register for bit $bit of $pattern"
    }
  }
  if { [dict size $found] != $count } {
    error "eco1: $pattern has [dict size $found] registers, expected $count"
  }
  return [lmap bit [lsort -integer [dict keys $found]] { dict get $found $bit }]
}

proc output_net { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" } {
    error "eco1: [$inst getName] drives no net"
  }
  return $net
}

# Worst slack of the mean registers' paths and of the reply paths
proc path_slack { direction corner args } {
  set ends [find_timing_paths -path_delay $direction -corner $corner -group_path_count 1 {*}$args]
  if { [llength $ends] == 0 } {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $ends 0] slack]]
}

proc mean_pins { } {
  lmap inst [bus_registers {u_quantizer\.mean} 32] { get_pins "[$inst getName]/CLK" }
}

proc reply_pins { } {
  lmap inst [bus_registers {u_stream_parser\.reply_value} 16] { get_pins "[$inst getName]/D" }
}

proc slack_lines { when report } {
  set lines {}
  lappend lines [format "%-6s setup_mean_slow_ns  %s" $when [path_slack max slow -from [mean_pins]]]
  lappend lines [format "%-6s hold_mean_fast_ns   %s" $when [path_slack min fast -from [mean_pins]]]
  lappend lines [format "%-6s setup_reply_slow_ns %s" $when [path_slack max slow -to [reply_pins]]]
  lappend lines [format "%-6s hold_reply_fast_ns  %s" $when [path_slack min fast -to [reply_pins]]]
  lappend lines [format "%-6s setup_wns_slow_ns   %.3f" $when [sta::worst_slack -max -corner slow]]
  lappend lines [format "%-6s setup_tns_slow_ns   %.3f" $when [sta::total_negative_slack -max -corner slow]]
  lappend lines [format "%-6s hold_wns_fast_ns    %.3f" $when [sta::worst_slack -min -corner fast]]
  set file [open $report a]
  foreach line $lines {
    puts $file $line
    puts "eco1: $line"
  }
  close $file
}

