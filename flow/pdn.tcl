# =============================================================================
# pdn.tcl : power grid
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Metal1 rails reach the vertical TopMetal1 straps through via stacks. The
# TopMetal1 straps are the block's supply pins; TopMetal2 belongs to the SoC.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Horizontal Metal5 straps tie the TopMetal1 straps together across the
# core. In the grid above they blocked the rails' via stacks within about
# 7 um and pdngen stopped with PDN-0179, so they form a second grid that
# joins TopMetal1 only. Each strap is centred on a rail of its own net
# (VSS on every fourteenth row edge, VDD one row higher), so the stacks of
# the rails beneath it pass through metal of their own net. The first pair
# starts two rows up, since a strap on the core's lower edge was cut in half
# and its TopVia1 cuts broke TV1.a (run route-01).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 2.0 -spacing 1.78 -pitch 52.92 -offset 7.56
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# Horizontal Metal5 straps cross the SRAMs' Metal4 pins (VDD!, VDDARRAY!,
# VSS!) and meet the TopMetal1 straps. VDD! spans only the 39 um next to the
# pin edge, so a 15 um pitch crosses it at least twice.
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Every supply pin is on a net here. The grid's connectivity is checked after
# placement, since check_power_grid reads unplaced cells' pins at the origin.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      error "pdn: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# A mesh strap that the core edge cuts carries TopVia1 cuts that overlap and
# break TV1.a (run trial-15, at the top edge), so a strap under 2 um high
# stops the stage.
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "Metal5" } {
        continue
      }
      set length [expr { ([$box xMax] - [$box xMin]) / double($dbu) }]
      set height [expr { ([$box yMax] - [$box yMin]) / double($dbu) }]
      if { $length > 20.0 && $height < 1.999 } {
        error [format "pdn: %s Metal5 strap %.3f um high at y %.3f um, cut by the core edge" \
          $net $height [expr { [$box yMin] / double($dbu) }]]
      }
    }
  }
}

write_stage pdn
