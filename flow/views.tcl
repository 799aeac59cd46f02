# =============================================================================
# views.tcl : hand-off views of one corner or one mode
# =============================================================================

# A corner session (FLOW_CORNER slow, typ or fast) loads that corner alone.
# With more loaded, the fast model would take the slow corner's
# clock-to-output and hide hold misses at the SoC. A mode session (FLOW_MODE
# func or shift) writes that mode's SDC from the slow and fast SPEFs.
set design    cotopaxi_unbd
set build_dir $::env(FLOW_BUILD)
set views_dir $::env(FLOW_VIEWS)
set flow_dir  [file dirname [file normalize [info script]]]
set kit_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

source $flow_dir/extract.tcl

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5

set corner [expr { [info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "" }]
set mode   [expr { [info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "" }]
if { ($corner eq "") == ($mode eq "") } {
  error "views: set exactly one of FLOW_CORNER and FLOW_MODE"
}
if { $corner ni {"" slow typ fast} || $mode ni {"" func shift} } {
  error "views: FLOW_CORNER must be slow, typ or fast and FLOW_MODE func or shift"
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set liberty_files [dict create \
  slow [concat $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
         [lmap sram $srams { string cat $sram_dir/lib/${sram}_slow_1p08V_125C.lib }]] \
  typ  [concat $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
         [lmap sram $srams { string cat $sram_dir/lib/${sram}_typ_1p20V_25C.lib }]] \
  fast [concat $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
         [lmap sram $srams { string cat $sram_dir/lib/${sram}_fast_1p32V_m55C.lib }]]]

if { $mode ne "" } {
  define_corners slow fast
  foreach name {slow fast} {
    foreach file [dict get $liberty_files $name] {
      read_liberty -corner $name $file
    }
  }
} else {
  foreach file [dict get $liberty_files $corner] {
    read_liberty $file
  }
}

read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Mode session: SDC
# =============================================================================

# The SDC keeps the driving cell of the constraint files. Its port budgets
# count from the register nearest the mean clock arrival at every corner
# loaded, so both corners' SPEFs are read before the constraints.
if { $mode ne "" } {
  foreach name {slow fast} {
    set spef $views_dir/${design}_$name.spef
    if { ![file exists $spef] } {
      error "views: $spef is missing; the corner sessions run first"
    }
    read_spef -corner $name $spef
  }

  set ::clock_tree_built 1
  read_sdc $flow_dir/constraints/$mode.sdc
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc

  foreach clock {core_clk fabric_clk} {
    foreach name {slow fast} {
      puts [format "views: %s %-10s %s mean register arrival %.3f ns" \
        $mode $clock $name [mean_clock_arrival $clock $name]]
    }
  }
  exit
}

# =============================================================================
# Corner session: timing model, netlist and abstract
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The model is written without the ports' driving cell, which
# write_timing_model would otherwise count into every arc. The SoC applies
# its own drivers.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell { args } {}
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# The model holds the arcs of both modes, so that the SoC can time scan shift
# through it. Note that the raw resets then take their test-mode arcs, in
# which they reach every flop past the reset synchronizers.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The corner's copy, NAME_CORNER.spef, is the view; the nominal SPEF of the
# extraction is removed.
extract_kit_parasitics $kit_dir $views_dir/$design.spef 0 [list {} $corner]
file delete $views_dir/$design.spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# write_timing_model counts source latency into the model, so it is zero here
set_clock_latency -source 0 [all_clocks]
set model_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model_file
set file [open $model_file r]
set model [read $file]
close $file

proc model_pin { model name } {
  set start [string first "\n    pin(\"$name\") \{\n" $model]
  if { $start < 0 } {
    error "views: the timing model has no pin $name"
  }
  string range $model $start [string first "\n    \}" $model $start]
}

proc insert_text { text at addition } {
  string cat [string range $text 0 [expr { $at - 1 }]] $addition [string range $text $at end]
}

# Each cell, pin and attribute is searched once, because a search scans the
# corner's whole Liberty text.
set liberty_limits {}

proc liberty_limit { texts cell pin attribute } {
  if { [dict exists $::liberty_limits $cell $pin $attribute] } {
    return [dict get $::liberty_limits $cell $pin $attribute]
  }
  set value [liberty_search $texts $cell $pin $attribute]
  dict set ::liberty_limits $cell $pin $attribute $value
  return $value
}

proc liberty_search { texts cell pin attribute } {
  foreach text $texts {
    set start [string first "\n  cell ($cell) \{" $text]
    if { $start < 0 } {
      continue
    }
    set end [string first "\n  cell (" $text [expr { $start + 1 }]]
    set body [string range $text $start [expr { $end < 0 ? "end" : $end }]]
    set pin_start [string first "\n    pin ($pin) \{" $body]
    if { $pin_start < 0 } {
      error "views: Liberty cell $cell has no pin $pin"
    }
    set pin_end [string first "\n    pin (" $body [expr { $pin_start + 1 }]]
    set pin_body [string range $body $pin_start [expr { $pin_end < 0 ? "end" : $pin_end }]]
    if { [regexp "\n\\s*$attribute\\s*:\\s*(\[0-9.eE+-\]+)\\s*;" $pin_body -> value] } {
      return $value
    }
    if { [regexp "\n\\s*default_$attribute\\s*:\\s*(\[0-9.eE+-\]+)\\s*;" $text -> value] } {
      return $value
    }
    error "views: no $attribute on $cell/$pin and no library default"
  }
  error "views: cell $cell is in none of the Liberty files of corner $::corner"
}

# -----------------------------------------------------------------------------
# Scan arcs
# -----------------------------------------------------------------------------

set scan_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match scan_* $name] && $name ne "test_mode" } {
    continue
  }
  if { [string first "timing()" [model_pin $model $name]] < 0 } {
    error "views: $name has no arc in $model_file"
  }
  incr scan_ports
}
if { $scan_ports != 18 } {
  error "views: $scan_ports scan and test ports found, 18 expected"
}

# -----------------------------------------------------------------------------
# Pin limits
# -----------------------------------------------------------------------------

# An input takes the lowest max_transition of the cells that it drives, an
# output its driver's max_capacitance less the net's own load. The SDC's
# port load is removed first, since the net capacitance would count it.
set_load 0 [all_outputs]
set liberty_texts {}
foreach liberty_file [dict get $liberty_files $corner] {
  set file [open $liberty_file r]
  lappend liberty_texts [read $file]
  close $file
}
set scene [sta::cmd_scene]
set limits 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name      [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set net       [$bterm getNet]
  set own_load  [expr { [[sta::find_net [$net getName]] capacitance $scene max] * 1e12 }]
  set lowest    {}
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getMaster]
    set pin  [$iterm getMTerm]
    if { $direction eq "input" && [$pin getIoType] eq "INPUT" } {
      set limit [liberty_limit $liberty_texts [$cell getName] [$pin getName] max_transition]
    } elseif { $direction eq "output" && [$pin getIoType] eq "OUTPUT" } {
      set limit [expr { [liberty_limit $liberty_texts [$cell getName] [$pin getName] max_capacitance] \
        - $own_load }]
    } else {
      continue
    }
    if { $lowest eq "" || $limit < $lowest } {
      set lowest $limit
    }
  }
  if { $lowest eq "" } {
    error "views: $direction $name reaches no cell pin to take a limit from"
  }
  set attribute [dict get {input max_transition output max_capacitance} $direction]
  set group "\n    pin(\"$name\") \{\n      direction : $direction;\n"
  set at [string first $group $model]
  if { $at < 0 } {
    error "views: the timing model has no $direction pin $name"
  }
  set at [expr { $at + [string length $group] }]
  set model [insert_text $model $at [format "      %s : %.4f;\n" $attribute $lowest]]
  incr limits
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

# write_timing_model writes the supplies as plain inputs. They become pg_pin
# groups on a voltage map of the corner's nominal voltage.
if { ![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $model -> voltage] } {
  error "views: no nom_voltage in $model_file"
}
foreach {supply type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set plain "    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set pg    "    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}\n"
  set at [string first $plain $model]
  if { $at < 0 || [string first $plain $model [expr { $at + 1 }]] >= 0 } {
    error "views: supply $supply is not one plain input pin in $model_file"
  }
  set model [string replace $model $at [expr { $at + [string length $plain] - 1 }] $pg]
  set at [string first "\n  nom_process" $model]
  if { $at < 0 } {
    error "views: no nom_process in $model_file to place the voltage map at"
  }
  set model [insert_text $model [expr { $at + 1 }] "  voltage_map ($supply, $level);\n"]
}

# write_timing_model leaves the semicolon off the cell's area
regsub {(\n    area : [0-9.]+) *\n} $model "\\1;\n" model

set file [open $model_file w]
puts -nonewline $file $model
close $file
puts "views: $model_file has arcs on all $scan_ports scan and test ports,\
  limits on $limits pins, pg_pin VDD and VSS at $voltage V"

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# The netlist and abstract are the same at every corner
if { $corner ne "slow" } {
  exit
}

set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match sg13g2_fill_* [$master getName]] } {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $views_dir/$design.v

# -----------------------------------------------------------------------------
# Antenna data
# -----------------------------------------------------------------------------

# Gate and diffusion area of each kit cell pin, the largest entry where the
# LEF gives one for several layers
set cell_antenna {}
set file [open $kit_dir/lef/sg13g2_stdcell.lef r]
foreach line [split [read $file] \n] {
  if { [regexp {^MACRO (\S+)} $line -> cell] || [regexp {^  PIN (\S+)} $line -> pin] } {
    continue
  }
  if { [regexp {ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area] } {
    set key $cell/$pin/$kind
    if { ![dict exists $cell_antenna $key] || $area > [dict get $cell_antenna $key] } {
      dict set cell_antenna $key $area
    }
  }
}
close $file

# Every signal input must show the SoC's antenna check a gate, and every
# output a driver's diffusion. An abstract without them passes any wire that
# the SoC runs to the pin.
#
# FLOW_VIEWS_DROP_DRIVER plants the fault of views-diffusion-test. The output
# that it names has its driver left out of the sums, and the check below must
# stop the session on it.
set dropped_output [expr { [info exists ::env(FLOW_VIEWS_DROP_DRIVER)] ? $::env(FLOW_VIEWS_DROP_DRIVER) : "" }]
if { $dropped_output ne "" } {
  set dropped [$block findBTerm $dropped_output]
  if { $dropped eq "NULL" || [$dropped getIoType] ne "OUTPUT" } {
    error "views: FLOW_VIEWS_DROP_DRIVER $dropped_output is not an output port"
  }
}
set pin_antenna {}
set input_gates {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set gate 0.0
  set diffusion 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    if { $name eq $dropped_output && [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      continue
    }
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if { [dict exists $cell_antenna $key/GATE] } {
      set gate [expr { $gate + [dict get $cell_antenna $key/GATE] }]
    }
    if { [dict exists $cell_antenna $key/DIFF] } {
      set diffusion [expr { $diffusion + [dict get $cell_antenna $key/DIFF] }]
    }
  }
  if { [$bterm getIoType] eq "INPUT" } {
    if { $gate == 0 } {
      error "views: input $name reaches no gate of a kit cell, so it would have no ANTENNAGATEAREA"
    }
    lappend input_gates $gate
  }
  if { [$bterm getIoType] eq "OUTPUT" && $diffusion == 0 } {
    error "views: output $name has no kit cell driver, so it would have no ANTENNADIFFAREA"
  }
  dict set pin_antenna $name [list [$bterm getIoType] $gate $diffusion]
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

proc to_um { value } {
  string trimright [string trimright [format %.3f [expr { $value / double($::dbu) }]] 0] .
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }
}

# Rectangles covering the die less the keep-out and less the holes, found
# over vertical slabs between every edge; neighbouring slabs with the same
# free spans are merged.
proc open_area { die keepout holes } {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set edges [list $die_x0 $die_x1 [lindex $keepout 0] [lindex $keepout 2]]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique [lmap x $edges { expr { min(max($x, $die_x0), $die_x1) } }]]

  set slabs {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set blocked {}
    foreach box [concat [list $keepout] $holes] {
      lassign $box bx0 by0 bx1 by1
      if { $bx0 <= $x0 && $x1 <= $bx1 } {
        lappend blocked [list $by0 $by1]
      }
    }
    set spans {}
    set y $die_y0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span by0 by1
      if { $by0 > $y } {
        lappend spans [list $y [expr { min($by0, $die_y1) }]]
      }
      set y [expr { max($y, $by1) }]
    }
    if { $y < $die_y1 } {
      lappend spans [list $y $die_y1]
    }
    if { [llength $slabs] > 0 && [lindex $slabs end 2] eq $spans } {
      lset slabs end 1 $x1
    } else {
      lappend slabs [list $x0 $x1 $spans]
    }
  }

  set rects {}
  foreach slab $slabs {
    lassign $slab x0 x1 spans
    foreach span $spans {
      lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
  return $rects
}

set die_box [$block getDieArea]
set die     [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

# The keep-out is the obstruction that floorplan.tcl draws on every layer.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout [lsort -unique $keepout]
if { [llength $keepout] != 1 } {
  error "views: [llength $keepout] obstruction rectangles in final.odb, one keep-out expected"
}
set keepout [lindex $keepout 0]

# The keep-out's obstructions are removed in this session only, so that
# write_abstract_lef bloats just the layers that the block draws on. Left in,
# they obstruct TopMetal2 over the whole block, where the SoC's straps run.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set lef $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.raw
set file [open $lef.raw r]
set text [read $file]
close $file
file delete $lef.raw
if { ![regexp {\n  OBS\n(.*?)\n  END\n} $text -> bloated] } {
  error "views: write_abstract_lef wrote no OBS section"
}
set obs_layers [regexp -all -inline {LAYER (\S+) ;} $bloated]
set obs_layers [lmap {match layer} $obs_layers { set layer }]
if { "TopMetal2" in $obs_layers } {
  error "views: the block draws on TopMetal2, which belongs to the SoC"
}

# Pins on each layer, and the checks on them
set pins_by_layer {}
set supply_pins {VDD 0 VSS 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [overlaps $rect $keepout] } {
        error "views: pin $name on $layer lies in the keep-out"
      }
      if { [dict exists $supply_pins $name] } {
        if { $layer ne "TopMetal1" } {
          error "views: supply pin $name has a shape on $layer, TopMetal1 expected"
        }
        dict incr supply_pins $name
      }
      dict lappend pins_by_layer $layer $rect
      incr boxes
    }
  }
  if { $boxes == 0 } {
    error "views: port $name has no pin shape"
  }
}
dict for {name count} $supply_pins {
  if { $count == 0 } {
    error "views: supply $name has no TopMetal1 pin"
  }
}

# Each occupied layer is obstructed outside the keep-out, with a hole one
# spacing wide around each pin, so that the SoC's wires and vias can reach
# the pins without touching an obstruction.
set obs_text "  OBS\n"
foreach layer $obs_layers {
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set holes {}
  if { [dict exists $pins_by_layer $layer] } {
    foreach rect [dict get $pins_by_layer $layer] {
      lassign $rect x0 y0 x1 y1
      lappend holes [list [expr { $x0 - $spacing }] [expr { $y0 - $spacing }] \
        [expr { $x1 + $spacing }] [expr { $y1 + $spacing }]]
    }
  }
  append obs_text "    LAYER $layer ;\n"
  foreach rect [open_area $die $keepout $holes] {
    if { [overlaps $rect $keepout] } {
      error "views: obstruction on $layer reaches into the keep-out"
    }
    append obs_text "     RECT  [join [lmap value $rect { to_um $value }]] ;\n"
  }
}
append obs_text "  END\n"

regsub {\n  OBS\n.*?\n  END\n} $text "\n$obs_text" text

dict for {name values} $pin_antenna {
  lassign $values direction gate diffusion
  set header "\n  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n"
  set at [string first $header $text]
  if { $at < 0 } {
    error "views: write_abstract_lef wrote no signal pin $name"
  }
  set lines ""
  if { $diffusion > 0 } {
    append lines [format "    ANTENNADIFFAREA %.4f ;\n" $diffusion]
  }
  if { $gate > 0 } {
    append lines "    ANTENNAMODEL OXIDE1 ;\n" [format "      ANTENNAGATEAREA %.4f ;\n" $gate]
  }
  set text [insert_text $text [expr { $at + [string length $header] }] $lines]
}

set file [open $lef w]
puts -nonewline $file $text
close $file
puts [format "views: %s has antenna data on %d signal pins, gate area %.4f to %.4f um2 on inputs" \
  $lef [dict size $pin_antenna] [tcl::mathfunc::min {*}$input_gates] [tcl::mathfunc::max {*}$input_gates]]
puts "views: $lef obstructs [join $obs_layers {, }] outside the keep-out\
  ([join [lmap value $keepout { to_um $value }]]);\
  supply pins VDD [dict get $supply_pins VDD], VSS [dict get $supply_pins VSS] on TopMetal1"
