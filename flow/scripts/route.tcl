# ------------------------------------------------------------------------------
# route.tcl   Global routing on M2 to M7 and repair at global route
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design 4_cts
source $::env(FASTROUTE_TCL)

# Signals stay on M7 and below. M1 carries the cell pins and rails, so routing
# starts on M2 and the router reaches M1 pins through pin access.
set_routing_layers -signal M2-M7 -clock M4-M7

# ==============================================================================
# Global route
# ==============================================================================

# global_route stops with an error while any overflow is left, so detailed
# routing only ever starts from a clean global route.
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/reports/5_route_congestion.rpt

# ==============================================================================
# Timing at global route
# ==============================================================================

estimate_parasitics -global_routing
set report_stage grt
source [file join $scripts_dir timing_report.tcl]

# Repair only what global routing shows, then patch the routes of the cells
# that moved. Hold is repaired whenever less than 8 ps is left, since the
# fast corner lost a few picoseconds more between global route and the
# extracted layout in the first full run.
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack  [sta::worst_slack_scene [sta::find_scene fast] min]
if {$setup_slack < 0 || $hold_slack < 8e-12} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
  }
  if {$hold_slack < 8e-12} {
    # Hold buffers from RVT, delay cells freed
    set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL */HB*_ASAP7_75t_L */HB*_ASAP7_75t_SL}]
    set delay_cells  [get_lib_cells */HB*xp67_ASAP7_75t_R]
    set_dont_use $fast_buffers
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 8 -setup_margin 0 -max_buffer_percent 20
    unset_dont_use $fast_buffers
    set_dont_use $::env(DONT_USE_CELLS)
    source [file join $scripts_dir mend_hold.tcl]
    mend_hold 8 10 grt_hold
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  set report_stage grt_repair
  source [file join $scripts_dir timing_report.tcl]
}
# The guides stay in the database, where detailed routing reads them.
global_connect
write_guides $build_dir/5_route.guide
write_db $build_dir/5_1_grt.odb

