# ------------------------------------------------------------------------------
# eco_route.tcl   Router check and reroute after the ECO stage
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Each round runs in a session of its own, because the router keeps the
# design that its first command loaded. The first reads the ECO stage's
# routed database and the list of nets that it routed again, a later one the
# database of the round before with the state that the round before left.
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
set state_file $build_dir/6_eco_route_state.tcl
if {$round == 1} {
  load_design 6_eco_routed
  source $build_dir/6_eco_routed_nets.tcl
} else {
  load_design 6_eco_unchecked
  source $state_file
}
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set tech  [[$block getDb] getTech]
set cut_layer [$tech findLayer V1]

# The route_cut stage's rule: a routed V1 cut keeps 23 nm from a V1 cut
# inside a cell pin, which the technology LEF (18 nm) does not ask for.
set cut_rule 23
set bin      1000

# ==============================================================================
# Pin cuts of the cells
# ==============================================================================

# V1 boxes of each master's pins, in the master's own coordinates
set master_cuts [dict create]
foreach lib [[$block getDb] getLibs] {
  foreach master [$lib getMasters] {
    set cuts {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $cut_layer} {
            lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {[llength $cuts]} { dict set master_cuts [$master getName] $cuts }
  }
}

# Placed cuts, hashed into 1 um bins, each as {x1 y1 x2 y2 instance}. Rows
# hold cells in R0, MX, MY and R180 only.
set orient_sign [dict create R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}]
set pin_cuts [dict create]
set pin_cut_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $master_cuts $name]} continue
  set transform [$inst getTransform]
  lassign [$transform getOffset] offset_x offset_y
  lassign [dict get $orient_sign [$transform getOrient]] sign_x sign_y
  foreach box [dict get $master_cuts $name] {
    lassign $box x1 y1 x2 y2
    set ax [expr {$offset_x + $sign_x * $x1}]
    set bx [expr {$offset_x + $sign_x * $x2}]
    set ay [expr {$offset_y + $sign_y * $y1}]
    set by [expr {$offset_y + $sign_y * $y2}]
    set cut [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}] [$inst getName]]
    dict lappend pin_cuts [expr {[lindex $cut 0] / $bin}],[expr {[lindex $cut 1] / $bin}] $cut
    incr pin_cut_count
  }
}
utl::report "route_cut: $pin_cut_count pin cuts in [dict size $master_cuts] masters"


# ==============================================================================
# Routed cuts beside a pin cut
# ==============================================================================

set path_itr   [odb::new_dbWirePathItr]
set wire_path  [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

# V1 cut boxes of each via master that has one
set via_cuts [dict create]
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $cut_layer} {
      dict lappend via_cuts [$via getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

# Returns {net pin_cut} pairs: a routed V1 cut of a signal net nearer than the
# rule to a pin cut that it does not overlap.
proc crowded_cuts {} {
  global block path_itr wire_path path_shape via_cuts pin_cuts bin cut_rule
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $wire_path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL" || ![dict exists $via_cuts [$via getName]]} continue
        lassign [$shape getViaXY] x y
        foreach box [dict get $via_cuts [$via getName]] {
          lassign $box x1 y1 x2 y2
          set cut [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
          for {set bx [expr {[lindex $cut 0] / $bin - 1}]} {$bx <= [lindex $cut 0] / $bin + 1} {incr bx} {
            for {set by [expr {[lindex $cut 1] / $bin - 1}]} {$by <= [lindex $cut 1] / $bin + 1} {incr by} {
              if {![dict exists $pin_cuts $bx,$by]} continue
              foreach pin_cut [dict get $pin_cuts $bx,$by] {
                set distance [gap $cut $pin_cut]
                if {$distance > 0 && $distance < $cut_rule} {
                  lappend found [list [$net getName] $pin_cut $cut]
                }
              }
            }
          }
        }
      }
    }
  }
  return $found
}


# ==============================================================================
# Router check boxes
# ==============================================================================

# The router's check runs in a fresh session on each database as written,
# on boxes 2 um wider than the wires of the nets that the ECO stage routed
# again. A marker between two nets that names one of those nets and was not
# found in the same box on the finish stage's database is new. Markers on one
# net alone are counted and left to sign-off, since the check finds hundreds
# on routing that sign-off passes.
proc check_boxes {database boxes tag} {
  global build_dir
  set script $build_dir/reports/6_eco_route_${tag}.tcl
  set stream [open $script w]
  puts $stream "read_db $database"
  set index 0
  foreach box $boxes {
    set file $build_dir/reports/6_eco_route_${tag}_$index.rpt
    file delete -force $file
    puts $stream "drt::check_drc -box {$box} -output_file $file -marker_name check_$index"
    puts $stream "puts \"eco_route_check: $index \[\[\[ord::get_db_block\] findMarkerCategory check_$index\] getMarkerCount\]\""
    incr index
  }
  close $stream
  set log [exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script 2>@ stderr]

  set single 0
  set between {}
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    if {![regexp "eco_route_check: $index (\\d+)" $log -> count]} {
      utl::error FLW 102 "eco_route: the router check gave no count for box $index"
    }
    if {!$count} continue
    set file $build_dir/reports/6_eco_route_${tag}_$index.rpt
    set stream [open $file]
    set text [read $stream]
    close $stream
    set read 0
    foreach {all type sources layer} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
      incr read
      set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
      if {[llength $nets] > 1} {
        lappend between [list $type $layer $nets]
      } else {
        incr single
      }
    }
    if {$read != $count} { utl::error FLW 104 "eco_route: $file, $read of $count markers read" }
  }
  return [list $single $between]
}


proc net_box {net} {
  global path_itr wire_path path_shape
  set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x1 [expr {min($x1, [$shape xMin])}]; set y1 [expr {min($y1, [$shape yMin])}]
      set x2 [expr {max($x2, [$shape xMax])}]; set y2 [expr {max($y2, [$shape yMax])}]
    }
  }
  if {$x2 < $x1} { return {} }
  return [list [expr {int($x1) - 2000}] [expr {int($y1) - 2000}] [expr {int($x2) + 2000}] [expr {int($y2) + 2000}]]
}

# Boxes are merged while the merged box is no larger than the two apart
proc merge_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] u1 v1 u2 v2
        set union [expr {(double(max($x2, $u2)) - min($x1, $u1)) * (double(max($y2, $v2)) - min($y1, $v1))}]
        set apart [expr {(double($x2) - $x1) * ($y2 - $y1) + (double($u2) - $u1) * ($v2 - $v1)}]
        if {$union <= $apart} {
          lset out $i [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} { lappend out $box }
    }
    set boxes $out
  }
  return $boxes
}

# Markers between nets that the check before did not find and that name a
# net of routed
proc new_markers {between_after between_before routed} {
  set routed_names [lmap name $routed {string map {\\ {}} $name}]
  set found {}
  foreach marker $between_after {
    if {$marker in $between_before} continue
    foreach source [lindex $marker 2] {
      if {[string map {\\ {}} [string range $source 4 end]] in $routed_names} { lappend found $marker; break }
    }
  }
  return $found
}

proc marker_nets {markers} {
  global block
  set names [lsort -unique [concat {*}[lmap marker $markers {lmap source [lindex $marker 2] {string range $source 4 end}}]]]
  return [lmap name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { utl::error FLW 105 "eco_route: router check names unknown net $name" }
    $net getName
  }]
}

# ==============================================================================
# Outputs of the ECO stage
# ==============================================================================

# Runs at the top level, where the timing report finds the session's names
proc write_eco {} {
  uplevel #0 {
    file delete -force $build_dir/6_eco_unchecked.odb $state_file
    check_antennas -report_file $build_dir/reports/6_eco_antenna.rpt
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
  }
}

proc report_crowded {crowded} {
  foreach item $crowded {
    lassign $item name pin_cut cut
    utl::report [format "eco_route: %s at (%.3f %.3f), pin cut of %s" $name \
      [expr {[lindex $cut 0] / 1000.0}] [expr {[lindex $cut 1] / 1000.0}] [lindex $pin_cut 4]]
  }
}

# ==============================================================================
# First check
# ==============================================================================

if {$round == 1} {
  set boxes {}
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 106 "eco_route: unknown net $name in the ECO stage's list" }
    if {[$net getWire] eq "NULL"} continue
    set box [net_box $net]
    if {[llength $box]} { lappend boxes $box }
  }
  set boxes [merge_boxes $boxes]
  if {![llength $boxes]} { utl::error FLW 107 "eco_route: no check boxes" }

  lassign [check_boxes $build_dir/6_final.odb $boxes before] single_before between_before
  lassign [check_boxes $build_dir/6_eco_routed.odb $boxes after_0] single_after between_after
  set routed $eco_nets
  set found [new_markers $between_after $between_before $routed]
  set crowded [crowded_cuts]
  utl::report "eco_route: [llength $eco_nets] nets routed by the ECO stage, [llength $boxes] check boxes"
  utl::report "eco_route: finish stage [llength $between_before] markers between nets, $single_before on one net; ECO stage [llength $between_after] and $single_after, [llength $found] new, [llength $crowded] crowded cuts"
  foreach marker $found { puts "eco_route: new marker $marker" }
  report_crowded $crowded

  if {![llength $found] && ![llength $crowded]} {
    write_eco
    exit 0
  }
  set round_names [lsort -unique [concat [lmap item $crowded {lindex $item 0}] [marker_nets $found]]]
}

# ==============================================================================
# Keep-out on V1 beside the pin cuts
# ==============================================================================

set margin [expr {$cut_rule - 18}]
set keep_out {}
set covered [dict create]
foreach name $round_names {
  set box [[$block findNet $name] getTermBBox]
  set x1 [expr {[$box xMin] - 1000}]; set y1 [expr {[$box yMin] - 1000}]
  set x2 [expr {[$box xMax] + 1000}]; set y2 [expr {[$box yMax] + 1000}]
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $pin_cuts $bx,$by] || [dict exists $covered $bx,$by]} continue
      dict set covered $bx,$by 1
      foreach pin_cut [dict get $pin_cuts $bx,$by] {
        lassign $pin_cut cx1 cy1 cx2 cy2
        lappend keep_out [odb::dbObstruction_create $block $cut_layer \
          [expr {$cx1 - $margin}] [expr {$cy1 - $margin}] [expr {$cx2 + $margin}] [expr {$cy2 + $margin}]]
      }
    }
  }
}
utl::report "eco_route: round $round, [llength $round_names] nets to route, [llength $keep_out] V1 obstructions"


# ==============================================================================
# Route
# ==============================================================================

proc wire_shapes {net} {
  global path_itr wire_path path_shape
  set shapes {}
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lappend shapes [list via [$shape getTechVia] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# A net routed again gets one guide box over its pins, one global-route cell
# (GCELLGRID STEP 570 in the router log) wider on each side, on M1 to M6, in
# place of its old guides. The old guides follow the old wire and need not
# hold every pin access that the obstructions leave. The access points of the
# route before would put the same vias back, so pin access is computed again.
# A net whose pins span more than guide_span keeps its old guides, where it
# has any, and gets such a box around each pin instead. The router's cleanup
# pass makes a routing region of every guide that meets a marker, and on 2.0
# one box of 134 x 104 um gave a region that ran out of memory (34 GB).
proc route_nets {names round} {
  global block tech build_dir
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $names} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $special_wire $via $x $y IOWIRE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 IOWIRE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
    }
    $net clearGuides
    $net setSpecial
    set wire [$net getWire]
    $wire detach
    dict set held [$net getName] [list $net $wire $guides]
  }
  utl::report "eco_route: round $round routes [llength $names] nets, [dict size $held] nets held"

  set step       570
  set guide_span 40000
  set die        [$block getDieArea]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set box [$net getTermBBox]
    if {([$box dx] > $guide_span || [$box dy] > $guide_span) && [llength [$net getGuides]] > 0} {
      set boxes {}
      foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
      foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
      utl::report "eco_route: $name spans [expr {[$box dx] / 1000.0}] x [expr {[$box dy] / 1000.0}] um, old guides and [llength $boxes] pin boxes"
    } else {
      set boxes [list $box]
      $net clearGuides
    }
    foreach box $boxes {
      set x1 [expr {max([$die xMin], ([$box xMin] / $step - 1) * $step)}]
      set y1 [expr {max([$die yMin], ([$box yMin] / $step - 1) * $step)}]
      set x2 [expr {min([$die xMax], ([$box xMax] / $step + 2) * $step)}]
      set y2 [expr {min([$die yMax], ([$box yMax] / $step + 2) * $step)}]
      for {set level 1} {$level <= 6} {incr level} {
        set layer [$tech findLayer M$level]
        set above [$tech findLayer M[expr {$level + 1}]]
        if {$level > 1} { odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0 }
        if {$level < 6} { odb::dbGuide_create $net $layer $above [odb::new_Rect $x1 $y1 $x2 $y2] 0 }
      }
    }
  }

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

  set_thread_count 8
  detailed_route -output_drc $build_dir/reports/6_eco_route_drc_$round.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)

  dict for {name entry} $held {
    lassign $entry net wire guides
    foreach special_wire [$net getSWires] { odb::dbSWire_destroy $special_wire }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested
    }
  }
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} { utl::error FLW 100 "eco_route: $name has no wire after round $round" }
  }
}


# ==============================================================================
# Round
# ==============================================================================

# The nets of a round are routed with every other net held, then the
# database is written and checked in a fresh session. The nets of every new
# marker go to the next round, at most three rounds.
route_nets $round_names $round
foreach obstruction $keep_out { odb::dbObstruction_destroy $obstruction }

set crowded [crowded_cuts]
report_crowded $crowded
write_db $build_dir/6_eco_unchecked.odb
lassign [check_boxes $build_dir/6_eco_unchecked.odb $boxes after_$round] single_after between_after
set routed [lsort -unique [concat $routed $round_names]]
set found [new_markers $between_after $between_before $routed]
utl::report "eco_route: round $round, [llength $crowded] crowded cuts, [llength $between_after] markers between nets, $single_after on one net (finish stage: [llength $between_before] and $single_before), [llength $found] new"
foreach marker $found { puts "eco_route: new marker $marker" }

if {[llength $found] || [llength $crowded]} {
  if {$round == 3} {
    utl::error FLW 103 "eco_route: crowded cuts or new router markers left after three rounds"
  }
  set next_names [lsort -unique [concat [lmap item $crowded {lindex $item 0}] [marker_nets $found]]]
  set stream [open $state_file w]
  puts $stream [list set boxes $boxes]
  puts $stream [list set single_before $single_before]
  puts $stream [list set between_before $between_before]
  puts $stream [list set routed $routed]
  puts $stream [list set round_names $next_names]
  close $stream
  utl::report "eco_route: round [expr {$round + 1}] will route [llength $next_names] nets"
  exit 0
}

write_eco
