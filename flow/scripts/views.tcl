# ------------------------------------------------------------------------------
# views.tcl   Hand-off parasitics and timing model at one corner
# ------------------------------------------------------------------------------

set view_corner  [string toupper $::env(VIEW_CORNER)]
set view_stage   [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set flow_corners [dict get {SS slow TT typical FF fast} $view_corner]
set pll_typical  [string map {_ss.lib _tt.lib} [lsearch -inline $::env(ADDITIONAL_LIBS) *ccu_pll_ss.lib]]
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) \
  [lsearch -inline $::env(ADDITIONAL_LIBS) *fakeram_256x64.lib] $pll_typical]

source [file join [file dirname [info script]] setup.tcl]

set view_dir $build_dir/views
file mkdir $view_dir $build_dir/objects
read_db $build_dir/$view_stage.odb

# ==============================================================================
# Parasitics
# ==============================================================================

# The kit has one set of extraction rules, so the three corners get the same
# parasitics. They are written once a corner to keep the set complete.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/jonquil_ccu_$view_corner.spef
read_spef $view_dir/jonquil_ccu_$view_corner.spef

# ==============================================================================
# Timing model
# ==============================================================================

# The model is written from the functional constraints by name, because the
# flow's SDC_FILE merges both modes with test_mode free. write_timing_model
# adds the clock port's driving cell to every arc, so set_driving_cell is left
# out of a run-time copy.
set function_sdc [file normalize [file join $scripts_dir .. sdc jonquil_ccu_func.sdc]]
set model_sdc    $build_dir/objects/jonquil_ccu_func_model.sdc
set source_file  [open $function_sdc]
set model_file   [open $model_sdc w]
foreach line [split [read $source_file] \n] {
  if {[string match "set_driving_cell *" $line]} continue
  puts $model_file $line
}
close $source_file
close $model_file

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $model_sdc]
set misses [regexp -all -inline -line {^.*not found.*$} $sdc_log]
if {[llength $misses]} {
  foreach line $misses { puts $line }
  utl::error FLW 20 "[llength $misses] constraints match nothing"
}

# The budgets ask for clock arrivals while the constraints are read, after
# which the timer keeps each net's reduced load. The parasitics are read again
# so that the port loads set before that reach the nets.
read_spef $view_dir/jonquil_ccu_$view_corner.spef

write_timing_model -library_name jonquil_ccu_$view_corner -cell_name jonquil_ccu \
  $view_dir/jonquil_ccu_$view_corner.lib
