# ------------------------------------------------------------------------------
# route_detail.tcl   Detailed routing of the global-route database
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design 5_1_grt
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7

# The global-route stage leaves its guides in the database.
if {![grt::have_routes]} { utl::error FLW 20 "5_1_grt has no global routes" }

# ==============================================================================
# Detailed route
# ==============================================================================

set_thread_count 8
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
  -output_maze $build_dir/reports/5_route_maze.log \
  -drc_report_iter_step 1 -verbose 1
set_thread_count $::env(NUM_CORES)

check_antennas -report_file $build_dir/reports/5_route_antenna.rpt
write_db $build_dir/5_route.odb
file copy -force $::env(SDC_FILE) $build_dir/5_route.sdc

# ==============================================================================
# Timing on extracted parasitics
# ==============================================================================

# The extraction drops the router's patches in memory, so it runs only after
# the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_route.spef
read_spef -corner slow $build_dir/5_route.spef
read_spef -corner fast $build_dir/5_route.spef
set report_stage route
source [file join $scripts_dir timing_report.tcl]
