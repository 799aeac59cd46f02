# =============================================================================
# clock.tcl : clock-path queries and the SRAM chain step
# =============================================================================

proc inst_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc sink_count { net } {
  expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }
}

proc is_clock_buffer { inst } {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc pin_arrival { inst pin } {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# Mean slow-corner clock arrival of the registers within the radius of a pin
proc local_arrival { pin_iterm radius } {
  lassign [$pin_iterm getAvgXY] found x y
  set limit [expr { $radius * $::dbu }]
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [inst_center $inst] cx cy
    if { abs($cx - $x) > $limit || abs($cy - $y) > $limit } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    error "cts: no register within $radius um of [[$pin_iterm getInst] getName]"
  }
  list [expr { $sum / $count }] $count
}

# One step up the clock path of a pin (an SRAM's A_CLK by default): the
# buffer that drives the pin takes its input from one level higher. A buffer
# left without sinks is removed.
proc advance_one_level { sram { pin A_CLK } } {
  set pin_net [[$sram findITerm $pin] getNet]
  set last [net_driver $pin_net]
  if { $last eq "NULL" || ![is_clock_buffer [$last getInst]] } {
    return 0
  }
  set last_input [[$last getInst] findITerm A]
  set feed_net [$last_input getNet]
  set upstream [net_driver $feed_net]
  if { $upstream eq "NULL" || ![is_clock_buffer [$upstream getInst]] } {
    return 0
  }
  set upstream_inst [$upstream getInst]
  set higher_net [[$upstream_inst findITerm A] getNet]
  if { $higher_net eq "NULL" } {
    puts "cts: [$upstream_inst getName] has no input net, [$sram getName] stays"
    return 0
  }
  if { [sink_count $feed_net] > 1 && [sink_count $higher_net] >= 8 } {
    return 0
  }
  $last_input disconnect
  $last_input connect $higher_net
  if { [sink_count $feed_net] == 0 } {
    [$upstream_inst findITerm A] disconnect
    odb::dbInst_destroy $upstream_inst
    odb::dbNet_destroy $feed_net
  }
  return 1
}

# Slow-corner arrivals at the inputs of the buffers up an SRAM's clock
# chain, from the buffer that drives the pin upward
proc chain_arrivals { sram } {
  set arrivals {}
  set driver [net_driver [[$sram findITerm A_CLK] getNet]]
  while { $driver ne "NULL" && [is_clock_buffer [$driver getInst]] } {
    set inst [$driver getInst]
    lappend arrivals [pin_arrival $inst A]
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [net_driver $net]
  }
  return $arrivals
}
