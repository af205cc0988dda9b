# ------------------------------------------------------------------------------
# views_check_sdc.tcl   Standalone constraints read on the hand-off netlist
# ------------------------------------------------------------------------------

set view_corner  [string toupper $::env(VIEW_CORNER)]
set view_mode    $::env(VIEW_MODE)
set flow_corners [dict get {SS slow TT typical FF fast} $view_corner]
set pll_typical  [string map {_ss.lib _tt.lib} [lsearch -inline $::env(ADDITIONAL_LIBS) *ccu_pll_ss.lib]]
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) \
  [lsearch -inline $::env(ADDITIONAL_LIBS) *fakeram_256x64.lib] $pll_typical]

source [file join [file dirname [info script]] setup.tcl]

set view_dir $::env(VIEW_DIR)
set view_sdc $view_dir/jonquil_ccu_${view_mode}_$view_corner.sdc

# ==============================================================================
# Hand-off netlist and parasitics
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $view_dir/jonquil_ccu.v
link_design jonquil_ccu
read_spef $view_dir/jonquil_ccu_$view_corner.spef

# ==============================================================================
# Constraints
# ==============================================================================

# Every command must be a plain constraint, with no procedure call or
# variable left from the mode file.
set sdc_file [open $view_sdc]
set sdc_text [string map [list \\\n { }] [read $sdc_file]]
close $sdc_file
foreach line [split $sdc_text \n] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command eq "" || [string match #* $command]} continue
  if {![regexp {^(current_design|create_clock|create_generated_clock|group_path|set_[a-z_]+)$} $command]} {
    utl::error FLW 30 "$view_sdc uses $command"
  }
  regsub -all {\{[^{}]*\}} $line {} bare
  if {[string match {*$*} $bare]} { utl::error FLW 33 "$view_sdc uses a variable: $line" }
}

# Any message from the reader fails the check, a warning included.
tee -variable sdc_log [list read_sdc $view_sdc]
set messages [regexp -all -inline -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_log]
if {[llength $messages]} {
  foreach line $messages { puts $line }
  utl::error FLW 31 "$view_sdc gives [llength $messages] messages"
}

set clocks [llength [all_clocks]]
if {$clocks == 0} { utl::error FLW 32 "$view_sdc defines no clock" }
utl::report [format "views: %s reads clean, %d clocks, worst setup %.1f ps, worst hold %.1f ps" \
  [file tail $view_sdc] $clocks \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
