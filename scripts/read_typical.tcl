# =============================================================================
# read_typical.tcl : check database at the typical corner
# =============================================================================

set kit_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner    typ_1p20V_25C

read_liberty $kit_dir/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$corner.lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $kit_dir/setRC.tcl

# The placed database has no routing, so its wires are estimated.
if { $::env(CHECK_SPEF) ne "" } {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, [file tail $::env(CHECK_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "CHECK parasitics $parasitics"
