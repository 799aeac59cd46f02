# =============================================================================
# setup.tcl : kit views and stage databases for the flow
# =============================================================================

set design     cotopaxi_unbd
set build_dir  $::env(FLOW_BUILD)
set flow_dir   [file dirname [file normalize [info script]]]
set flow_sdc   $flow_dir/constraints/flow.sdc

set kit_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams      {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

source $flow_dir/buffers.tcl

# Read by the kit's setRC.tcl. Metal1 carries only pin access and the rails.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The SRAMs ship their fast view at -55 C only; cells use -40 C.
define_corners slow fast
read_liberty -corner slow $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# -----------------------------------------------------------------------------
# Stage databases
# -----------------------------------------------------------------------------

proc read_stage { stage } {
  read_db $::build_dir/$stage.odb
  read_sdc $::flow_sdc
  source $::kit_dir/setRC.tcl
}

proc write_stage { stage } {
  write_db $::build_dir/$stage.odb.tmp
  file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
}

# -----------------------------------------------------------------------------
# Scan twins
# -----------------------------------------------------------------------------

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc master_area { master } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }
}

# -----------------------------------------------------------------------------
# Timing reports
# -----------------------------------------------------------------------------

# Appends the named sections to a stage report, in the order given
proc append_timing_report { report sections { hold_count 20 } { fields {slew cap fanout} } } {
  set field_args [expr { [llength $fields] > 0 ? [list -fields $fields] : {} }]
  foreach section $sections {
    switch -- $section {
      setup_ends {
        report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
          -format end >> $report
      }
      hold_ends {
        report_checks -path_delay min -corner fast -group_path_count $hold_count \
          -endpoint_path_count 1 -format end >> $report
      }
      setup_paths {
        report_checks -path_delay max -corner slow {*}$field_args -digits 3 >> $report
      }
      hold_paths {
        report_checks -path_delay min -corner fast {*}$field_args -digits 3 >> $report
      }
      limits {
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
      }
      default {
        error "append_timing_report: no section $section"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Constraint checks
# -----------------------------------------------------------------------------

# Stops the stage on an unconstrained endpoint, which sign-off would fail.
proc stop_on_unconstrained { report } {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set found [utl::redirectStringEnd]
  set file [open $report a]
  puts $file $found
  close $file
  if { [string match "*unconstrained endpoints*" $found] } {
    error "unconstrained endpoints, listed in $report"
  }
}
