# =============================================================================
# power_classes.tcl : workload power by clock-tree and register class
# =============================================================================

set out_dir $::env(CHECK_OUT)
set report  $out_dir/classes.rpt

file delete -force $report

if { [llength $::env(CHECK_SAIF)] != 6 } {
  error "power_classes: CHECK_SAIF must name the idle, partial and full workloads and their SAIF files"
}
foreach {test saif} $::env(CHECK_SAIF) {
  if { ![file exists $saif] } {
    error "power_classes: $saif not found, run check-power first"
  }
}

# -----------------------------------------------------------------------------
# Design at the typical corner
# -----------------------------------------------------------------------------

# Read as check-power reads it, so the class sums meet its reports.
source [file join [file dirname [info script]] read_typical.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [dict exists $masters $name] } {
    continue
  }
  set lib_cell [get_lib_cells -quiet */$name]
  set clock_pins {}
  if { [string match RM_IHPSG13_* $name] || [$master isBlock] } {
    set kind sram
  } elseif { [string match {sg13g2_*lgcp*} $name] } {
    set kind gate
  } elseif { [$master isSequential] } {
    set kind flop
  } elseif { [string match CORE_SPACER* [$master getType]] || [$master getType] eq "CORE_ANTENNACELL" } {
    set kind physical
  } elseif { $lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
    set kind buffer
  } else {
    set kind logic
  }
  if { $kind in {sram gate flop} } {
    if { $lib_cell eq "" } {
      error "power_classes: no Liberty cell for $name"
    }
    foreach pin [get_lib_pins -of_objects $lib_cell] {
      if { [get_property $pin direction] eq "input" && [get_property $pin is_clock] } {
        lappend clock_pins [get_name $pin]
      }
    }
    if { [llength $clock_pins] == 0 } {
      error "power_classes: $name has no clock pin in its Liberty cell"
    }
  }
  dict set masters $name [list $kind $clock_pins]
}

proc kind_of { inst } {
  lindex [dict get $::masters [[$inst getMaster] getName]] 0
}

# -----------------------------------------------------------------------------
# Clock paths
# -----------------------------------------------------------------------------

# Every clock pin is followed back through buffers and inverters to a clock
# gate, a port or another cell. upstream() links each net on the way to the
# net above it, and reached() holds the sink kinds below each net. The SRAM
# BIST clock pins are tied low, so a pin driven by a cell without inputs is
# left out of the clock tree.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc trace_clock { net } {
  set walked {}
  while { ![info exists ::origin($net)] } {
    lappend walked $net
    set driver [driver_of $net]
    if { $driver eq "" } {
      set ports [$net getBTerms]
      set found [expr { [llength $ports] > 0 ? "port [[lindex $ports 0] getName]" : "undriven" }]
      set ::upstream($net) ""
      break
    }
    set inst [$driver getInst]
    set kind [kind_of $inst]
    if { $kind eq "gate" } {
      set found "gate [$inst getName]"
      set ::upstream($net) ""
      break
    }
    set above ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set above [$iterm getNet]
      }
    }
    if { $kind ne "buffer" } {
      set found [expr { $above eq "" ? "constant" : "cell [[$inst getMaster] getName]" }]
      set ::upstream($net) ""
      break
    }
    if { $above eq "" || $above eq "NULL" } {
      set found "undriven"
      set ::upstream($net) ""
      break
    }
    set ::upstream($net) $above
    set net $above
  }
  if { [info exists ::origin($net)] } {
    set found $::origin($net)
  }
  foreach net $walked {
    set ::origin($net) $found
  }
  return $found
}

proc mark_reached { net kind } {
  while { $net ne "" && ![info exists ::reached($net,$kind)] } {
    set ::reached($net,$kind) 1
    set net $::upstream($net)
  }
}

set flop_origins [dict create]
foreach inst [$block getInsts] {
  lassign [dict get $masters [[$inst getMaster] getName]] kind clock_pins
  if { $kind ni {sram gate flop} } {
    continue
  }
  foreach pin $clock_pins {
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" || $net eq "" } {
      error "power_classes: [$inst getName]/$pin is unconnected"
    }
    set found [trace_clock $net]
    if { $found ne "constant" } {
      mark_reached $net $kind
    }
    if { $kind eq "flop" } {
      set gated($inst) [string match "gate *" $found]
      if { !$gated($inst) } {
        dict incr flop_origins $found
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

set class_names {
  delay_gated   "delay buffers above gates"
  delay_other   "delay buffers, other"
  clock_tree    "clock buffers and inverters"
  gate          "clock gates"
  flop_gated    "gated flops"
  flop_ungated  "ungated flops"
  sram          "SRAM macros"
  logic         "data logic"
  physical      "fill and antenna cells"
}

proc clock_output { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || $net eq "" } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" || [info exists ::reached($net,flop)]
         || [info exists ::reached($net,gate)] || [info exists ::reached($net,sram)] } {
      return $net
    }
  }
  return ""
}

# A delay buffer belongs to the gated class when any clock gate lies in its
# fanout cone, even if registers or SRAMs share that cone.
set class_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [kind_of $inst]
  switch $kind {
    sram     { set class sram }
    gate     { set class gate }
    physical { set class physical }
    flop     { set class [expr { $gated($inst) ? "flop_gated" : "flop_ungated" }] }
    default {
      set net [clock_output $inst]
      if { [string match delaybuf_* $name] } {
        set class [expr { $net ne "" && [info exists reached($net,gate)] ? "delay_gated" : "delay_other" }]
      } elseif { [regexp {^(clkbuf_|clkload|clksplit_|clkreach_)} $name] || $net ne "" } {
        set class clock_tree
      } else {
        set class logic
      }
    }
  }
  dict set class_of $name $class
}

# -----------------------------------------------------------------------------
# Workloads
# -----------------------------------------------------------------------------

proc report_total { path } {
  if { ![file exists $path] } {
    error "power_classes: $path not found, run check-power first"
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach group {Macro Total} {
    if { ![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value($group)] } {
      error "power_classes: $path has no $group row"
    }
  }
  list $value(Total) $value(Macro)
}

set scene     [sta::cmd_scene]
set instances {}
foreach inst [get_cells *] {
  lappend instances $inst [dict get $class_of [[sta::sta_to_db_inst $inst] getName]]
}
if { [llength $instances] / 2 != [llength [$block getInsts]] } {
  error "power_classes: [expr { [llength $instances] / 2 }] STA instances against [llength [$block getInsts]] in the database"
}

set tests {}
foreach {test saif} $::env(CHECK_SAIF) {
  lappend tests $test
  read_saif -scope activity_probe/bench/dut $saif

  utl::redirectStringBegin
  report_activity_annotation
  set annotation [utl::redirectStringEnd]
  if { ![regexp -line {^saif\s+(\d+)$} $annotation -> annotated] || $annotated == 0 } {
    error "power_classes: no pin was annotated from $saif"
  }

  foreach {class label} $class_names {
    set power($test,$class) 0.0
    set count($class) 0
  }
  set leakage($test) 0.0
  foreach {inst class} $instances {
    lassign [sta::instance_power $inst $scene] internal switching leak inst_total
    set power($test,$class) [expr { $power($test,$class) + $inst_total }]
    set leakage($test) [expr { $leakage($test) + $leak }]
    incr count($class)
  }

  # Class sums against the design total and check-power's own report
  #
  # The sum of instance powers and OpenSTA's design total differ by tens of
  # ppm (54 ppm at most on the final and cts databases of release-07), so
  # 0.1% is allowed.
  set sum 0.0
  foreach {class label} $class_names {
    set sum [expr { $sum + $power($test,$class) }]
  }
  set total($test) $sum
  set design [lindex [sta::design_power $scene] 3]
  lassign [report_total [file rootname $saif].power.rpt] reported reported_macro
  foreach {source value} [list "design power" $design "check-power report" $reported] {
    set difference [expr { abs($sum - $value) / $value }]
    if { $difference > 1e-3 } {
      error [format "power_classes: %s classes sum to %.6f mW, %s %.6f mW" \
               $test [expr { $sum * 1e3 }] $source [expr { $value * 1e3 }]]
    }
  }
  set check_figure($test) [expr { $reported - $reported_macro }]
  set design_ppm($test) [expr { 1e6 * ($sum - $design) / $design }]
  set report_ppm($test) [expr { 1e6 * ($sum - $reported) / $reported }]
}

lassign $tests idle partial full

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc row { label count values share } {
  format "%-30s %7s %10.3f %10.3f %10.3f %9.1f%%" $label $count {*}$values $share
}

proc milliwatts { class } {
  global power
  set values {}
  foreach test $::tests {
    lappend values [expr { $power($test,$class) * 1e3 }]
  }
  return $values
}

set lines {}
lappend lines "database    $::env(CHECK_ODB)"
lappend lines "parasitics  $parasitics"
lappend lines "corner      $corner"
foreach {test saif} $::env(CHECK_SAIF) label {idle partial full} {
  lappend lines [format "%-11s %s (%s)" $label $saif $test]
}
lappend lines ""
lappend lines [format "%-30s %7s %10s %10s %10s %10s" class count "idle mW" "partial mW" "full mW" "idle share"]
lappend lines [string repeat - 82]
foreach {class label} $class_names {
  set share [expr { 100.0 * $power($idle,$class) / $total($idle) }]
  lappend lines [row $label $count($class) [milliwatts $class] $share]
}
lappend lines [string repeat - 82]

set cells 0
foreach {class label} $class_names {
  incr cells $count($class)
}
foreach test $tests {
  set power($test,all)     $total($test)
  set power($test,cells)   $check_figure($test)
  set power($test,leakage) $leakage($test)
}
lappend lines [row "total" $cells [milliwatts all] 100.0]
lappend lines [row "standard cells (check-power)" "" [milliwatts cells] \
                 [expr { 100.0 * $check_figure($idle) / $total($idle) }]]
lappend lines [row "leakage, all classes" "" [milliwatts leakage] \
                 [expr { 100.0 * $leakage($idle) / $total($idle) }]]
lappend lines ""

set standard_cells {}
foreach test $tests {
  lappend standard_cells [expr { $total($test) - $power($test,sram) }]
}
lassign $standard_cells idle_cells partial_cells full_cells
lappend lines [format "standard cells from classes: %s %.1f%%, %s %.1f%% of %s (%.2f mW)" \
                 $idle [expr { 100.0 * $idle_cells / $full_cells }] \
                 $partial [expr { 100.0 * $partial_cells / $full_cells }] \
                 $full [expr { $full_cells * 1e3 }]]
foreach {label name} {"design power" design_ppm "check-power report" report_ppm} {
  set parts {}
  foreach test $tests {
    lappend parts [format "%s %+.0f ppm" $test [set ${name}($test)]]
  }
  lappend lines "class sums against $label: [join $parts {, }]"
}
set origins {}
dict for {source number} $flop_origins {
  lappend origins "$number from $source"
}
lappend lines "ungated flop clock sources: [expr { [llength $origins] ? [join $origins {, }] : {none} }]"

set file [open $report.tmp w]
puts $file [join $lines \n]
close $file
file rename -force $report.tmp $report
puts [join $lines \n]
