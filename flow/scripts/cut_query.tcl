# ------------------------------------------------------------------------------
# cut_query.tcl   Routed V1 cuts crowding a pin's own cut
# ------------------------------------------------------------------------------

# The search of the route_cut stage, on any routed database, outside the
# flow's stages. It fails when a routed V1 cut of a signal net lies nearer
# than 23 nm to a V1 cut inside a cell pin that it does not overlap.
read_db $::env(DATABASE)

set block     [ord::get_db_block]
set tech      [[$block getDb] getTech]
set cut_layer [$tech findLayer V1]
set cut_rule  23
set bin       1000

# ==============================================================================
# Pin cuts
# ==============================================================================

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

set orient_sign [dict create R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}]
set pin_cuts [dict create]
set pin_cut_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $master_cuts $name]} continue
  set transform [$inst getTransform]
  lassign [$transform getOffset] offset_x offset_y
  set orient [$transform getOrient]
  if {![dict exists $orient_sign $orient]} {
    puts "FAIL cut_query: [$inst getName] in orientation $orient, which the query cannot read"
    exit 1
  }
  lassign [dict get $orient_sign $orient] sign_x sign_y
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
if {$pin_cut_count == 0} {
  puts "FAIL cut_query: no pin cuts found in [$block getName]"
  exit 1
}

# ==============================================================================
# Routed cuts
# ==============================================================================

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

set path_itr   [odb::new_dbWirePathItr]
set wire_path  [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set routed_cuts 0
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
        incr routed_cuts
        lassign $box x1 y1 x2 y2
        set cut [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        for {set bx [expr {[lindex $cut 0] / $bin - 1}]} {$bx <= [lindex $cut 0] / $bin + 1} {incr bx} {
          for {set by [expr {[lindex $cut 1] / $bin - 1}]} {$by <= [lindex $cut 1] / $bin + 1} {incr by} {
            if {![dict exists $pin_cuts $bx,$by]} continue
            foreach pin_cut [dict get $pin_cuts $bx,$by] {
              set distance [gap $cut $pin_cut]
              if {$distance > 0 && $distance < $cut_rule} {
                lappend found [list [$net getName] $cut [lindex $pin_cut 4] $distance]
              }
            }
          }
        }
      }
    }
  }
}

# ==============================================================================
# Result
# ==============================================================================

set units [[$block getDb] getDbuPerMicron]
foreach item $found {
  lassign $item net cut inst distance
  puts [format "cut_query: %s at (%.3f %.3f), %.1f nm from a pin cut of %s" $net \
    [expr {double([lindex $cut 0]) / $units}] [expr {double([lindex $cut 1]) / $units}] $distance $inst]
}
set summary "$routed_cuts routed V1 cuts, $pin_cut_count pin cuts"
if {[llength $found]} {
  puts "FAIL cut_query: [llength $found] routed V1 cuts nearer than $cut_rule nm to a pin cut ($summary)"
  exit 1
}
puts "PASS cut_query: no routed V1 cut nearer than $cut_rule nm to a pin cut ($summary)"
