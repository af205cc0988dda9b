# ------------------------------------------------------------------------------
# cts.tcl   Debug clock fishbone, SRAM clocks and timing repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design place
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set root_buffer      BUFx24_ASAP7_75t_SL
set trunk_buffer     BUFx24_ASAP7_75t_SL
set tap_buffer       BUFx16f_ASAP7_75t_SL
set sram_buffer      BUFx8_ASAP7_75t_SL
set delay_buffer     BUFx2_ASAP7_75t_SL
set port_buffer      BUFx8_ASAP7_75t_SL

proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

proc new_buffer {master name input_net output_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# ==============================================================================
# Clock root beside the PLL
# ==============================================================================

# The root gate and the test clock mux belong just outside the PLL keep-out,
# next to CLKOUT. Where the floorplan has not fixed them there, the placer
# pulls them towards the scan_clk pin on the west edge, which left about
# 260 um of unbuffered wire ahead of the tree, so they are moved here.
set pll      [$block findInst u_pll]
set pin_box  [[$pll findITerm CLKOUT] getBBox]
set gate     [sta::sta_to_db_inst [lindex [get_cells -hierarchical *u_root_gate*u_gate] 0]]
set mux      [sta::sta_to_db_inst [lindex [get_cells -hierarchical *u_dbg_mux*u_mux] 0]]
set selector [sta::sta_to_db_inst [lindex [get_cells -hierarchical *u_dbg_mux*u_select] 0]]
if {[$mux getPlacementStatus] eq "PLACED"} {
  set gate_x [expr {[[$pll getBBox] xMin] / double($dbu) - 9.0}]
  set gate_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  $gate     setLocation [um $gate_x] [um $gate_y]
  $mux      setLocation [um [expr {$gate_x - 3.0}]] [um $gate_y]
  $selector setLocation [um [expr {$gate_x - 5.0}]] [um $gate_y]
}
lassign [$mux getLocation] mux_x mux_y
set root_x [expr {$mux_x / double($dbu) - 2.0}]
set root_y [expr {$mux_y / double($dbu)}]

# ==============================================================================
# SRAM clock pins and the forwarded clock off the tree
# ==============================================================================

# The tree builder would give the SRAMs a macro tree of their own. Their clock
# pins are hung on the register tree after it is built.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  [$inst findITerm clk] disconnect
  lappend rams $inst
}

# The mux output net carries the port's name from synthesis. It is renamed
# when the port leaves it, or the netlist writer would join the two again.
set root_net [[$mux findITerm Y] getNet]
set port     [$block findBTerm dbg_clk_out]
$port disconnect
$root_net rename dbg_clock_root
set port_net [odb::dbNet_create $block dbg_clk_out_port]
$port connect $port_net

# ==============================================================================
# Trunk and spine
# ==============================================================================

# Rib columns are the pin channels of the SRAM pairs. The spine runs along the
# channel between the two rows. The registers beyond the outer pairs join the
# nearest channel, because a rib of its own at either margin held about 100
# registers and came out 50 ps ahead of the others.
set ram_boxes   [lmap inst $rams {$inst getBBox}]
set rows_top    [tcl::mathfunc::max {*}[lmap box $ram_boxes {$box yMax}]]
set rows_bottom [tcl::mathfunc::min {*}[lmap box $ram_boxes {$box yMin}]]
set middle      [expr {($rows_top + $rows_bottom) / 2}]
set lower_top    $rows_bottom
set upper_bottom $rows_top
foreach box $ram_boxes {
  if {[$box yMax] < $middle} { set lower_top [expr {max($lower_top, [$box yMax])}] }
  if {[$box yMin] > $middle} { set upper_bottom [expr {min($upper_bottom, [$box yMin])}] }
}
set channel_y [expr {($lower_top + $upper_bottom) / 2.0 / $dbu}]

set lower_spans [lsort -integer -index 0 [lmap box $ram_boxes {
  if {[$box yMax] > $middle} continue
  list [$box xMin] [$box xMax]
}]]
set core [$block getCoreArea]
set ribs {}
set left [lindex $lower_spans 0 1]
foreach span [lrange $lower_spans 1 end] {
  lassign $span x0 x1
  if {$x0 - $left > [um 2.0]} { lappend ribs [expr {($left + $x0) / 2.0 / $dbu}] }
  set left $x1
}
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

set root   [new_buffer $root_buffer clock_root $root_net clock_trunk_north $root_x $root_y]
set corner [new_buffer $trunk_buffer clock_trunk [[$root findITerm Y] getNet] clock_trunk_down $centre $root_y]
set spine  [new_buffer $trunk_buffer clock_spine [[$corner findITerm Y] getNet] clock_spine_net $centre $channel_y]
set spine_net [[$spine findITerm Y] getNet]

set taps {}
foreach x $ribs {
  set index [llength $taps]
  lappend taps [new_buffer $tap_buffer clock_tap_$index $spine_net clock_rib_$index $x $channel_y]
}
utl::report [format "cts: root at (%.1f, %.1f), spine at y %.1f, ribs at %s" \
  $root_x $root_y $channel_y [lmap x $ribs {format %.1f $x}]]

# Every register and gate on the root net moves to the rib nearest in x.
set moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root || $inst eq $mux || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set best 0
  for {set index 1} {$index < [llength $ribs]} {incr index} {
    if {abs($x - [lindex $ribs $index]) < abs($x - [lindex $ribs $best])} { set best $index }
  }
  $iterm disconnect
  $iterm connect [[[lindex $taps $best] findITerm Y] getNet]
  incr moved
}
utl::report "cts: $moved clock pins spread over [llength $taps] ribs"

# The trunk rule doubles spacing only. A doubled width is an even multiple of
# the M4 minimum, which the deck forbids at the trunk buffers' via stacks.
create_ndr -name clock_trunk -spacing *2
foreach net [list [[$root findITerm Y] getNet] [[$corner findITerm Y] getNet] $spine_net] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# ==============================================================================
# Trees below the ribs and the APB clock
# ==============================================================================

set apb_mux [sta::sta_to_db_inst [lindex [get_cells -hierarchical *u_apb_mux*u_mux] 0]]
set apb_net [[$apb_mux findITerm Y] getNet]
set rib_nets [lmap tap $taps {[[$tap findITerm Y] getNet] getName}]

set_cts_config -root_buf $tap_buffer -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [concat $rib_nets [$apb_net getName]] -sink_clustering_enable

# The tree builder puts a root buffer of its own right after each tap, so the
# tap is taken out and that root buffer hangs on the spine directly.
set rib_roots {}
foreach tap $taps {
  set rib_net [[$tap findITerm Y] getNet]
  set sinks {}
  foreach iterm [$rib_net getITerms] {
    if {[$iterm getInst] ne $tap} { lappend sinks $iterm }
  }
  if {[llength $sinks] != 1} {
    lappend rib_roots $tap
    continue
  }
  set root_input [lindex $sinks 0]
  $root_input disconnect
  [$tap findITerm A] disconnect
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $rib_net
  $root_input connect $spine_net
  lappend rib_roots [$root_input getInst]
}
set taps $rib_roots
write_db $build_dir/4_cts_tree.odb

# Arrivals are measured with test_mode held low, since scan_clk reaches every
# tree through the muxes as well and would give the later of the two clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_worst_slack -max

# ==============================================================================
# Rib balance
# ==============================================================================

# The rib trees differ in depth with their sink counts, and the outer ribs
# sit furthest along the spine. A rib more than 15 ps ahead of the latest
# gets a delay buffer ahead of its root. A buffer is worth about 20 ps, so a
# smaller threshold only trades places between the ribs.
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [regexp {^BUF|^INV} [[$inst getMaster] getName]]} {
      if {[$output getNet] ne "NULL"} { lappend found {*}[tree_sinks [$output getNet]] }
    } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$total / max(1, [llength $pins])}]
}

set rib_sinks [lmap tap $taps {tree_sinks [[$tap findITerm Y] getNet]}]
set added 0
for {set pass 0} {$pass < 4} {incr pass} {
  set means [lmap sinks $rib_sinks {mean_arrival $sinks}]
  set latest [tcl::mathfunc::max {*}$means]
  utl::report "cts: rib means [lmap value $means {format %.1f $value}] ps"
  set changed 0
  foreach tap $taps value $means {
    if {$latest - $value < 15.0} continue
    set input [$tap findITerm A]
    set source [$input getNet]
    $input disconnect
    lassign [$tap getLocation] x y
    set delay [new_buffer $delay_buffer clock_balance_$added $source clock_balance_net_$added \
                 [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]]
    $input connect [[$delay findITerm Y] getNet]
    incr added
    incr changed
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
}
utl::report "cts: $added balance buffers ahead of the rib taps"

# ==============================================================================
# SRAM clocks
# ==============================================================================

source [file join $scripts_dir scan_common.tcl]

# Each SRAM pair gets its own leaf driver. It hangs on the tree level whose
# arrival puts the SRAM clock 20 to 40 ps ahead of the pair's write
# registers, so that the SRAM hold of 50 ps is met without hold buffers.
proc write_registers {ram} {
  set pins [get_pins -of_objects [get_cells [$ram getName]] -filter "direction == input"]
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {[$inst findITerm CLK] eq "NULL" || [clock_tree $inst] ne "debug"} continue
    lappend found $inst
  }
  return [lsort -unique $found]
}

proc upstream_nets {net} {
  set chain [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    lappend chain $net
  }
  return $chain
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  return [get_property [get_pins [$driver getName]] arrival_max_rise]
}

# The flow's merged constraints let scan_clk reach every tree through the
# root mux, and an arrival property is the latest or earliest over every
# clock and both corners. While the SRAM drivers are chosen, test_mode is
# held at 0, so the first guess below reads the debug clock's late arrival,
# which is the slow corner's.
set_case_analysis 0 [get_ports test_mode]

set pairs {}
foreach ram $rams {
  if {[$ram getOrient] ne "MY"} continue
  set box [$ram getBBox]
  set partner ""
  foreach other $rams {
    set other_box [$other getBBox]
    if {[$other getOrient] ne "R0" || [$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax]} continue
    if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} { set partner $other }
  }
  lappend pairs [list $ram $partner]
}

# A first guess of 60 ps for the leaf driver and its wire at SS picks the
# tree level. The driver then moves one level up while the measured offset is
# under 20 ps and one level down above 50 ps, since a level is worth about
# 25 ps and an offset a little over 40 ps still meets the SRAM hold.
set sram_buffer_delay 60.0
set pair_index 0
set sram_pairs {}
foreach members $pairs {
  set registers {}
  foreach ram $members { lappend registers {*}[write_registers $ram] }
  if {![llength $registers]} { utl::error FLW 60 "no write registers found for [lmap ram $members {$ram getName}]" }
  set register_pins [lmap register $registers {format %s/CLK [$register getName]}]
  set register_mean [mean_arrival $register_pins]

  set leaves [dict create]
  foreach register $registers { dict incr leaves [[[$register findITerm CLK] getNet] getName] }
  set leaf_net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
  set levels [upstream_nets $leaf_net]

  set target [expr {$register_mean - 30.0 - $sram_buffer_delay}]
  set level 0
  for {set index 1} {$index < [llength $levels]} {incr index} {
    if {abs([net_arrival [lindex $levels $index]] - $target) < abs([net_arrival [lindex $levels $level]] - $target)} { set level $index }
  }

  set xs [lmap ram $members {expr {([[$ram getBBox] xMin] + [[$ram getBBox] xMax]) / 2}}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
  set y [expr {[[[lindex $members 0] getBBox] yMax] / double($dbu) - 1.0}]
  set driver [new_buffer $sram_buffer clock_sram_$pair_index [lindex $levels $level] clock_sram_net_$pair_index $x $y]
  foreach ram $members { [$ram findITerm clk] connect [[$driver findITerm Y] getNet] }
  lappend sram_pairs [list $driver $members $register_pins $levels $level]
  incr pair_index
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# An SRAM is measured as the clock report does: the mean latency of its
# writers' clock pins against its own, each midway between the early and the
# late arrival of the debug clock at SS. Both arrivals come from the checks at
# the cell's data pins (the capture clock's delay of a setup check and of a
# hold check in the slow scene), since an arrival property would mix the
# corners: in 1.0 it put the SRAMs about 5 ps off the clock report.
proc debug_latencies {cells} {
  set pins [get_pins -of_objects $cells -filter "direction == input"]
  set arrivals [dict create]
  foreach path_delay {max min} {
    foreach end [find_timing_paths -to $pins -path_delay $path_delay -scene slow \
                   -group_path_count 1000000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
      if {[get_name [sta::PathEnd_target_clk $end]] ne "dbg_clk"} continue
      set cell [get_name [get_cells -of_objects [sta::PathEnd_pin $end]]]
      dict set arrivals $cell $path_delay [expr {1e12 * [sta::PathEnd_target_clk_delay $end]}]
    }
  }
  set latencies [dict create]
  foreach cell $cells {
    set name [get_name $cell]
    if {![dict exists $arrivals $name max] || ![dict exists $arrivals $name min]} {
      utl::error FLW 66 "no debug clock check at SS on the data pins of $name"
    }
    dict set latencies $name [expr {([dict get $arrivals $name max] + [dict get $arrivals $name min]) / 2.0}]
  }
  return $latencies
}

proc ram_ahead {ram} {
  set ram_cell [get_cells [$ram getName]]
  set writers {}
  set writer_cells [dict create]
  foreach pin [get_pins -of_objects $ram_cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set cell [get_cells -of_objects $start]
      if {[[sta::sta_to_db_inst $cell] findITerm CLK] eq "NULL"} continue
      lappend writers [get_name $cell]
      dict set writer_cells [get_name $cell] $cell
    }
  }
  set latencies [debug_latencies [concat [list $ram_cell] [dict values $writer_cells]]]
  set total 0.0
  foreach writer $writers { set total [expr {$total + [dict get $latencies $writer]}] }
  return [expr {$total / [llength $writers] - [dict get $latencies [get_name $ram_cell]]}]
}

proc pair_window {members} {
  set values [lmap ram $members {ram_ahead $ram}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A level is worth about 25 ps. The driver moves one level up while the pair's
# earliest SRAM is under 24 ps ahead and one level down above 50 ps.
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  set updated {}
  foreach entry $sram_pairs {
    lassign $entry driver members register_pins levels level
    lassign [pair_window $members] low high
    utl::report [format "cts: SRAM driver %s on %s, %.1f to %.1f ps ahead of its writers" \
      [$driver getName] [[lindex $levels $level] getName] $low $high]
    set next $level
    if {$low < 24.0 && $level + 1 < [llength $levels]} { set next [expr {$level + 1}] }
    if {$high > 50.0 && $level > 0} { set next [expr {$level - 1}] }
    if {$next != $level} {
      set input [$driver findITerm A]
      $input disconnect
      $input connect [lindex $levels $next]
      incr moved
    }
    lappend updated [list $driver $members $register_pins $levels $next]
  }
  set sram_pairs $updated
  if {!$moved} break
  estimate_parasitics -placement
}

# A pair still more than 36 ps ahead gets a small buffer ahead of its driver,
# worth 10 to 15 ps, and keeps it only if the earliest SRAM stays 24 ps ahead.
set trims 0
foreach entry $sram_pairs {
  lassign $entry driver members
  for {set step 0} {$step < 2} {incr step} {
    lassign [pair_window $members] low high
    if {$high <= 36.0} break
    set input  [$driver findITerm A]
    set source [$input getNet]
    lassign [$driver getLocation] x y
    set trim [new_buffer $delay_buffer clock_sram_trim_$trims $source clock_sram_trim_net_$trims \
                [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]]
    $input disconnect
    $input connect [[$trim findITerm Y] getNet]
    estimate_parasitics -placement
    lassign [pair_window $members] trimmed_low trimmed_high
    if {$trimmed_low < 24.0} {
      set trim_net [[$trim findITerm Y] getNet]
      $input disconnect
      $input connect $source
      [$trim findITerm A] disconnect
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $trim_net
      estimate_parasitics -placement
      break
    }
    incr trims
  }
  lassign [pair_window $members] low high
  utl::report [format "cts: SRAM driver %s, %.1f to %.1f ps ahead of its writers" [$driver getName] $low $high]
}
utl::report "cts: $trims trim buffers ahead of the SRAM drivers"

# A trim buffer is a coarse step. The driver's own cell is a fine one, since
# it drives two SRAM clock pins: a trial on the placed design of the second
# closure run put the pair of SRAMs 0 and 1 at 30.2, 23.7 and 13.2 ps ahead
# with BUFx8 in SLVT, LVT and RVT, and at 22.2 ps with BUFx6f in LVT. A pair
# still more than 33 ps ahead takes the cell that puts its middle nearest
# 28 ps, with its earliest SRAM at least 22 ps ahead. Routing moved the SRAMs
# of the first closure run between 3 ps later and 6 ps earlier than these
# estimates, which leaves 20 to 40 ps after routing.
set driver_cells {BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_R}
set resized 0
foreach entry $sram_pairs {
  lassign $entry driver members
  lassign [pair_window $members] low high
  if {$high > 33.0} {
    set original [$driver getMaster]
    set best $original
    set best_gap [expr {abs(($low + $high) / 2.0 - 28.0)}]
    foreach cell $driver_cells {
      set master [[ord::get_db] findMaster $cell]
      $driver swapMaster $master
      lassign [pair_window $members] cell_low cell_high
      set gap [expr {abs(($cell_low + $cell_high) / 2.0 - 28.0)}]
      if {$cell_low >= 22.0 && $gap < $best_gap} {
        set best $master
        set best_gap $gap
      }
    }
    $driver swapMaster $best
    if {$best ne $original} { incr resized }
  }
  lassign [pair_window $members] low high
  utl::report [format "cts: SRAM driver %s (%s), %.1f to %.1f ps ahead of its writers" \
    [$driver getName] [[$driver getMaster] getName] $low $high]
}
utl::report "cts: $resized SRAM drivers given another cell"
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# ==============================================================================
# Forwarded clock
# ==============================================================================

# dbg_clk_out leaves from the tree net whose arrival, with a port buffer and
# its wire, comes closest to the mean register arrival.
set all_sinks [concat {*}$rib_sinks]
set register_mean [mean_arrival $all_sinks]
set port      [$block findBTerm dbg_clk_out]
set port_box  [$port getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y    [expr {min([$port_box yMin] / double($dbu), [$core yMax] / double($dbu) - 1.0)}]
set port_source ""
set best_score 1e9
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_|^clock_rib_} [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x / double($dbu) - $port_x) + abs($y / double($dbu) - $port_y)}]
  set score [expr {abs([net_arrival $net] + 30.0 + 0.2 * $distance - $register_mean) + 0.1 * $distance}]
  if {$score < $best_score} { set best_score $score; set port_source $net }
}
set port_driver [new_buffer $port_buffer clock_port $port_source clock_port_net $port_x $port_y]
$port disconnect
odb::dbNet_destroy $port_net
$port connect [[$port_driver findITerm Y] getNet]
utl::report "cts: dbg_clk_out from [$port_source getName]"

detailed_placement
check_placement -verbose

# ==============================================================================
# scan_clk to the trees
# ==============================================================================

# In shift mode scan_clk enters the debug tree at the mux beside the PLL and
# the APB tree at its own mux near the west edge. Every chain and data path
# between the trees is timed then, so the APB leg is delayed until both trees
# see scan_clk at the same time, and the long leg to the PLL gets repeaters.
proc scan_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      if {"scan_clk" in [lmap bterm [$net getBTerms] {$bterm getName}]} { return $iterm }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  utl::error FLW 62 "no scan_clk input found on [$inst getName]"
}

proc net_source_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [[$driver getInst] getLocation] }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc insert_ahead {pin master name} {
  global dbu
  set source [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  set cell [new_buffer $master $name $source ${name}_net [expr {$x / double($dbu) - 1.5}] [expr {$y / double($dbu)}]]
  $pin disconnect
  $pin connect [[$cell findITerm Y] getNet]
  return $cell
}

proc remove_ahead {pin cell} {
  set source [[$cell findITerm A] getNet]
  set net [[$cell findITerm Y] getNet]
  $pin disconnect
  $pin connect $source
  [$cell findITerm A] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

set dbg_scan_pin [scan_clock_pin $mux]
set apb_scan_pin [scan_clock_pin $apb_mux]

# Repeaters every 70 um or less along the leg to the debug mux
set scan_source [$dbg_scan_pin getNet]
lassign [net_source_xy $scan_source] from_x from_y
lassign [[$dbg_scan_pin getInst] getLocation] to_x to_y
set span_x [expr {($to_x - $from_x) / double($dbu)}]
set span_y [expr {($to_y - $from_y) / double($dbu)}]
set length [expr {abs($span_x) + abs($span_y)}]
set repeaters [expr {int($length / 70.0)}]
set previous $scan_source
for {set index 1} {$index <= $repeaters} {incr index} {
  set along [expr {$length * $index / ($repeaters + 1.0)}]
  if {$along <= abs($span_x)} {
    set x [expr {$from_x / double($dbu) + ($span_x < 0 ? -$along : $along)}]
    set y [expr {$from_y / double($dbu)}]
  } else {
    set x [expr {$to_x / double($dbu)}]
    set y [expr {$from_y / double($dbu) + ($span_y < 0 ? -1 : 1) * ($along - abs($span_x))}]
  }
  set repeater [new_buffer BUFx12f_ASAP7_75t_SL scan_clock_repeater_$index $previous scan_clock_leg_$index $x $y]
  set previous [[$repeater findITerm Y] getNet]
}
if {$repeaters} {
  $dbg_scan_pin disconnect
  $dbg_scan_pin connect $previous
}
utl::report [format "cts: scan_clk leg to the debug mux %.0f um, %d repeaters" $length $repeaters]
detailed_placement

# Delay cells ahead of the APB mux, largest first, while the APB tree is more
# than 8 ps early and the next cell does not make it more than 8 ps late
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set apb_sinks [tree_sinks $apb_net]
proc scan_gap {} {
  global all_sinks apb_sinks
  estimate_parasitics -placement
  return [expr {[mean_arrival $all_sinks] - [mean_arrival $apb_sinks]}]
}
set gap [scan_gap]
utl::report [format "cts: scan_clk reaches the APB tree %.1f ps before the debug tree" $gap]
set balance_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
set added 0
while {$gap > 8.0 && $added < 24} {
  set placed 0
  foreach master $balance_cells {
    set cell [insert_ahead $apb_scan_pin $master scan_clock_delay_$added]
    set trial [scan_gap]
    if {$trial >= -8.0} {
      set gap $trial
      set placed 1
      break
    }
    remove_ahead $apb_scan_pin $cell
  }
  if {!$placed} break
  incr added
}
utl::report [format "cts: %d delay cells on the APB scan_clk leg, %.1f ps left" $added $gap]
unset_case_analysis [get_ports test_mode]
detailed_placement
check_placement -verbose

# ==============================================================================
# Timing repair with the tree
# ==============================================================================

# The port budgets follow the propagated clock, so the constraints are read
# again now that every sink hangs on its tree.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set report_stage cts_tree
source [file join $scripts_dir timing_report.tcl]

repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold buffers are taken from RVT, with the RVT delay cells (HB*xp67) freed
# for this step only. They give about twice the delay of BUFx2 for the same
# area, which matters on the 1,024 chain inputs that all need hold delay.
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL */HB*_ASAP7_75t_L */HB*_ASAP7_75t_SL}]
set delay_cells  [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_dont_use $fast_buffers
unset_dont_use $delay_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
unset_dont_use $fast_buffers
set_dont_use $::env(DONT_USE_CELLS)
source [file join $scripts_dir mend_hold.tcl]
mend_hold 10 10 cts_hold

detailed_placement
check_placement -verbose
global_connect

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
set report_stage cts
source [file join $scripts_dir timing_report.tcl]
write_db $build_dir/4_cts.odb
file copy -force $::env(SDC_FILE) $build_dir/4_cts.sdc
