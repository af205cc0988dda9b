# ------------------------------------------------------------------------------
# views_sdc.tcl   Standalone constraints of one mode at one corner
# ------------------------------------------------------------------------------

set view_corner  [string toupper $::env(VIEW_CORNER)]
set view_mode    $::env(VIEW_MODE)
set view_stage   [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set flow_corners [dict get {SS slow TT typical FF fast} $view_corner]
set pll_typical  [string map {_ss.lib _tt.lib} [lsearch -inline $::env(ADDITIONAL_LIBS) *ccu_pll_ss.lib]]
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) \
  [lsearch -inline $::env(ADDITIONAL_LIBS) *fakeram_256x64.lib] $pll_typical]

source [file join [file dirname [info script]] setup.tcl]

set view_dir $build_dir/views
read_db $build_dir/$view_stage.odb
read_spef $view_dir/jonquil_ccu_$view_corner.spef

# ==============================================================================
# Mode constraints
# ==============================================================================

# The mode file places each port budget at the register nearest the mean clock
# arrival, which it finds with the parasitics loaded. The register can differ
# from corner to corner, so each corner gets its own file.
set mode_sdc [file normalize [file join $scripts_dir .. sdc jonquil_ccu_$view_mode.sdc]]
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $mode_sdc]
set misses [regexp -all -inline -line {^.*not found.*$} $sdc_log]
if {[llength $misses]} {
  foreach line $misses { puts $line }
  utl::error FLW 21 "[llength $misses] constraints match nothing"
}

# ==============================================================================
# Resolved constraints
# ==============================================================================

# write_sdc gives every budget with its reference register, so the file needs
# neither the procedures that the mode file sources nor a clock arrival query.
set view_sdc $view_dir/jonquil_ccu_${view_mode}_$view_corner.sdc
write_sdc -no_timestamp -digits 3 $view_sdc
utl::report "views: $view_sdc"
