# ------------------------------------------------------------------------------
# spare_cells.tcl   Spare-cell clusters for metal-only changes
# ------------------------------------------------------------------------------

set block     [ord::get_db_block]
set db        [ord::get_db]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set row_h     [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w    [[[lindex [$block getRows] 0] getSite] getWidth]

# ==============================================================================
# Cluster contents
# ==============================================================================

# Every spare is LVT, like the flops and ties of the design. The flop with
# asynchronous set and reset is the cell of the design's reset flops.
set spare_kinds {
  inv_small_0   INVx2_ASAP7_75t_L
  inv_small_1   INVx2_ASAP7_75t_L
  inv_large     INVx4_ASAP7_75t_L
  buf_small     BUFx2_ASAP7_75t_L
  buf_large     BUFx4_ASAP7_75t_L
  nand2_0       NAND2x1_ASAP7_75t_L
  nand2_1       NAND2x1_ASAP7_75t_L
  nor2_0        NOR2x1_ASAP7_75t_L
  nor2_1        NOR2x1_ASAP7_75t_L
  and2          AND2x2_ASAP7_75t_L
  or2           OR2x2_ASAP7_75t_L
  xor2          XOR2x2_ASAP7_75t_L
  aoi21         AOI21x1_ASAP7_75t_L
  oai21         OAI21x1_ASAP7_75t_L
  aoi22         AOI22x1_ASAP7_75t_L
  oai22         OAI22x1_ASAP7_75t_L
  dff           DFFHQNx1_ASAP7_75t_L
  dff_asr       DFFASRHQNx1_ASAP7_75t_L
  tie           TIELOx1_ASAP7_75t_L
}

# Four rows, widest cell first into the shortest row
set cluster_rows 4
set members {}
foreach {role cell} $spare_kinds {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { utl::error FLW 90 "spare cell $cell not in the libraries" }
  lappend members [list $role $master [$master getWidth]]
}
set row_members [lrepeat $cluster_rows {}]
set row_widths  [lrepeat $cluster_rows 0]
foreach member [lsort -integer -decreasing -index 2 $members] {
  set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset row_members $shortest [concat [lindex $row_members $shortest] [list $member]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $member 2]}]
}
set cluster_w [tcl::mathfunc::max {*}$row_widths]
set cluster_h [expr {$cluster_rows * $row_h}]
set cluster_area 0.0
foreach member $members {
  set cluster_area [expr {$cluster_area + [lindex $member 2] * double($row_h) / $dbu / $dbu}]
}

# ==============================================================================
# Logic cells and their density
# ==============================================================================

set logic_cells {}
set logic_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set box  [$inst getBBox]
  set area [expr {[$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  lappend logic_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
  set logic_area [expr {$logic_area + $area}]
}

# Logic area in bins of eight rows square
set bin [expr {8 * $row_h}]
set density [dict create]
foreach cell $logic_cells {
  lassign $cell x y area
  set key "[expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]"
  if {![dict exists $density $key]} { dict set density $key 0.0 }
  dict set density $key [expr {[dict get $density $key] + $area}]
}

proc local_density {x y} {
  global density bin core dbu
  set bx [expr {($x - [$core xMin]) / $bin}]
  set by [expr {($y - [$core yMin]) / $bin}]
  set area 0.0
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$bx + $i}],[expr {$by + $j}]"
      if {[dict exists $density $key]} { set area [expr {$area + [dict get $density $key]}] }
    }
  }
  return [expr {$area / (9.0 * $bin * $bin / $dbu / $dbu)}]
}

# ==============================================================================
# Rows and keep-outs
# ==============================================================================

set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Macros with their halos, fixed cells, placement blockages and fence
# regions, hashed into 5 um bins
set keepout_bin [expr {5 * $dbu}]
set keepouts [dict create]
proc add_keepout {x0 y0 x1 y1} {
  global keepouts keepout_bin
  for {set bx [expr {$x0 / $keepout_bin}]} {$bx <= $x1 / $keepout_bin} {incr bx} {
    for {set by [expr {$y0 / $keepout_bin}]} {$by <= $y1 / $keepout_bin} {incr by} {
      dict lappend keepouts $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    add_keepout [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    add_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    add_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The channel between the two SRAM rows is kept for the clock spine and its
# leaf drivers, which the tree stage places along its middle.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend rams [$inst getBBox] }
}
set rows_west   [tcl::mathfunc::min {*}[lmap box $rams {$box xMin}]]
set rows_bottom [tcl::mathfunc::min {*}[lmap box $rams {$box yMin}]]
set rows_top    [tcl::mathfunc::max {*}[lmap box $rams {$box yMax}]]
set middle      [expr {($rows_top + $rows_bottom) / 2}]
set channel_bottom $rows_bottom
set channel_top    $rows_top
foreach box $rams {
  if {[$box yMax] < $middle} { set channel_bottom [expr {max($channel_bottom, [$box yMax])}] }
  if {[$box yMin] > $middle} { set channel_top [expr {min($channel_top, [$box yMin])}] }
}
add_keepout [$core xMin] $channel_bottom [$core xMax] $channel_top

proc cluster_fits {x y} {
  global row_spans cluster_rows cluster_w row_h site_w keepouts keepout_bin
  set x1 [expr {$x + $cluster_w}]
  for {set row 0} {$row < $cluster_rows} {incr row} {
    set row_y [expr {$y + $row * $row_h}]
    if {![dict exists $row_spans $row_y]} { return 0 }
    set covered 0
    foreach span [dict get $row_spans $row_y] {
      lassign $span span_x0 span_x1
      if {$span_x0 <= $x && $x1 <= $span_x1 && ($x - $span_x0) % $site_w == 0} { set covered 1; break }
    }
    if {!$covered} { return 0 }
  }
  set y1 [expr {$y + $cluster_rows * $row_h}]
  for {set bx [expr {$x / $keepout_bin}]} {$bx <= $x1 / $keepout_bin} {incr bx} {
    for {set by [expr {$y / $keepout_bin}]} {$by <= $y1 / $keepout_bin} {incr by} {
      if {![dict exists $keepouts $bx,$by]} continue
      foreach box [dict get $keepouts $bx,$by] {
        lassign $box kx0 ky0 kx1 ky1
        if {$x < $kx1 && $x1 > $kx0 && $y < $ky1 && $y1 > $ky0} { return 0 }
      }
    }
  }
  return 1
}

# ==============================================================================
# Cluster sites
# ==============================================================================

# The site nearest the target where the logic is thinnest: one micron of
# distance weighs as much as 4% of density. The search widens when the
# target lies on a macro or a keep-out.
proc find_site {target_x target_y} {
  global core dbu row_h site_w cluster_w cluster_h
  set step_x [expr {8 * $site_w}]
  foreach radius {5 10 20 40} {
    set best ""
    set best_score 1e9
    set reach [expr {round($radius * $dbu)}]
    set y_first [expr {[$core yMin] + max(0, ($target_y - $reach - [$core yMin]) / $row_h) * $row_h}]
    for {set y $y_first} {$y <= $target_y + $reach} {incr y $row_h} {
      set x_first [expr {[$core xMin] + max(0, ($target_x - $reach - [$core xMin]) / $step_x) * $step_x}]
      for {set x $x_first} {$x <= $target_x + $reach} {incr x $step_x} {
        set centre_x [expr {$x + $cluster_w / 2}]
        set centre_y [expr {$y + $cluster_h / 2}]
        set distance [expr {hypot($centre_x - $target_x, $centre_y - $target_y) / $dbu}]
        if {$distance > $radius} continue
        set score [expr {[local_density $centre_x $centre_y] + 0.04 * $distance}]
        if {$score >= $best_score || ![cluster_fits $x $y]} continue
        set best [list $x $y]
        set best_score $score
      }
    }
    if {$best ne ""} { return $best }
  }
  utl::error FLW 91 [format "no site for a spare cluster near (%.1f, %.1f)" \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
}

# The cluster's own tie cell holds every input low, clock pins included.
set clusters {}
proc create_cluster {x y} {
  global block row_spans row_members row_h clusters dbu cluster_w cluster_h
  set index [llength $clusters]
  set low   [odb::dbNet_create $block spare_${index}_low]
  set row_y $y
  foreach members $row_members {
    set orient [lindex [dict get $row_spans $row_y] 0 2]
    set cell_x $x
    foreach member $members {
      lassign $member role master width
      set inst [odb::dbInst_create $block $master spare_${index}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { $iterm connect $low }
        if {$role eq "tie" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $low }
      }
      incr cell_x $width
    }
    incr row_y $row_h
  }
  lappend clusters [list [expr {$x + $cluster_w / 2}] [expr {$y + $cluster_h / 2}]]

  # Clusters keep 2 um apart
  set margin [expr {2 * $dbu}]
  add_keepout [expr {$x - $margin}] [expr {$y - $margin}] \
    [expr {$x + $cluster_w + $margin}] [expr {$y + $cluster_h + $margin}]
}

# ==============================================================================
# Clusters on a grid weighted by the logic density
# ==============================================================================

# The core is cut into tiles of about 29 um, whose corners lie within 20.5 um
# of their centres. Every tile that holds logic gets a cluster, and the area
# budget of 2.5% of the standard cells is shared out among the tiles by their
# logic area. A tile with several clusters cuts its logic into strips of equal
# area from west to east, one cluster at the centre of each strip.
set spare_share   0.025
set tile_pitch    29.0
set cluster_count [expr {round($spare_share * $logic_area / ((1.0 - $spare_share) * $cluster_area))}]
set tiles_x [expr {max(1, round([$core dx] / $dbu / $tile_pitch))}]
set tiles_y [expr {max(1, round([$core dy] / $dbu / $tile_pitch))}]
set tile_w  [expr {[$core dx] / double($tiles_x)}]
set tile_h  [expr {[$core dy] / double($tiles_y)}]

set tile_cells [dict create]
foreach cell $logic_cells {
  lassign $cell x y
  set tx [expr {min($tiles_x - 1, int(($x - [$core xMin]) / $tile_w))}]
  set ty [expr {min($tiles_y - 1, int(($y - [$core yMin]) / $tile_h))}]
  dict lappend tile_cells $tx,$ty $cell
}

# One cluster to every tile with logic, the rest by the largest remainder of
# each tile's share of the logic area
set tile_keys [lsort [dict keys $tile_cells]]
set extra [expr {max(0, $cluster_count - [llength $tile_keys])}]
set tile_counts [dict create]
set remainders {}
set given 0
foreach key $tile_keys {
  set area 0.0
  foreach cell [dict get $tile_cells $key] { set area [expr {$area + [lindex $cell 2]}] }
  set exact [expr {$extra * $area / $logic_area}]
  dict set tile_counts $key [expr {1 + int($exact)}]
  incr given [expr {int($exact)}]
  lappend remainders [list $key [expr {$exact - int($exact)}] $area]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$extra - $given - 1}]] {
  dict incr tile_counts [lindex $entry 0]
}

foreach entry $remainders {
  lassign $entry key remainder area
  set count [dict get $tile_counts $key]
  set cells [lsort -integer -index 0 [dict get $tile_cells $key]]
  set strip_area [expr {$area / $count}]
  set strip 0
  set sum_a 0.0
  set sum_x 0.0
  set sum_y 0.0
  set taken 0.0
  set left  [llength $cells]
  foreach cell $cells {
    lassign $cell x y cell_area
    set sum_a [expr {$sum_a + $cell_area}]
    set sum_x [expr {$sum_x + $x * $cell_area}]
    set sum_y [expr {$sum_y + $y * $cell_area}]
    set taken [expr {$taken + $cell_area}]
    incr left -1
    if {$taken < ($strip + 1) * $strip_area - 1e-9 && $left > 0} continue
    if {$sum_a > 0 && $strip < $count} {
      create_cluster {*}[find_site [expr {round($sum_x / $sum_a)}] [expr {round($sum_y / $sum_a)}]]
      incr strip
    }
    set sum_a 0.0
    set sum_x 0.0
    set sum_y 0.0
  }
}
set grid_clusters [llength $clusters]

# ==============================================================================
# Reach of every logic cell
# ==============================================================================

proc nearest_cluster {x y} {
  global clusters
  set best 1e30
  foreach cluster $clusters {
    lassign $cluster cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

# A logic cell beyond 25 um of every cluster gets a cluster of its own
# nearby, until none is left.
set reach_limit [expr {25.0 * $dbu}]
for {set pass 0} {$pass < 20} {incr pass} {
  set worst 0.0
  set worst_cell ""
  foreach cell $logic_cells {
    lassign $cell x y
    set distance [nearest_cluster $x $y]
    if {$distance > $worst} { set worst $distance; set worst_cell $cell }
  }
  if {$worst <= $reach_limit} break
  create_cluster {*}[find_site [lindex $worst_cell 0] [lindex $worst_cell 1]]
}

set total_distance 0.0
set worst 0.0
foreach cell $logic_cells {
  set distance [nearest_cluster [lindex $cell 0] [lindex $cell 1]]
  set total_distance [expr {$total_distance + $distance}]
  set worst [expr {max($worst, $distance)}]
}
if {$worst > $reach_limit} {
  utl::error FLW 92 [format "a logic cell is %.1f um from the nearest spare cluster" [expr {$worst / $dbu}]]
}

# ==============================================================================
# Supplies and dont_touch
# ==============================================================================

# global_connect skips dont_touch cells (ODB-0383), so the spares take their
# supplies before the gates and tie cells are made dont_touch. The flops are
# not, because a dont_touch flop stops the tree builder (ODB-0370) and would
# refuse the clock connection of a later change.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# ==============================================================================
# Bands and budget
# ==============================================================================

# The SRAM rows split the core into the north control band, the south
# datapath band, the west APB band beside the rows and the rows themselves.
set bands [dict create north 0 west 0 south 0 rows 0]
foreach cluster $clusters {
  lassign $cluster x y
  if {$y >= $rows_top} {
    dict incr bands north
  } elseif {$y <= $rows_bottom} {
    dict incr bands south
  } elseif {$x <= $rows_west} {
    dict incr bands west
  } else {
    dict incr bands rows
  }
}
foreach band {north west south} {
  if {[dict get $bands $band] < 3} {
    utl::error FLW 93 "the $band band holds [dict get $bands $band] spare clusters, fewer than three"
  }
}

set spare_area [expr {[llength $clusters] * $cluster_area}]
set share [expr {100.0 * $spare_area / ($logic_area + $spare_area)}]
if {$share < 2.0 || $share > 3.0} {
  utl::error FLW 94 [format "spare cells take %.2f%% of the standard-cell area, outside 2 to 3%%" $share]
}

# ==============================================================================
# Report
# ==============================================================================

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

utl::report [format "spare: %d clusters (%d on the grid of %d x %d tiles, %d for reach), %d cells each, %.2f x %.2f um" \
  [llength $clusters] $grid_clusters $tiles_x $tiles_y [expr {[llength $clusters] - $grid_clusters}] \
  [llength $members] [expr {$cluster_w / double($dbu)}] [expr {$cluster_h / double($dbu)}]]
set by_cell [dict create]
foreach member $members {
  lassign $member role master width
  dict lappend by_cell [$master getName] $width
}
dict for {cell widths} $by_cell {
  set count [expr {[llength $widths] * [llength $clusters]}]
  set area  [expr {[lindex $widths 0] * double($row_h) / $dbu / $dbu * $count}]
  utl::report [format "spare: %-26s %5d cells %8.2f um2" $cell $count $area]
}
utl::report [format "spare: %.1f um2 of spares, %.2f%% of %.1f um2 of standard cells without taps" \
  $spare_area $share [expr {$logic_area + $spare_area}]]
utl::report [format "spare: utilization %.2f%% with spares, %.2f%% without" \
  [expr {100.0 * $placed_area / $core_area}] [expr {100.0 * ($placed_area - $spare_area) / $core_area}]]
utl::report [format "spare: logic cell to nearest cluster %.1f um at most, %.1f um mean" \
  [expr {$worst / $dbu}] [expr {$total_distance / [llength $logic_cells] / $dbu}]]
utl::report "spare: clusters by band, north [dict get $bands north], west [dict get $bands west],\
  south [dict get $bands south], SRAM rows [dict get $bands rows]"

# ==============================================================================
# Unclocked spare flops
# ==============================================================================

# The spare flops' clock pins are tied low, so the timer lists them as
# unclocked register pins. The stage stops on any other finding, on an
# unclocked pin of any other cell and on a line that it cannot read.
tee -variable spare_setup { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
set finding    ""
set unclocked  0
set unexpected {}
foreach line [split $spare_setup \n] {
  if {[string trim $line] eq ""} continue
  if {[string match Warning* $line]} {
    set finding $line
    if {![string match "*unclocked register/latch pins*" $line]} { lappend unexpected $line }
  } elseif {[string match "  *" $line] && [string match "*unclocked register/latch pins*" $finding]} {
    if {[regexp {^spare_[0-9]+_dff(_asr)?/CLK$} [string trim $line]]} {
      incr unclocked
    } else {
      lappend unexpected "[string trim $line] is unclocked"
    }
  } elseif {![string match "  *" $line]} {
    lappend unexpected "unread line: $line"
  }
}
if {[llength $unexpected] || $unclocked != 2 * [llength $clusters]} {
  foreach line [lrange $unexpected 0 9] { puts $line }
  utl::error FLW 95 "check_setup after the spares: [llength $unexpected] findings beside\
    $unclocked unclocked spare flop clocks of [expr {2 * [llength $clusters]}]"
}
utl::report "spare: check_setup lists the $unclocked spare flop clock pins as unclocked and nothing else"
