# =============================================================================
# clock_diagnosis.tcl : clock-network power by class and core_clk insertion
# delay by segment, on a finished run's final database
# =============================================================================
#
# Inputs (environment):
#   DIAG_ODB    final database of the run
#   DIAG_SPEF   slow-corner SPEF of the sign-off run on that database
#   DIAG_POWER  the sign-off power group's instance table (power/instances.tsv)
#   DIAG_GROUPS the sign-off power group's class list (power/clocks.log)
#   DIAG_OUT    report file
#
# Power comes from the sign-off command's own instance table (typical corner,
# its workload's activity); this script only sorts it into classes. The wire
# share of a clock net's switching power is split off by the net's wire and
# pin capacitance at the slow corner. Arrivals are slow-corner, func mode,
# with the extracted SPEF.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow clock.tcl]

foreach name {DIAG_ODB DIAG_SPEF DIAG_POWER DIAG_GROUPS DIAG_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "clock_diagnosis: $name is not set"
  }
}
foreach name {DIAG_ODB DIAG_SPEF DIAG_POWER DIAG_GROUPS} {
  if { ![file exists $::env($name)] } {
    error "clock_diagnosis: $::env($name) not found"
  }
}

read_db $::env(DIAG_ODB)
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef -corner slow $::env(DIAG_SPEF)
set block [ord::get_db_block]
set out [open $::env(DIAG_OUT) w]

# -----------------------------------------------------------------------------
# The clock network's cells and their position
# -----------------------------------------------------------------------------

proc is_gate { inst } {
  string match {sg13g2_*lgcp*} [[$inst getMaster] getName]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm { inst } {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# 1 if a clock gate lies between the port and this cell's input
proc gated_above { inst } {
  if { [info exists ::above($inst)] } {
    return $::above($inst)
  }
  set result 0
  set iterm [input_iterm $inst]
  if { $iterm ne "NULL" } {
    set driver [net_driver [$iterm getNet]]
    if { $driver ne "NULL" } {
      set up [$driver getInst]
      set result [expr { [is_gate $up] || [gated_above $up] }]
    }
  }
  set ::above($inst) $result
  return $result
}

# What a clock cell's output reaches: {gates registers srams}
proc reaches { inst } {
  if { [info exists ::reach($inst)] } {
    return $::reach($inst)
  }
  set gates 0
  set registers 0
  set srams 0
  set iterm [output_iterm $inst]
  if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
    foreach load [[$iterm getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set sink [$load getInst]
      set master [$sink getMaster]
      if { [$master isBlock] } {
        incr srams
      } elseif { [is_gate $sink] } {
        incr gates
      } elseif { [$master isSequential] } {
        incr registers
      } elseif { [string match clkload* [$sink getName]] } {
        continue
      } else {
        lassign [reaches $sink] g r s
        incr gates $g
        incr registers $r
        incr srams $s
      }
    }
  }
  set ::reach($inst) [list $gates $registers $srams]
  return $::reach($inst)
}

proc cell_class { inst } {
  set name [$inst getName]
  if { [is_gate $inst] } {
    return "clock gates"
  }
  if { [string match clkload* $name] } {
    return "dummy loads of the tree builder"
  }
  # Delay cells of the tree stage (flow/cts.tcl): port-register alignment and
  # the setup-skew step, above or below a gate
  if { [string match portdelay_* $name] || [string match skewdelay_* $name] } {
    return "alignment and setup-skew delays"
  }
  if { [gated_above $inst] } {
    if { [string match delaybuf_* $name] } {
      return "balancing chains below a gate"
    }
    return "buffers below the gates"
  }
  lassign [reaches $inst] gates registers srams
  if { [string match delaybuf_* $name] } {
    if { $gates > 0 } {
      return "balancing chains above the gates"
    }
    if { $registers == 0 && $srams > 0 } {
      return "SRAM delay chains"
    }
    return "balancing chains of ungated registers"
  }
  if { [string match clkbuf_0_core_clk $name] || [string match clkbuf_0_fabric_clk $name]
       || ![string match clk* $name] } {
    return "port buffers and roots"
  }
  return "trunk and ungated tree"
}

# -----------------------------------------------------------------------------
# Power by class, from the sign-off power group's instance table
# -----------------------------------------------------------------------------

set power [dict create]
set table [open $::env(DIAG_POWER)]
gets $table header
if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
  error "clock_diagnosis: unexpected header in $::env(DIAG_POWER): $header"
}
while { [gets $table line] >= 0 } {
  set fields [split $line \t]
  if { [llength $fields] != 6 } {
    error "clock_diagnosis: unparsed line in $::env(DIAG_POWER): $line"
  }
  dict set power [lindex $fields 0] [lrange $fields 2 5]
}
close $table

set clock_cells {}
set groups [open $::env(DIAG_GROUPS)]
while { [gets $groups line] >= 0 } {
  if { [lindex $line 0] eq "GROUP" && [lindex $line 1] eq "clock" } {
    lappend clock_cells [lindex $line 2]
  }
}
close $groups
if { [llength $clock_cells] == 0 } {
  error "clock_diagnosis: no clock group in $::env(DIAG_GROUPS)"
}

# Pin, wire and clock-sink capacitance of a net at the slow corner, from
# report_net; clock sinks are register and SRAM pins (not buffers, gates or
# the tree builder's dummy loads)
proc net_caps { driver_pin } {
  utl::redirectStringBegin
  report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects [get_pins $driver_pin]]]
  set text [utl::redirectStringEnd]
  if { ![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> pin_low pin_high]
       || ![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> wire_low wire_high] } {
    error "clock_diagnosis: no capacitance in report_net of the net of $driver_pin"
  }
  if { $pin_high eq "" } { set pin_high $pin_low }
  if { $wire_high eq "" } { set wire_high $wire_low }
  set sinks 0.0
  set loads 0
  set in_loads 0
  foreach line [split $text \n] {
    if { [string match "Load pins*" [string trim $line]] } {
      set in_loads 1
      continue
    }
    if { !$in_loads || [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^\s*(\S+) input \((\S+)\) ([0-9.]+)(?:-([0-9.]+))?} $line -> pin master low high] } {
      error "clock_diagnosis: unparsed load line of the net of $driver_pin: $line"
    }
    incr loads
    if { $high eq "" } { set high $low }
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
         || [string match {sg13g2_*lgcp*} $master] } {
      continue
    }
    set sinks [expr { $sinks + $high }]
  }
  if { $loads == 0 } {
    error "clock_diagnosis: no load pins in report_net of the net of $driver_pin"
  }
  list $pin_high $wire_high $sinks
}

set classes [dict create]
set clock_total 0.0
set pins_total 0.0
set wire_total 0.0
foreach name $clock_cells {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    # The database keeps the escaped name of an instance inside a generate loop
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    error "clock_diagnosis: $name of the power group is not in the database"
  }
  if { ![dict exists $power $name] } {
    error "clock_diagnosis: $name has no row in the power table"
  }
  lassign [dict get $power $name] internal switching leakage total
  set class [cell_class $inst]
  if { ![dict exists $classes $class] } {
    dict set classes $class [dict create cells 0 internal 0.0 switching 0.0 total 0.0 masters {}]
  }
  dict update classes $class entry {
    dict incr entry cells
    dict set entry internal [expr { [dict get $entry internal] + $internal }]
    dict set entry switching [expr { [dict get $entry switching] + $switching }]
    dict set entry total [expr { [dict get $entry total] + $total }]
    dict lappend entry masters [[$inst getMaster] getName]
  }
  set clock_total [expr { $clock_total + $total }]
  set iterm [output_iterm $inst]
  if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && $switching > 0 } {
    set net [$iterm getNet]
    lassign [net_caps [$inst getName]/[[$iterm getMTerm] getName]] pin_cap wire_cap sink_cap
    set all [expr { $pin_cap + $wire_cap }]
    if { $all > 0 } {
      set pins_total [expr { $pins_total + $switching * $sink_cap / $all }]
      set wire_total [expr { $wire_total + $switching * $wire_cap / $all }]
    }
  }
}

puts $out "== Power of the clock network by class"
puts $out "source: the sign-off power group's instance table (typical corner, its workload); total of the group's clock cells"
puts $out [format "%-40s %6s %10s %10s %10s %6s  %s" class cells internal switching total share masters]
foreach class [lsort [dict keys $classes]] {
  set entry [dict get $classes $class]
  set masters [dict create]
  foreach master [dict get $entry masters] {
    dict incr masters $master
  }
  set master_text {}
  foreach master [lsort [dict keys $masters]] {
    lappend master_text "$master:[dict get $masters $master]"
  }
  puts $out [format "%-40s %6d %10.3f %10.3f %10.3f %5.1f%%  %s" $class [dict get $entry cells] \
    [expr { [dict get $entry internal] * 1e3 }] [expr { [dict get $entry switching] * 1e3 }] \
    [expr { [dict get $entry total] * 1e3 }] [expr { 100.0 * [dict get $entry total] / $clock_total }] \
    [join $master_text " "]]
}
puts $out [format "%-40s %6d %32.3f mW" "clock group" [llength $clock_cells] [expr { $clock_total * 1e3 }]]
puts $out [format "of the switching power: %.3f mW charges register and SRAM clock pins, %.3f mW the wires (slow-corner capacitance split)" \
  [expr { $pins_total * 1e3 }] [expr { $wire_total * 1e3 }]]
puts $out "not split: the internal power of the registers' clock pins, which the sign-off command counts in its sequential group"
puts $out ""

# -----------------------------------------------------------------------------
# core_clk insertion delay by segment
# -----------------------------------------------------------------------------

# The clock path of a register pin, from the port: {name master class arrival}
proc clock_path { pin_name } {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set stages {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set output [$inst getName]/[[$driver getMTerm] getName]
    lappend stages [list [$inst getName] [[$inst getMaster] getName] [cell_class $inst] \
                      [get_property [get_pins $output] arrival_max_rise]]
    set iterm [input_iterm $inst]
    if { $iterm eq "NULL" } {
      break
    }
  }
  lreverse $stages
}

# Segment of each stage: port to root, trunk, balancing, gate, subtree, leaf
proc segments { stages arrival } {
  set result [dict create "port to root" 0.0 trunk 0.0 "balancing chains" 0.0 \
                "alignment delays" 0.0 gates 0.0 subtrees 0.0 leaf 0.0]
  set previous 0.0
  set count [llength $stages]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $stages $i] name master class time
    set step [expr { $time - $previous }]
    set previous $time
    if { $i == $count - 1 && ![string match *gate* $class] } {
      set segment leaf
    } elseif { $class eq "port buffers and roots" } {
      set segment "port to root"
    } elseif { [string match balancing* $class] || $class eq "SRAM delay chains" } {
      set segment "balancing chains"
    } elseif { $class eq "alignment and setup-skew delays" } {
      set segment "alignment delays"
    } elseif { $class eq "clock gates" } {
      set segment gates
    } elseif { $class eq "buffers below the gates" } {
      set segment subtrees
    } else {
      set segment trunk
    }
    dict set result $segment [expr { [dict get $result $segment] + $step }]
  }
  dict set result leaf [expr { [dict get $result leaf] + $arrival - $previous }]
  return $result
}

set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    continue
  }
  lappend registers [list $arrival [get_full_name $pin]]
}
if { [llength $registers] == 0 } {
  error "clock_diagnosis: no core_clk register with an arrival"
}
set registers [lsort -real -index 0 $registers]
set sum 0.0
foreach entry $registers {
  set sum [expr { $sum + [lindex $entry 0] }]
}
set mean [expr { $sum / [llength $registers] }]
set nearest [lindex $registers 0]
foreach entry $registers {
  if { abs([lindex $entry 0] - $mean) < abs([lindex $nearest 0] - $mean) } {
    set nearest $entry
  }
}

puts $out "== core_clk insertion delay, slow corner, func mode, extracted"
puts $out [format "registers %d, mean arrival %.3f ns, earliest %.3f ns, latest %.3f ns" \
  [llength $registers] $mean [lindex $registers 0 0] [lindex $registers end 0]]
foreach {label entry} [list "register nearest the mean" $nearest "latest register" [lindex $registers end]] {
  lassign $entry arrival pin_name
  set stages [clock_path $pin_name]
  puts $out ""
  puts $out [format "%s: %s at %.3f ns" $label $pin_name $arrival]
  dict for {segment time} [segments $stages $arrival] {
    puts $out [format "  %-18s %6.3f ns" $segment $time]
  }
  puts $out "  stages (cell, master, class, arrival at its output):"
  foreach stage $stages {
    puts $out [format "    %-64s %-16s %-38s %6.3f" {*}$stage]
  }
}
puts $out ""

# -----------------------------------------------------------------------------
# Which branch sets the depth
# -----------------------------------------------------------------------------

# A register's arrival without the balancing chains and the tree stage's
# alignment and setup-skew delays on its path, grouped by the first clock
# gate on the path (or none)
set branches [dict create]
foreach entry $registers {
  lassign $entry arrival pin_name
  set stages [clock_path $pin_name]
  set chain 0.0
  set previous 0.0
  set branch "ungated"
  foreach stage $stages {
    lassign $stage name master class time
    if { [string match balancing* $class] || $class eq "SRAM delay chains"
         || $class eq "alignment and setup-skew delays" } {
      set chain [expr { $chain + $time - $previous }]
    }
    if { $class eq "clock gates" && $branch eq "ungated" } {
      set branch $name
    }
    set previous $time
  }
  set bare [expr { $arrival - $chain }]
  if { ![dict exists $branches $branch] } {
    dict set branches $branch [dict create count 0 arrival 0.0 chain 0.0 bare_max 0.0 bare_sum 0.0]
  }
  dict update branches $branch b {
    dict incr b count
    dict set b arrival [expr { [dict get $b arrival] + $arrival }]
    dict set b chain [expr { [dict get $b chain] + $chain }]
    dict set b bare_sum [expr { [dict get $b bare_sum] + $bare }]
    if { $bare > [dict get $b bare_max] } {
      dict set b bare_max $bare
    }
  }
}
set rows {}
dict for {branch b} $branches {
  set n [dict get $b count]
  lappend rows [list [dict get $b bare_max] $branch $n [expr { [dict get $b arrival] / $n }] \
                  [expr { [dict get $b chain] / $n }] [expr { [dict get $b bare_sum] / $n }]]
}
puts $out "== Branches of core_clk by their depth without balancing chains and alignment delays (first clock gate on the path)"
puts $out [format "%-64s %6s %10s %10s %10s %10s" branch registers mean_arr mean_chain mean_bare max_bare]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row bare_max branch n mean_arrival mean_chain mean_bare
  puts $out [format "%-64s %6d %10.3f %10.3f %10.3f %10.3f" $branch $n $mean_arrival $mean_chain $mean_bare $bare_max]
}
close $out
puts "clock_diagnosis: wrote $::env(DIAG_OUT)"
