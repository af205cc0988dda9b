# ------------------------------------------------------------------------------
# check_floorplan.tcl   Placed design against the floorplan and scan plan
# ------------------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)
set stage     [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global_place"}]
read_db $build_dir/$stage.odb

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures {}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc verdict {name problems {figure ""}} {
  global failures
  if {[llength $problems]} {
    utl::report "FAIL  $name  [llength $problems] problems $figure"
    foreach problem [lrange $problems 0 9] { utl::report "        $problem" }
    lappend failures $name
  } else {
    utl::report "PASS  $name  $figure"
  }
}

# ==============================================================================
# Utilization
# ==============================================================================

# The outline holds the first synthesis at 48%. Scan flops, taps and repair
# may add up to seven points before the tree is built.
set limit 55.0
set area  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set problems {}
if {$utilization > $limit} { lappend problems [format "%.1f%% above %.0f%%" $utilization $limit] }
verdict utilization $problems [format "(%.1f%% of a %.2f x %.2f um core)" $utilization [um [$core dx]] [um [$core dy]]]

# ==============================================================================
# PLL corner and keep-out
# ==============================================================================

set pll     [$block findInst u_pll]
set pll_box [$pll getBBox]
set keepout [expr {round(5.0 * $dbu)}]
set problems {}
if {[$pll getOrient] ne "R0"} { lappend problems "u_pll is [$pll getOrient], not R0" }
if {[$core xMax] - [$pll_box xMax] > round(2.16 * $dbu) || [$core yMax] - [$pll_box yMax] > round(2.16 * $dbu)} {
  lappend problems "u_pll is not in the northeast corner of the core"
}
set x0 [expr {[$pll_box xMin] - $keepout}]
set y0 [expr {[$pll_box yMin] - $keepout}]
set x1 [expr {[$pll_box xMax] + $keepout}]
set y1 [expr {[$pll_box yMax] + $keepout}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
    lappend problems "[$inst getName] within 5 um of u_pll"
  }
}
verdict pll_keepout $problems

# ==============================================================================
# Macro orientation and pairs
# ==============================================================================

# Every SRAM pair faces across a pin channel: a mirrored macro (MY) with its
# pins on its east edge, then an R0 macro at the same height to the east. The
# rows left in the channel between the two halos must be 14 um wide to get
# taps.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend rams $inst }
}
set problems {}
if {[llength $rams] != 20} { lappend problems "[llength $rams] SRAMs, not 20" }
foreach inst $rams {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { lappend problems "[$inst getName] is $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "[$inst getName] is not fixed" }
  if {$orient ne "MY"} continue
  set box [$inst getBBox]
  set partner ""
  foreach other $rams {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax]} continue
    if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} { set partner $other }
  }
  if {$partner ne "" && [$partner getOrient] ne "R0"} { set partner "" }
  if {$partner eq ""} {
    lappend problems "[$inst getName] has no R0 partner to its east"
  } else {
    set halos 0
    foreach macro [list $inst $partner] {
      if {[$macro getHalo] ne "NULL"} { set halos [expr {$halos + [[$macro getHalo] xMax]}] }
    }
    set rows [um [expr {[[$partner getBBox] xMin] - [$box xMax] - $halos}]]
    if {$rows < 14.0} { lappend problems [format "pin channel of %s leaves %.2f um of rows" [$inst getName] $rows] }
  }
}
verdict macro_orientation $problems

# ==============================================================================
# Pin sides
# ==============================================================================

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

set problems {}
set north_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob -- $name {
    dom_* - dbg_clk_out - pll_ref_clk { set side north }
    dump_* { set side south }
    default { set side west }
  }
  set box [pin_box $bterm]
  if {![llength $box]} { lappend problems "$name has no pin"; continue }
  lassign $box x0 y0 x1 y1 layer
  switch $side {
    north { set on_edge [expr {$y1 == [$die yMax]}] }
    south { set on_edge [expr {$y0 == [$die yMin]}] }
    west  { set on_edge [expr {$x0 == [$die xMin]}] }
  }
  if {!$on_edge} { lappend problems "$name is not on the $side edge" }
  if {$x0 < [$die xMin] || $x1 > [$die xMax] || $y0 < [$die yMin] || $y1 > [$die yMax]} {
    lappend problems "$name lies outside the die"
  }
  if {$side eq "north"} {
    if {$x1 > [$pll_box xMin] - $keepout} { lappend problems "$name lies over the PLL keep-out" }
    lappend north_x [list $x0 $name]
  }
}

# The reference clock sits next to the keep-out, the handshake west of it and
# the progress pulses furthest west.
set order [lmap entry [lsort -integer -decreasing -index 0 $north_x] {lindex $entry 1}]
if {[lindex $order 0] ne "pll_ref_clk"} { lappend problems "pll_ref_clk is not next to the PLL keep-out" }
set last_handshake [lindex [lsearch -all -regexp $order {^dom_(drain|stop)_}] end]
set first_progress [lindex [lsearch -all -glob $order dom_progress*] 0]
if {$first_progress ne "" && $last_handshake ne "" && $first_progress < $last_handshake} {
  lappend problems "progress pins are not west of the handshake pins"
}

# Chains that share a slice bit stand side by side on the south edge.
set slice_bits [expr {8 * $::env(COMPRESS_BYTES)}]
set south {}
for {set chain 0} {$chain < 1024} {incr chain} {
  lappend south [list [lindex [pin_box [$block findBTerm "dump_chain\[$chain\]"]] 0] $chain]
}
set rank 0
foreach entry [lsort -integer -index 0 $south] { dict set position [lindex $entry 1] $rank; incr rank }
set group [expr {1024 / $slice_bits}]
for {set bit 0} {$bit < $slice_bits} {incr bit} {
  set ranks {}
  for {set chain $bit} {$chain < 1024} {incr chain $slice_bits} { lappend ranks [dict get $position $chain] }
  set ranks [lsort -integer $ranks]
  if {[lindex $ranks end] - [lindex $ranks 0] != $group - 1} {
    lappend problems "chains of slice bit $bit are not side by side"
  }
}
verdict pin_sides $problems

# ==============================================================================
# Routing layers
# ==============================================================================

# Signals use M1 to M7, and the flow's layer settings stay there. M7 runs
# vertically and M6 horizontally.
set top_level [[$tech findLayer M7] getRoutingLevel]
set problems {}
if {[[$tech findLayer M7] getDirection] ne "VERTICAL"}   { lappend problems "M7 is not vertical" }
if {[[$tech findLayer M6] getDirection] ne "HORIZONTAL"} { lappend problems "M6 is not horizontal" }
foreach variable {MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MIN_ROUTING_LAYER} {
  set layer [$tech findLayer $::env($variable)]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    lappend problems "$variable is $::env($variable)"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {[llength $box] && [[$tech findLayer [lindex $box 4]] getRoutingLevel] > $top_level} {
    lappend problems "pin [$bterm getName] on [lindex $box 4]"
  }
}
verdict routing_layers $problems

# ==============================================================================
# Scan chains
# ==============================================================================

source [file join [file dirname [info script]] scan_common.tcl]

# The element that drives a net, looking through buffers.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [list inst $inst] }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Every flop is a scan flop on a chain, or unscanned by design: the
# asynchronous set and reset flops of the reset synchronizers and forced-low
# outputs, and the spare flops, which are known by their names alone. Any
# other flop is off the chains, and a spare may not be a scan flop.
set scan_flops  0
set reset_flops 0
set spare_flops 0
set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set spare [string match spare_* [$inst getName]]
  if {[string match "SDF*" $master]} {
    if {$spare} { lappend problems "spare [$inst getName] is a scan flop" }
    incr scan_flops
    if {[scan_source [[$inst findITerm SE] getNet]] ne [list port scan_en]} {
      lappend problems "[$inst getName]/SE is not driven by scan_en"
    }
  } elseif {$spare} {
    incr spare_flops
  } elseif {[string match "DFFASR*" $master]} {
    incr reset_flops
  } else {
    lappend problems "[$inst getName] ($master) is on no chain"
  }
}

# Each chain is walked back from its scan output to its scan input. A change
# of clock tree needs a lock-up latch, and the last flop must not be the
# first stage of a synchronizer.
set lengths  {}
set latches  0
set on_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
  set length    0
  set last_tree ""
  set element   [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while {1} {
    lassign $element kind object
    if {$kind eq "port"} {
      if {$object ne "scan_in\[$chain\]"} { lappend problems "chain $chain starts at $object" }
      break
    }
    if {$kind ne "inst"} { lappend problems "chain $chain is open after $length flops"; break }
    set master [[$object getMaster] getName]
    if {[string match "DLL*" $master]} {
      incr latches
      set last_tree ""
      set element [scan_source [[$object findITerm D] getNet]]
      continue
    }
    if {![string match "SDFH*" $master]} { lappend problems "chain $chain passes [$object getName]"; break }
    set tree [clock_tree $object]
    if {$last_tree ne "" && $tree ne $last_tree} {
      lappend problems "chain $chain passes from the $tree tree to the $last_tree tree at [$object getName] without a latch"
    }
    if {$length == 0} {
      set source [scan_source [[$object findITerm D] getNet]]
      if {[lindex $source 0] eq "inst" && ([[lindex $source 1] getName] eq "u_pll" || \
          ([regexp {^(DFF|SDF)} [[[lindex $source 1] getMaster] getName]] && [clock_tree [lindex $source 1]] ne $tree))} {
        lappend problems "chain $chain ends on the synchronizer stage [$object getName]"
      }
    }
    set last_tree $tree
    incr length
    if {$length > 100000} { lappend problems "chain $chain loops"; break }
    set element [scan_source [[$object findITerm SI] getNet]]
  }
  lappend lengths $length
  incr on_chain $length
}
if {$on_chain != $scan_flops} { lappend problems "$on_chain of $scan_flops scan flops are on the chains" }
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 2} { lappend problems "chain lengths differ by $spread" }
verdict scan_chains $problems "(lengths $lengths, $latches lock-up latches;\
  unscanned by design: $reset_flops asynchronous-reset flops, $spare_flops spare flops)"

# ==============================================================================
# Spare cells
# ==============================================================================

# Every cluster holds the cells that most clusters hold, all LVT, fixed and
# on the supplies, with every input on its own tie net, which reaches nothing
# else, and every other output open. Gates and the tie cell are dont_touch,
# the flops are not.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> index role]} { dict set clusters $index $role $inst }
}
set problems {}
if {![dict size $clusters]} { lappend problems "no spare cells" }
set contents [dict create]
set tally    [dict create]
dict for {index members} $clusters {
  set kinds [lsort [lmap {role inst} $members {list $role [[$inst getMaster] getName]}]]
  dict set contents $index $kinds
  dict incr tally $kinds
}
set reference {}
dict for {kinds count} $tally {
  if {![llength $reference] || $count > [dict get $tally $reference]} { set reference $kinds }
}
foreach index [lsort -integer [dict keys $clusters]] {
  set members [dict get $clusters $index]
  if {[dict get $contents $index] ne $reference} {
    lappend problems "cluster $index holds other cells than the other clusters"
  }
  set low "NULL"
  if {[dict exists $members tie] && [[dict get $members tie] getFirstOutput] ne "NULL"} {
    set low [[[dict get $members tie] getFirstOutput] getNet]
  }
  if {$low eq "NULL"} { lappend problems "cluster $index has no tie net"; continue }
  set tied 1
  foreach {role inst} $members {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $cell]} { lappend problems "$name is $cell, not LVT" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "$name is [$inst getPlacementStatus], not fixed" }
    set flop [string match DFF* $cell]
    if {$flop && [$inst isDoNotTouch]} { lappend problems "flop $name is dont_touch" }
    if {!$flop && ![$inst isDoNotTouch]} { lappend problems "$name is not dont_touch" }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$mterm getSigType]} {
          lappend problems "$name/[$mterm getName] has no supply"
        }
        continue
      }
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        incr tied
        if {[$iterm getNet] ne $low} { lappend problems "$name/[$mterm getName] is not on its tie net" }
      } elseif {$role ne "tie" && [$iterm getNet] ne "NULL"} {
        lappend problems "$name/[$mterm getName] is connected"
      }
    }
  }
  if {[llength [$low getITerms]] != $tied || [llength [$low getBTerms]]} {
    lappend problems "tie net [$low getName] reaches other pins"
  }
}
verdict spare_cells $problems "([dict size $clusters] clusters of [llength $reference] cells)"

# ==============================================================================
# Revision cells
# ==============================================================================

# Each bit of ID[7:0] keeps the TIEHI and the TIELO of its wrapper, fixed and
# dont_touch, abutting in one row within 10 um of its apb_prdata pin. The cell
# that the bit uses must reach the D pin of its apb_prdata register through
# logic alone, and the other cell must drive nothing.
set problems {}
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_revision\W+(\d+)\W.*u_bit\.u_(high|low)$} [$inst getName] -> index level]} {
    dict set pairs $index $level $inst
  }
}
if {![dict size $pairs]} {
  lappend problems "no revision tie cells"
} elseif {[lsort -integer [dict keys $pairs]] ne {0 1 2 3 4 5 6 7}} {
  lappend problems "revision tie cells for bits [lsort -integer [dict keys $pairs]], not 0 to 7"
}
set metal_release 0
foreach index [lsort -integer [dict keys $pairs]] {
  if {[dict size [dict get $pairs $index]] != 2} { lappend problems "bit $index lacks a tie cell"; continue }
  set high [dict get $pairs $index high]
  set low  [dict get $pairs $index low]
  if {[[$high getMaster] getName] ne "TIEHIx1_ASAP7_75t_L" || [[$low getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
    lappend problems "bit $index has [[$high getMaster] getName] and [[$low getMaster] getName]"
  }

  # Placement
  foreach inst [list $high $low] {
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend problems "[$inst getName] is [$inst getPlacementStatus]" }
    if {![$inst isDoNotTouch]} { lappend problems "[$inst getName] is not dont_touch" }
  }
  set high_box [$high getBBox]
  set low_box  [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
    lappend problems "bit $index cells do not abut in one row"
  }
  set pin [lindex [[$block findBTerm "apb_prdata\[$index\]"] getBPins] 0]
  set distance [um [expr {abs([$high_box yMin] - [[$pin getBBox] yMin]) + [$high_box xMin] - [[$pin getBBox] xMax]}]]
  if {$distance > 10.0} { lappend problems [format "bit %d cells lie %.1f um from apb_prdata\[%d\]" $index $distance $index] }

  # Cell in use
  set used {}
  foreach inst [list $high $low] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [lsearch -all -inline -not -exact [lmap other [[$iterm getNet] getITerms] {expr {$other eq $iterm}}] 1]]} {
        lappend used $inst
      }
    }
  }
  if {[llength $used] != 1} { lappend problems "bit $index drives logic from [llength $used] tie cells"; continue }
  if {$used eq $high} { set metal_release [expr {$metal_release | (1 << $index)}] }

  # Forward cone of the used cell up to the first registers
  set frontier [list [[lindex [$used getITerms] [lsearch -exact [lmap iterm [$used getITerms] {$iterm isOutputSignal}] 1]] getNet]]
  set seen     $frontier
  set reached  0
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] findMTerm CLK] ne "NULL"} {
          if {[regexp {^u_apb\.apb_prdata\W+(\d+)\W} [$load getName] -> register] && $register == $index && \
              [[$iterm getMTerm] getName] eq "D"} {
            set reached 1
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $seen [$output getNet]] < 0} {
            lappend next [$output getNet]
            lappend seen [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {!$reached} { lappend problems "bit $index from [$used getName] does not reach apb_prdata\[$index\]" }
}
verdict revision_cells $problems [format "(ID\[7:0\] = 0x%02X from %d tie pairs)" $metal_release [dict size $pairs]]

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $failures]} {
  utl::error FLW 20 "floorplan check failed: $failures"
}
utl::report "floorplan check passed on $stage"
