# =============================================================================
# flat_timing.tcl : shell port timing, flat or through the timing model
# =============================================================================

set view      $::env(FLAT_VIEW)
set corner    $::env(FLAT_CORNER)
set views_dir $::env(VIEWS)
set shell_dir $::env(SHELL_BUILD)
set build_dir $::env(FLAT_BUILD)
set kit_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set design    cotopaxi_unbd

if { $view ni {flat model} || $corner ni {slow fast} } {
  error "flat_timing: FLAT_VIEW must be flat or model and FLAT_CORNER slow or fast"
}
set record_file $build_dir/${corner}_$view.txt
file delete $record_file

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

set kit_corner  [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit_dir/lib/sg13g2_stdcell_$kit_corner.lib

if { $view eq "flat" } {
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
  }
  read_verilog $views_dir/$design.v
} else {
  # flat-check-test names a copy with a planted fault in FLAT_MODEL
  set model_file [expr { [info exists ::env(FLAT_MODEL)] && $::env(FLAT_MODEL) ne "" ?
    $::env(FLAT_MODEL) : "$views_dir/${design}_$corner.lib" }]
  read_liberty $model_file
}
read_verilog $shell_dir/shell.v
link_design cotopaxi_shell

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The shell's nominal SPEF is scaled to the corner as the block's views are
# (flow/extract.tcl), and the block's SPEF goes under its instance.
source [file join [file dirname [file normalize [info script]]] .. flow extract.tcl]
set scale [dict get $::extract_scales $corner]
set file [open $build_dir/shell.spef r]
set text [read $file]
close $file
if { [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1 } {
  error "flat_timing: $build_dir/shell.spef has no line *C_UNIT 1 PF"
}
set shell_spef $build_dir/shell_$corner.spef
set file [open $shell_spef w]
puts -nonewline $file $text
close $file
read_spef $shell_spef
if { $view eq "flat" } {
  read_spef -path u_unbd $views_dir/${design}_$corner.spef
}

# Only the clock tree's dummy loads, which drive no net, and the supplies
# may go without parasitics. Anything else means a SPEF was not read.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] || $name in {VDD VSS} || [string match */clkload* $name] } {
    continue
  }
  lappend unannotated $name
}
if { [llength $unannotated] > 0 } {
  error "flat_timing: [llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The clocks of the block's functional SDC, on the shell's clock ports
set file [open $views_dir/${design}_func.sdc r]
set sdc [read $file]
close $file
set clocks {}
foreach {match name period} [regexp -all -inline {create_clock -name (\w+) -period ([0-9.]+)} $sdc] {
  create_clock -name $name -period $period [get_ports $name]
  lappend clocks $name
}
if { [lsort $clocks] ne {core_clk fabric_clk} } {
  error "flat_timing: clocks {$clocks} in ${design}_func.sdc, core_clk and fabric_clk expected"
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group fabric_clk

# -----------------------------------------------------------------------------
# Ports and exceptions
# -----------------------------------------------------------------------------

# No derate and no uncertainty. write_timing_model sets the derates aside
# while it builds the model, so its check arcs hold none, and uncertainty
# would add the same amount to both views.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input"]
set_load 0.020 [get_ports -filter "direction == output"]

# The resets are timed as synchronous inputs, with no hold check as in the
# block. The model's reset arcs are setup arcs from the clock pin, with the
# clock insertion delay taken off, so the block's max delay that ignores
# clock latency would make them optimistic by that delay.
set resets [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from $resets

set inputs  {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $name in {VDD VSS} || $name in $clocks } {
    continue
  }
  if { $direction eq "input" } {
    lappend inputs $port
  } elseif { $direction eq "output" } {
    lappend outputs $port
  } else {
    error "flat_timing: port $name is $direction"
  }
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

set records [open $record_file.part w]
puts $records "session $view $corner"

proc buffer_pin { port side } {
  set pin [get_pins -quiet port_buffer_[regsub -all {[\[\]]} [get_full_name $port] _]/$side]
  if { [llength $pin] != 1 } {
    error "flat_timing: no port buffer pin $side for [get_full_name $port]"
  }
  return $pin
}

# The worst path of each group, the worst of them first
proc worst_path { args } {
  lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0
}

# Arrival of a rise or fall at a pin, in ns
proc arrival { pin transition delay } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $transition $delay]
  if { $path eq "NULL" || $path eq "" } {
    error "flat_timing: no $transition arrival at [get_full_name $pin]"
  }
  expr { [$path arrival] * 1e9 }
}

proc transition { mark } {
  dict get {^ rise v fall} $mark
}

foreach port [concat [get_ports $clocks] $inputs] {
  puts $records "port [get_full_name $port] input"
  puts $records "slew [get_full_name $port] [format %.4f [get_property [buffer_pin $port X] slew_max]]"
}
foreach port $outputs {
  buffer_pin $port A
  puts $records "port [get_full_name $port] output"
}

# Every figure is taken at the port buffer's pin on the block side, against
# the rising clock at the clock port buffer's output, so that the buffers'
# delays into the block's pins are left out. The buffers do not invert.
sta::worst_slack_cmd max
foreach clock $clocks {
  set clock_arrival($clock) [arrival [buffer_pin [get_ports $clock] X] rise max]
}

# Inputs: with a zero input delay at the shell's port, the required time
# at the buffer's output is its arrival plus the setup slack, or less the
# hold slack.
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $inputs
}
foreach port $inputs {
  set pin [buffer_pin $port X]
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set setup [worst_path -from $port -to [get_clocks $clock] -path_delay max]
    if { $setup ne "" } {
      set edge [transition [[[$setup path] start_path] edge]]
      set required [expr { [arrival $pin $edge max] + [$setup slack] * 1e9 }]
      puts $records [format "setup %s %s %.4f %s" [get_full_name $port] $clock \
        [expr { $period + $clock_arrival($clock) - $required }] [get_full_name [$setup pin]]]
    }
    set hold [worst_path -from $port -to [get_clocks $clock] -path_delay min]
    if { $hold ne "" } {
      set edge [transition [[[$hold path] start_path] edge]]
      set required [expr { [arrival $pin $edge min] - [$hold slack] * 1e9 }]
      puts $records [format "hold %s %s %.4f %s" [get_full_name $port] $clock \
        [expr { $required - $clock_arrival($clock) }] [get_full_name [$hold pin]]]
    }
  }
}

# Outputs: arrival at the buffer's input, late and early
foreach clock $clocks {
  unset_input_delay -clock $clock $inputs
  set_output_delay 0 -clock $clock -add_delay $outputs
}
foreach port $outputs {
  set pin [buffer_pin $port A]
  foreach clock $clocks {
    foreach {figure delay} {late max early min} {
      set path [worst_path -from [get_clocks $clock] -to $port -path_delay $delay]
      if { $path ne "" } {
        set edge [transition [$path end_transition]]
        puts $records [format "%s %s %s %.4f" $figure [get_full_name $port] $clock \
          [expr { [arrival $pin $edge $delay] - $clock_arrival($clock) }]]
      }
    }
  }
}

puts $records "end $view $corner"
close $records
file rename -force $record_file.part $record_file
puts "flat_timing: $record_file written, [llength $inputs] inputs and [llength $outputs] outputs"
