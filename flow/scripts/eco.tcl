# ------------------------------------------------------------------------------
# eco.tcl   Timing and slew repair on the routed database
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design 6_final
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# ==============================================================================
# Parasitics
# ==============================================================================

# The session reads parasitics and never extracts them, because extraction
# drops the router's patches in memory and the incremental route then starts
# from a damaged layout. Sign-off's own are read when ECO_SIGNOFF_DIR names
# a sign-off run of this database, else those that the finish stage wrote.
set spef_slow $build_dir/6_final.spef
set spef_fast $build_dir/6_final.spef
if {[info exists ::env(ECO_SIGNOFF_DIR)]} {
  set spef_slow $::env(ECO_SIGNOFF_DIR)/parasitics/SS.spef
  set spef_fast $::env(ECO_SIGNOFF_DIR)/parasitics/FF.spef
}
utl::report "eco: parasitics from $spef_slow and $spef_fast"
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
set report_stage eco_start
source [file join $scripts_dir timing_report.tcl]

# ==============================================================================
# What is left to fix
# ==============================================================================

set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack  [sta::worst_slack_scene [sta::find_scene fast] min]

# scan_en and test_mode are constants in both modes, so no repair buffers
# them, although their slew reaches 2.5 ns and spreads into the clock root
# mux. They are freed from case analysis while electrical rules are checked
# and repaired.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
tee -variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical_misses [regexp -all -line {VIOLATED} $electrical]
set_case_analysis 0 $test_controls
utl::report [format "eco: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout misses" \
  [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}] $electrical_misses]

# Nets left with router violations
set drc_file $build_dir/reports/5_route_drc.rpt
if {![file exists $drc_file]} { utl::error FLW 60 "no router report $drc_file" }
set drc_stream [open $drc_file]
set drc_nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $drc_stream]]]
close $drc_stream
set drc_nets [lmap name $drc_nets {string range $name 4 end}]
utl::report "eco: [llength $drc_nets] nets with router violations: $drc_nets"

# Lock filter on the raw PLL output. The placer can pull these registers far
# from the PLL, and their net has no tree, so the slew at their clock pins then
# breaks the limit. Any of them more than 20 um from the root gate, which sits
# at the PLL output, moves beside it.
set dbu       [$block getDbUnitsPerMicron]
set pll_net   [[[$block findInst u_pll] findITerm CLKOUT] getNet]
set root_gate [$block findInst u_clock_root.u_root_gate.u_gate]
lassign [$root_gate getLocation] gate_x gate_y
set filter {}
foreach iterm [$pll_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$inst getName] eq [$root_gate getName]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 20 * $dbu} { lappend filter $inst }
}
utl::report "eco: [llength $filter] lock filter registers far from the root gate"

if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical_misses == 0 && ![llength $drc_nets] && ![llength $filter]} {
  utl::report "eco: nothing to fix, the final database is kept as it is"
  write_db $build_dir/6_eco.odb
  write_def $build_dir/6_eco.def
  write_verilog $build_dir/6_eco.v
  file copy -force $build_dir/6_final.gds $build_dir/6_eco.gds
  file copy -force $build_dir/6_final.spef $build_dir/6_eco.spef
  return
}

# ==============================================================================
# Repair
# ==============================================================================

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

foreach inst $filter {
  $inst setLocation [expr {$gate_x - round(8.0 * $dbu)}] $gate_y
}
utl::report "eco: [llength $filter] lock filter registers moved beside the root gate"
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL */HB*_ASAP7_75t_L */HB*_ASAP7_75t_SL}]
set delay_cells  [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_dont_use $fast_buffers
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 5
unset_dont_use $fast_buffers
set_dont_use $::env(DONT_USE_CELLS)

# repair_timing leaves a few hold endpoints in every round. Each one with
# enough setup slack gets a delay cell right at its pin.
# Register data pins left with a hold miss are read from the pins' own
# slacks, since the path objects of find_timing_paths crash get_property once
# repair_timing has changed the netlist. A delay cell goes only where setup
# has 60 ps to spare.
set hold_pins {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack >= 0 || [get_property $pin slack_max] < 60} continue
  lappend hold_pins [get_full_name $pin]
}
set mended 0
foreach pin_name $hold_pins {
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $pin_name] \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  incr mended
}
utl::report "eco: $mended delay cells at hold endpoints"

# Only new and resized cells may move, so the cells left alone are locked
# while the placement is legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] || $inst in $filter} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
utl::report "eco: [llength $changed] cells added or resized"

# Nets whose pins were added, resized or moved lose their wires and are
# routed again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The doubled width of the trunk rule leaves a notched M4 shape at the via
# stack of a trunk buffer, which the router cannot mend (Rect Only). A net with
# router violations is routed again without its non-default rule.
foreach name $drc_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 61 "router report names unknown net $name" }
  $net setNonDefaultRule NULL
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set touched $name $net
}
utl::report "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/reports/6_eco_congestion.rpt

set_thread_count 8
detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)

set fill_cells [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/6_eco_antenna.rpt

# ==============================================================================
# ECO database, GDS and timing
# ==============================================================================

write_db $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
write_verilog $build_dir/6_eco.v
set ::env(STAGE) 6_eco
exec $::env(PYTHON_EXE) [file join $scripts_dir stream_gds.py] >@ stdout 2>@ stderr

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_eco.spef
read_spef -corner slow $build_dir/6_eco.spef
read_spef -corner fast $build_dir/6_eco.spef
set report_stage eco
source [file join $scripts_dir timing_report.tcl]
