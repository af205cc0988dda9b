# ------------------------------------------------------------------------------
# finish.tcl   Fill, final checks, final database and GDS
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design 5_route_cut

# ==============================================================================
# Fill
# ==============================================================================

# Every row is filled, since sign-off traces each n-well to a tap through the
# fill. Decaps are left out so that no new M1 shape meets a routed wire.
set fill_cells [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==============================================================================
# Final checks
# ==============================================================================

# A net that keeps a port's name without carrying that port would be merged
# with the port by the netlist writer, so it is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} { $net rename [$bterm getName]_inner }
}

foreach net_name {VDD VSS VDDA} {
  check_power_grid -net $net_name -error_file $build_dir/reports/6_final_grid_$net_name.rpt
}
check_antennas -report_file $build_dir/reports/6_final_antenna.rpt

# ==============================================================================
# Final database, netlist and DEF
# ==============================================================================

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
file copy -force $::env(SDC_FILE) $build_dir/6_final.sdc

# ==============================================================================
# Timing on extracted parasitics
# ==============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
set report_stage final
source [file join $scripts_dir timing_report.tcl]

# ==============================================================================
# GDS and picture
# ==============================================================================

set ::env(STAGE) 6_final
exec $::env(PYTHON_EXE) [file join $scripts_dir stream_gds.py] >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) [file join $scripts_dir final_image.py] \
  $build_dir/6_final.gds $build_dir/final.png >@ stdout 2>@ stderr
