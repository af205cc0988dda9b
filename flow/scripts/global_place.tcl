# ------------------------------------------------------------------------------
# global_place.tcl   Global placement, scan chains and legalization
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design pdn
source $::env(FASTROUTE_TCL)

# ==============================================================================
# Global placement
# ==============================================================================

# The buffers that ABC put in are taken out first. The placer's own timing
# repair puts back what the placed wires need, and taking out some 4,000 of
# them itself cost six of its thirteen minutes.
remove_buffers

# Cells fill a third of the free area. A target density of 0.5 keeps the
# datapath from packing into the middle of the bands, where the first run at
# 0.6 left 2.6% of the routing tiles overflowed.
global_placement -timing_driven -routability_driven -density 0.50 \
  -pad_left 1 -pad_right 1
write_db $build_dir/global_place_cells.odb

# ==============================================================================
# Lock filter fence
# ==============================================================================

# The lock filter runs on the raw PLL output, which has no tree and may carry
# 30 fF. Its registers are fenced just west of the root gate, so that their
# clock wire stays short. The fence is set after global placement, which
# diverged on a region of eleven cells.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set root_gate [sta::sta_to_db_inst [lindex [get_cells -hierarchical *u_root_gate*u_gate] 0]]
set gate_box  [$root_gate getBBox]
set core      [$block getCoreArea]
set site      [expr {round(0.054 * $dbu)}]
set row       [expr {round(0.27 * $dbu)}]
set fence_x1  [expr {[$gate_box xMin] - 19 * $site}]
set fence_x0  [expr {$fence_x1 - 160 * $site}]
set fence_y0  [expr {max([$core yMin], [$gate_box yMin] - 12 * $row)}]
set fence_y1  [expr {min([$core yMax], $fence_y0 + 24 * $row)}]
set filter_region [odb::dbRegion_create $block lock_filter]
$filter_region setRegionType EXCLUSIVE
odb::dbBox_create $filter_region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set filter_group [odb::dbGroup_create $filter_region lock_filter]

set pll_clock [[[$block findInst u_pll] findITerm CLKOUT] getNet]
set filter_count 0
set filter_ties  0
foreach iterm [$pll_clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || $inst eq $root_gate} continue
  $filter_group addInst $inst
  $inst setLocation [expr {($fence_x0 + $fence_x1) / 2}] [expr {($fence_y0 + $fence_y1) / 2}]
  incr filter_count
  # A set or reset pin tied high has a tie cell of its own, which global
  # placement put beside the register's first place. It moves into the
  # fence with its register, or its wire stretches to the fence and breaks
  # the slew limit.
  foreach input [$inst getITerms] {
    set tie_net [$input getNet]
    if {$tie_net eq "NULL" || [$input isOutputSignal] || [$tie_net isSpecial]} continue
    foreach driver [$tie_net getITerms] {
      set tie [$driver getInst]
      if {$tie eq $inst || ![string match TIE* [[$tie getMaster] getName]]} continue
      if {[llength [$tie_net getITerms]] != 2} {
        utl::error FLW 70 "tie net [$tie_net getName] of [$inst getName] has other loads"
      }
      $filter_group addInst $tie
      $tie setLocation [expr {($fence_x0 + $fence_x1) / 2}] [expr {($fence_y0 + $fence_y1) / 2}]
      incr filter_ties
    }
  }
}
utl::report "place: $filter_ties tie cells moved into the fence with their registers"
utl::report [format "place: %d lock filter registers fenced at (%.2f %.2f) to (%.2f %.2f)" $filter_count \
  [expr {$fence_x0 / double($dbu)}] [expr {$fence_y0 / double($dbu)}] \
  [expr {$fence_x1 / double($dbu)}] [expr {$fence_y1 / double($dbu)}]]

# ==============================================================================
# Scan chains, spare cells and legalization
# ==============================================================================

source [file join $scripts_dir scan_stitch.tcl]

# The constraints are checked before the spares, whose flop clocks are tied
# low and would show as unclocked. The spare script checks what they add.
source [file join $scripts_dir check_timing_setup.tcl]
source [file join $scripts_dir spare_cells.tcl]
global_connect

detailed_placement
check_placement -verbose
write_stage global_place_legal

# ==============================================================================
# Checks
# ==============================================================================

foreach net_name {VDD VSS VDDA} {
  check_power_grid -net $net_name -error_file $build_dir/reports/global_place_$net_name.rpt
}

estimate_parasitics -placement
utl::report [format "timing: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
write_stage global_place
