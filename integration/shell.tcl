# =============================================================================
# shell.tcl : cotopaxi_unbd hardened in a minimal top
# =============================================================================

set build_dir $::env(SHELL_BUILD)
set views_dir $::env(VIEWS)
set kit_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set block     cotopaxi_unbd

source [file join [file dirname [file normalize [info script]]] .. flow buffers.tcl]

# -----------------------------------------------------------------------------
# Views and netlist
# -----------------------------------------------------------------------------

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $views_dir/$block.lef
read_verilog $build_dir/cotopaxi_shell_synth.v
link_design cotopaxi_shell

set db    [ord::get_db]
set top   [ord::get_db_block]
set dbu   [$top getDbUnitsPerMicron]
set macro [$db findMaster $block]
if { $macro eq "NULL" || [$macro getType] ne "BLOCK" } {
  error "shell: $views_dir/$block.lef holds no BLOCK macro $block"
}

proc um { value } {
  expr { double($value) / $::dbu }
}

proc dbu { value } {
  expr { round($value * $::dbu) }
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The block's origin sits on a multiple of 3.36 um in x (Metal2 and Metal4
# tracks, placement sites) and 30.24 um in y (Metal3 and Metal5 tracks,
# rows), so its pins keep the track offsets that they had in the block.
set margin       80.0
set block_x      [expr { ceil($margin / 3.36) * 3.36 }]
set block_y      [expr { ceil($margin / 30.24) * 30.24 }]
set block_width  [um [$macro getWidth]]
set block_height [um [$macro getHeight]]
set die_width    [expr { 2 * $block_x + $block_width }]
set die_height   [expr { 2 * $block_y + $block_height }]

# The core starts a whole number of rows and sites below the block, with
# room outside it for the supply ring.
set core_x [expr { $block_x - 126 * 0.48 }]
set core_y [expr { $block_y - 19 * 3.78 }]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr { $die_width - $core_x }] [expr { $die_height - $core_y }]]
source $kit_dir/make_tracks.tcl

set unbd [$top findInst u_unbd]
$unbd setOrient R0
$unbd setLocation [dbu $block_x] [dbu $block_y]
$unbd setPlacementStatus FIRM
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

puts [format "shell: die %.2f x %.2f um, u_unbd at (%.2f, %.2f)" \
  $die_width $die_height $block_x $block_y]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Each top port faces its block pin on the same die edge, on the pin's
# layer. The block has pins only on its west (Metal3) and south (Metal2)
# edges.
set port_sides {}
foreach mterm [$macro getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$mterm getName]
  set shapes [lindex [$mterm getMPins] 0]
  set box [lindex [$shapes getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if { $x0 == 0 && $layer eq "Metal3" } {
    place_pin -pin_name $name -layer Metal3 -pin_size [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]] \
      -location [list [expr { ($x1 - $x0) / 2 }] [expr { $block_y + ($y0 + $y1) / 2 }]] \
      -force_to_die_boundary -placed_status
    dict set port_sides $name west
  } elseif { $y0 == 0 && $layer eq "Metal2" } {
    place_pin -pin_name $name -layer Metal2 -pin_size [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]] \
      -location [list [expr { $block_x + ($x0 + $x1) / 2 }] [expr { ($y1 - $y0) / 2 }]] \
      -force_to_die_boundary -placed_status
    dict set port_sides $name south
  } else {
    error "shell: block pin $name on $layer at ($x0, $y0) is on neither the west nor the south edge"
  }
}
if { [dict size $port_sides] != [llength [$top getBTerms]] } {
  error "shell: [dict size $port_sides] block pins for [llength [$top getBTerms]] top ports"
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Sign-off wants a buffer at every port. Each buffer is placed halfway
# between the port and the block pin; the block side gets a new net.
set buffer_cell   sg13g2_buf_4
set buffer_master [$db findMaster $buffer_cell]
set buffer_width  [um [$buffer_master getWidth]]

foreach bterm [$top getBTerms] {
  set name  [$bterm getName]
  set net   [$bterm getNet]
  set label [regsub -all {[\[\]]} $name _]
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if { [dict get $port_sides $name] eq "west" } {
    set x [expr { $block_x / 2 }]
    set y [expr { [um [$box yMin]] - 1.89 }]
  } else {
    set x [expr { [um [$box xMin]] - $buffer_width / 2 }]
    set y [expr { $block_y / 2 }]
  }
  set side [expr { [$bterm getIoType] eq "INPUT" ? "X" : "A" }]
  buffer_pins $top $buffer_cell port_buffer_$label ${label}_block $net [list [$unbd findITerm $name]] \
    [dbu $x] [dbu $y] $side
}

detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The shell's own grid: a ring, rails for the port buffers and straps on
# both top metals, with the TopMetal2 straps as the supply pins.
define_pdn_grid -name shell -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid shell -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid shell -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid shell -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid shell -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid shell -layers {Metal1 TopMetal1}
add_pdn_connect -grid shell -layers {TopMetal1 TopMetal2}

# The block brings its own grid up to TopMetal1 straps, which the shell's
# TopMetal2 straps cross. Vias at the crossings are all it needs.
define_pdn_grid -name block -macro -instances u_unbd -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

pdngen

foreach inst [$top getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      error "shell: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5, as in the block.
set_routing_layers -signal Metal2-Metal5
global_route -verbose
detailed_route -output_drc $build_dir/shell_route_drc.rpt -verbose 0

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

write_db      $build_dir/shell.odb
write_def     $build_dir/shell.def
write_verilog $build_dir/shell.v
puts "shell: wrote shell.odb, shell.def and shell.v in $build_dir"
