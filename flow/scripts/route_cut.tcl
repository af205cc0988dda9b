# ------------------------------------------------------------------------------
# route_cut.tcl   Reroute nets whose V1 cuts crowd a pin's own cut
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Each round of the stage runs in a session of its own (see Rounds below).
# The first reads the routed database, a later one the database of the round
# before with the state that the round before left.
set round [expr {[info exists ::env(ROUTE_CUT_ROUND)] ? $::env(ROUTE_CUT_ROUND) : 1}]
set state_file $build_dir/5_route_cut_state.tcl
if {$round == 1} {
  load_design 5_route
} else {
  load_design 5_route_cut_unchecked
  source $state_file
}
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set tech  [[$block getDb] getTech]
set cut_layer [$tech findLayer V1]

# The kit's rule for two V1 cuts whose M2 ends just past them asks for
# 23 nm between them, and the technology LEF that the router reads gives
# V1 18 nm. Cells with an M2 pin (XNOR2, XOR2, the scan and reset flops and
# the clock gates among them) carry their own V1 cuts, so the router can put
# an access via 18 nm from such a cut. Sign-off's DRC found one pair in the
# south datapath band (V1.S.2), so every pair nearer than the rule is found
# here and its net is routed again with the pin's cut kept clear.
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

# The router's own check runs on boxes 2 um wider than the nets routed
# again, before and after, each time in a fresh session on the database as
# written. The router keeps the design that its first command loaded: with
# the check ahead of the route in this session, the route took every net
# (515,019 um of wire in its first pass, against 4,653 um without the check). Boxes are merged while the merged box is no larger than the
# two apart. On a database read back from disk the check finds markers that
# sign-off does not: on the signed-off routing of 1.0 it found 59 between
# nets and 485 on one net in these boxes, where sign-off's routing and DRC
# checks passed. A marker that was not there before, between nets or on one
# net, sends the nets routed again that it names to the next round. The
# stage fails on such a marker that names no net routed again, and on a
# crowded cut or a new marker between nets left after three rounds. New
# markers on one net left after three rounds are listed and left to
# sign-off's routing and DRC checks: on 2.0 four such markers on two nets
# came back unchanged in rounds 2 and 3, while the router itself counted 0.
proc check_boxes {database boxes tag} {
  global build_dir
  set script $build_dir/reports/5_route_cut_${tag}.tcl
  set stream [open $script w]
  puts $stream "read_db $database"
  set index 0
  foreach box $boxes {
    set file $build_dir/reports/5_route_cut_${tag}_$index.rpt
    file delete -force $file
    puts $stream "drt::check_drc -box {$box} -output_file $file -marker_name check_$index"
    puts $stream "puts \"route_cut_check: $index \[\[\[ord::get_db_block\] findMarkerCategory check_$index\] getMarkerCount\]\""
    incr index
  }
  close $stream
  set log [exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script 2>@ stderr]

  set single {}
  set between {}
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    if {![regexp "route_cut_check: $index (\\d+)" $log -> count]} {
      utl::error FLW 82 "route_cut: the router check gave no count for box $index"
    }
    if {!$count} continue
    set file $build_dir/reports/5_route_cut_${tag}_$index.rpt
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
        lappend single [list $type $layer $nets]
      }
    }
    if {$read != $count} { utl::error FLW 84 "route_cut: $file, $read of $count markers read" }
  }
  return [list $single $between]
}

if {$round == 1} {
  set crowded [crowded_cuts]
  utl::report "route_cut: [llength $crowded] routed V1 cuts nearer than $cut_rule nm to a pin cut"
  foreach item $crowded {
    lassign $item name pin_cut cut
    utl::report [format "route_cut: %s at (%.3f %.3f), pin cut of %s" $name \
      [expr {[lindex $cut 0] / 1000.0}] [expr {[lindex $cut 1] / 1000.0}] [lindex $pin_cut 4]]
  }

  if {![llength $crowded]} {
    write_db $build_dir/5_route_cut.odb
    file copy -force $::env(SDC_FILE) $build_dir/5_route_cut.sdc
    exit 0
  }

  set reroute [dict create]
  foreach item $crowded {
    set name [lindex $item 0]
    dict set reroute $name [$block findNet $name]
  }

  set boxes {}
  dict for {name net} $reroute {
    set box [$net getTermBBox]
    lappend boxes [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
      [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
  }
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

  lassign [check_boxes $build_dir/5_route.odb $boxes before] single_before between_before
  utl::report "route_cut: router check before, [llength $between_before] markers between nets, [llength $single_before] on one net"
  set round_names [dict keys $reroute]
  set routed $round_names
}

# ==============================================================================
# Keep-out on V1 beside the pin cuts
# ==============================================================================

# Every pin cut within 1 um of a net that is routed again gets a V1
# obstruction 5 nm wider than the cut, so the router keeps its own cuts
# 18 nm from the obstruction and 23 nm from the pin cut. The obstructions
# are removed before the round's database is written.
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
utl::report "route_cut: round $round, [llength $round_names] nets to route, [llength $keep_out] V1 obstructions"

# ==============================================================================
# Route
# ==============================================================================

# The nets of a round are routed with every other net held as special wiring,
# so that the router routes only them and leaves the rest as they are. A held
# net's own wire is detached meanwhile, since the router clears the wires of
# every net when it writes back, and its guides are kept aside.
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
#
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
  utl::report "route_cut: round $round routes [llength $names] nets, [dict size $held] nets held"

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
      utl::report "route_cut: $name spans [expr {[$box dx] / 1000.0}] x [expr {[$box dy] / 1000.0}] um, old guides and [llength $boxes] pin boxes"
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
  detailed_route -output_drc $build_dir/reports/5_route_cut_drc_$round.rpt -verbose 1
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
    if {[[$block findNet $name] getWire] eq "NULL"} { utl::error FLW 80 "route_cut: $name has no wire after round $round" }
  }
}

# ==============================================================================
# Round
# ==============================================================================

# The router sees held nets as special wiring, to which it does not apply
# every end-of-line and corner rule, so a round can leave markers between a
# net routed again and a held one that only show once both are plain nets
# again (three pairs on 1.0). After each round the database is written and
# checked in a fresh session, and the nets of every new marker are routed
# again together in the next round, at most three rounds. A round runs in a
# session of its own, because the router keeps the design that its first
# command loaded: a second route in one session stopped with DRT-0218 on the
# nets that the first had held.
route_nets $round_names $round
foreach obstruction $keep_out { odb::dbObstruction_destroy $obstruction }

set crowded [crowded_cuts]
foreach item $crowded {
  lassign $item name pin_cut cut
  puts [format "route_cut: %s still at (%.3f %.3f), pin cut of %s" $name \
    [expr {[lindex $cut 0] / 1000.0}] [expr {[lindex $cut 1] / 1000.0}] [lindex $pin_cut 4]]
}

# The second round of 95306ce checked no box, because the pin cut search
# reused the name of the check boxes, and took that as a pass.
if {![llength $boxes]} { utl::error FLW 88 "route_cut: no check boxes" }
write_db $build_dir/5_route_cut_unchecked.odb
lassign [check_boxes $build_dir/5_route_cut_unchecked.odb $boxes after_$round] single_after between_after
set routed_names [lmap name $routed {string map {\\ {}} $name}]
set new_markers {}
foreach marker $between_after {
  if {$marker in $between_before} continue
  foreach source [lindex $marker 2] {
    if {[string map {\\ {}} [string range $source 4 end]] in $routed_names} { lappend new_markers $marker; break }
  }
}
set counts [dict create]
foreach marker $single_before { dict incr counts $marker -1 }
foreach marker $single_after { dict incr counts $marker }
set new_single {}
dict for {marker count} $counts {
  if {$count <= 0} continue
  set net_name [string map {\\ {}} [string range [lindex $marker 2 0] 4 end]]
  if {$net_name ni $routed_names} {
    utl::error FLW 86 "route_cut: new router marker on held net $net_name: $marker"
  }
  lappend new_single $marker
}
if {$round < 3} {
  set new_markers [concat $new_markers $new_single]
} else {
  foreach marker $new_single { puts "route_cut: left to sign-off, marker on one net $marker" }
}
utl::report "route_cut: round $round, [llength $crowded] crowded cuts, [llength $between_after] markers between nets, [llength $single_after] on one net (before: [llength $between_before] and [llength $single_before]), [llength $new_markers] new"
foreach marker $new_markers { puts "route_cut: new marker $marker" }

if {[llength $crowded] || [llength $new_markers]} {
  if {$round == 3} {
    utl::error FLW 83 "route_cut: crowded cuts or new router markers left after three rounds"
  }
  set next_names [lsort -unique [concat [lmap item $crowded {lindex $item 0}] \
    {*}[lmap marker $new_markers {lmap source [lindex $marker 2] {string range $source 4 end}}]]]
  set next_names [lmap name $next_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { utl::error FLW 85 "route_cut: router check names unknown net $name" }
    $net getName
  }]
  set stream [open $state_file w]
  puts $stream [list set boxes $boxes]
  puts $stream [list set single_before $single_before]
  puts $stream [list set between_before $between_before]
  puts $stream [list set routed [lsort -unique [concat $routed $next_names]]]
  puts $stream [list set round_names $next_names]
  close $stream
  utl::report "route_cut: round [expr {$round + 1}] will route [llength $next_names] nets"
  exit 0
}

file delete -force $build_dir/5_route_cut_unchecked.odb $state_file
check_antennas -report_file $build_dir/reports/5_route_cut_antenna.rpt
write_db $build_dir/5_route_cut.odb
file copy -force $::env(SDC_FILE) $build_dir/5_route_cut.sdc
