# ------------------------------------------------------------------------------
# eco.tcl   Timing and electrical repair on the routed database
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design 6_final
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set masters_final [dict create]
foreach inst [$block getInsts] { dict set masters_final [$inst getName] [[$inst getMaster] getName] }

# ==============================================================================
# Parasitics
# ==============================================================================

# The session reads the finish stage's parasitics and never extracts them,
# because extraction drops the router's patches in memory and the incremental
# route then starts from a damaged layout.
set spef_final $build_dir/6_final.spef
utl::report "eco: parasitics from $spef_final"
read_spef -corner slow $spef_final
read_spef -corner fast $spef_final
set report_stage eco_start
source [file join $scripts_dir timing_report.tcl]

# ==============================================================================
# What is left to fix
# ==============================================================================

source [file join $scripts_dir vt_repair.tcl]
set setup_slack [vt_setup_wns]
set hold_slack  [vt_hold_wns]
tee -variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical_misses [regexp -all -line {VIOLATED} $electrical]
utl::report [format "eco: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout misses" \
  $setup_slack $hold_slack $electrical_misses]

# Nets that the router report names
set drc_file $build_dir/reports/5_route_drc.rpt
if {![file exists $drc_file]} { utl::error FLW 60 "no router report $drc_file" }
set drc_stream [open $drc_file]
set drc_nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $drc_stream]]]
close $drc_stream
set drc_nets [lmap name $drc_nets {string range $name 4 end}]
utl::report "eco: [llength $drc_nets] nets with router violations: $drc_nets"

# ==============================================================================
# Threshold-voltage repair
# ==============================================================================

# Hold is repaired towards 5 ps and must reach 3 ps, the margin of the
# repair itself, since sign-off's own extraction read the fast corner 2 ps
# worse than this session in the closure run. The SRAM pair drivers are
# trimmed on the extracted clock wires: this measure reads about 3.5 ps less
# than the clock report, whose window is 20 to 40 ps.
set vt_swaps 0
if {$hold_slack < 5.0} {
  vt_hold 5.0 10.0
}
vt_sram_offsets 21.0 34.0 3.0 10.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [dict get $masters_final $name]} { incr vt_swaps }
}
set setup_slack [vt_setup_wns]
set hold_slack  [vt_hold_wns]
tee -variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical_misses [regexp -all -line {VIOLATED} $electrical]
utl::report [format "eco: after %d swaps, setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout misses" \
  $vt_swaps $setup_slack $hold_slack $electrical_misses]

# The routed wires stand when the swaps were enough: the database, its GDS
# and parasitics are written without any placement or routing step.
if {$setup_slack >= 0 && $hold_slack >= 3.0 && $electrical_misses == 0 && ![llength $drc_nets]} {
  if {!$vt_swaps} {
    utl::report "eco: nothing to fix, the final database is kept as it is"
    write_db $build_dir/6_eco.odb
    write_def $build_dir/6_eco.def
    write_verilog $build_dir/6_eco.v
    file copy -force $::env(SDC_FILE) $build_dir/6_eco.sdc
    file copy -force $build_dir/6_final.gds $build_dir/6_eco.gds
    file copy -force $build_dir/6_final.spef $build_dir/6_eco.spef
    exit 0
  }
  utl::report "eco: $vt_swaps threshold-voltage swaps, no cell moved and no wire changed"
  write_db $build_dir/6_eco.odb
  write_def $build_dir/6_eco.def
  write_verilog $build_dir/6_eco.v
  file copy -force $::env(SDC_FILE) $build_dir/6_eco.sdc
  set ::env(STAGE) 6_eco
  exec $::env(PYTHON_EXE) [file join $scripts_dir stream_gds.py] >@ stdout 2>@ stderr
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build_dir/6_eco.spef
  read_spef -corner slow $build_dir/6_eco.spef
  read_spef -corner fast $build_dir/6_eco.spef
  set report_stage eco
  source [file join $scripts_dir timing_report.tcl]
  exit 0
}

# ==============================================================================
# Repair
# ==============================================================================

set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }

remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}

# Hold buffers from RVT, delay cells freed
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL */HB*_ASAP7_75t_L */HB*_ASAP7_75t_SL}]
set delay_cells  [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_dont_use $fast_buffers
unset_dont_use $delay_cells
# Setup keeps 10 ps in hand, because the new buffers' nets are estimated,
# not extracted. A trial with none left -5.8 ps on a handshake port path.
repair_timing -hold -hold_margin 3 -setup_margin 10 -max_buffer_percent 5
unset_dont_use $fast_buffers
set_dont_use $::env(DONT_USE_CELLS)

# repair_timing leaves a few hold endpoints in every round, where its one
# hold buffer would break setup. They get graded delay cells.
source [file join $scripts_dir mend_hold.tcl]
mend_hold 3 10 eco_hold

# ==============================================================================
# Legalization
# ==============================================================================

# Only new and resized cells may move, so the cells left alone are locked
# while the placement is legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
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

# ==============================================================================
# Nets routed again
# ==============================================================================

# A net is routed again when it reaches a new or resized cell, when its pin
# count changed, or when the router report names it.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach name $drc_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 61 "router report names unknown net $name" }
  dict set touched $name $net
}

# Outlines of the new and resized cells, 0.1 um wider at each side and
# 0.02 um taller, hashed into 2 um bins
set bin    2000
set halo_x 100
set halo_y 20
set cell_bins [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend cell_bins $bx,$by [list $x1 $y1 $x2 $y2]
    }
  }
}

proc overlaps_changed_cell {x1 y1 x2 y2} {
  global bin cell_bins
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $cell_bins $bx,$by]} continue
      foreach box [dict get $cell_bins $bx,$by] {
        lassign $box cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} { return 1 }
      }
    }
  }
  return 0
}

# The wires of every other net are held as special wiring while the router
# runs. A routed database otherwise makes the router take its first three
# passes as incremental ones: each one walks every tile of the die with every
# net loaded, as long and as large as a full route, and cannot move the old
# wires that block a new cell's pins. A net whose M1, V1 or M2 shapes lie on
# or beside a new or resized cell is routed again instead, since those shapes
# take that cell's pin access. The held nets' own wires are detached while the
# router runs, because it clears the wires of every net when it writes back.
set pin_layers [list [[$block getTech] findLayer M1] [[$block getTech] findLayer M2]]
set path_itr   [odb::new_dbWirePathItr]
set wire_path  [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

proc wire_shapes {net} {
  global path_itr wire_path path_shape
  set shapes {}
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lappend shapes [list via $via [$via getBottomLayer] $box {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape getTechLayer] $box]
      }
    }
  }
  return $shapes
}

set near_cells 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 2] ni $pin_layers} continue
    if {[overlaps_changed_cell {*}[lindex $shape 3]]} {
      dict set touched [$net getName] $net
      incr near_cells
      break
    }
  }
}
utl::report "eco: $near_cells nets with M1, V1 or M2 shapes on or beside new cells"

# A cell's pin access is chosen for all its pins together. When only some of
# its nets were routed again, the new access of one pin could sit against the
# held wire of the next: in the second closure run, four end-of-line markers
# that the router could not clear lay between pins A and B of one cell, on a
# routed and a held net. Every other signal net on a cell of a routed net is
# therefore routed again too, except clock nets and nets of more than 12 pins,
# whose wires are left as they are.
set siblings 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set sibling [$other getNet]
      if {$sibling eq "NULL" || [$sibling isSpecial]} continue
      if {[dict exists $touched [$sibling getName]]} continue
      if {[$sibling getSigType] ne "SIGNAL" || [llength [$sibling getITerms]] > 12} continue
      if {[$sibling getWire] eq "NULL"} continue
      dict set touched [$sibling getName] $sibling
      incr siblings
    }
  }
}
utl::report "eco: $siblings more nets on the cells of those nets"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/6_eco_congestion.rpt

# Held nets as special wiring. Their guides are kept aside, for a net that
# the check below sends back to the router.
proc hold_net {net} {
  global held held_guides
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via layer box x y
      odb::dbSBox_create $special_wire $via $x $y IOWIRE
    } else {
      lassign $shape kind layer layer box
      odb::dbSBox_create $special_wire $layer {*}$box IOWIRE
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
  }
  dict set held_guides [$net getName] $guides
  $net clearGuides
  $net setSpecial
  set wire [$net getWire]
  $wire detach
  dict set held [$net getName] [list $net $wire]
}

set held [dict create]
set held_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  hold_net $net
}
utl::report "eco: [dict size $touched] nets routed again, [dict size $held] nets held"

# ==============================================================================
# Incremental route
# ==============================================================================

# The router writes its access points back by the pattern index of each cell.
# With the final route's patterns beside new cells that have none, that write
# crashes in dbITerm::setAccessPoint once routing is done, so the catalog is
# cleared and pin access is computed again for every cell before each route.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set last_pattern -1
  foreach inst [$block getInsts] {
    set last_pattern [expr {max($last_pattern, [$inst getPinAccessIdx])}]
    $inst setPinAccessIdx -1
  }
  foreach lib [[$block getDb] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set pattern 0} {$pattern <= $last_pattern} {incr pattern} { $mpin clearPinAccess $pattern }
        }
      }
    }
  }
  foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
}

clear_pin_access
detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt -verbose 1

# Held nets back to plain nets with their own wires
dict for {name pair} $held {
  lassign $pair net wire
  foreach special_wire [$net getSWires] { odb::dbSWire_destroy $special_wire }
  $net clearSpecial
  $wire attach $net
}

set fill_cells [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/6_eco_antenna.rpt

# ==============================================================================
# Database for the route check
# ==============================================================================

# The router sees the held nets as special wiring, to which it does not apply
# every end-of-line and corner rule, and its own check in this session found
# none of the 34 markers that sign-off found between routed and held nets on
# the first 1.1 build. The database is therefore checked in fresh sessions by
# eco_route.tcl, which routes again the nets of each new marker and writes the
# stage's outputs.
write_db $build_dir/6_eco_routed.odb
set stream [open $build_dir/6_eco_routed_nets.tcl w]
puts $stream [list set eco_nets [dict keys $touched]]
close $stream
