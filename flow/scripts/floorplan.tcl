# ------------------------------------------------------------------------------
# floorplan.tcl   Outline, macros, pins, blockages and taps
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design synth

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Outline
# ==============================================================================

# The core holds the first synthesis at 48% utilization, counting standard
# cells and macros, on a 2:1 rectangle with the long side south:
#   cells 5,540 um2 + SRAM 20 x 702.24 um2 + PLL 480 um2 = 20,065 um2
#   core  20,065 / 0.48 = 41,802 um2 = 2h x h, so h = 144.6 um and w = 289.1 um
# Both sides are rounded to 2.16 um (eight rows, 45 M4 tracks), so that rows,
# M4 tracks and the SRAM pins share one grid: 289.44 x 144.72 um, 47.9%.
set core_width  289.44
set core_height 144.72
set margin      2.16

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# A halo cuts the rows around a macro, so that no cell or tap lands in it.
proc set_halo {inst size} {
  set size [expr {round($size * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $size $size $size $size
}

# ==============================================================================
# PLL in the northeast corner
# ==============================================================================

set pll        [$block findInst u_pll]
set pll_width  [um [[$pll getMaster] getWidth]]
set pll_height [um [[$pll getMaster] getHeight]]

# The PLL's M4 pins meet the M4 tracks when its origin is on a multiple of
# 0.048 um in y, and its M7 supply pins meet the M7 tracks on a multiple of
# 0.064 um in x. With the site width and the row height that gives 1.728 um
# in x and 2.16 um in y.
set pll_x      [expr {floor(($core_x1 - $pll_width) / 1.728) * 1.728}]
set pll_y      [expr {floor(($core_y1 - $pll_height) / 2.16) * 2.16}]
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM

# Cells stay 5 um from the PLL.
set keepout 5.0
set_halo $pll $keepout
create_blockage -region [list \
  [expr {max($core_x0, $pll_x - $keepout)}] [expr {max($core_y0, $pll_y - $keepout)}] \
  $core_x1 $core_y1]

# ==============================================================================
# SRAM rows
# ==============================================================================

# Two rows of five facing pairs. The left macro of a pair is mirrored (MY) so
# that both pin edges face the pin channel, and pairs stand back to back. The
# channel and the side margins leave rows of more than 14 um beside the
# 1 um halos, so that every row segment gets taps.
set ram_width   16.72
set ram_height  42.0
set pin_channel 17.28
set ram_halo    1.0
set pair_width  [expr {2 * $ram_width + $pin_channel}]
set row_width   [expr {5 * $pair_width}]
set rows_x0     [expr {$core_x0 + [snap [expr {($core_width - $row_width) / 2}] 0.216]}]

# Bands from south to north: datapath, lower row, clock channel, upper row,
# control. The control band clears the PLL and its keep-out, and macro origins
# sit on the 2.16 um grid.
set north_band  [expr {$pll_height + $keepout + 0.9}]
set upper_y     [expr {$core_y0 + floor(($core_height - $north_band - $ram_height) / 2.16) * 2.16}]
set lower_y     [expr {$core_y0 + floor(($upper_y - $core_y0 - $ram_height - 7.5) / 2.16) * 2.16}]

# Image SRAMs take the lower row and the middle of the upper row, nearest the
# packer, and the mask SRAMs take the outer pairs of the upper row.
set image_rams {}
set mask_rams  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {![regexp {(image|mask)_sram_(\d+)\W} $name -> kind index]} {
    utl::error FLW 1 "SRAM $name is neither an image nor a mask SRAM"
  }
  lappend ${kind}_rams [list $index $name]
}
if {[llength $image_rams] != 16 || [llength $mask_rams] != 4} {
  utl::error FLW 3 "found [llength $image_rams] image and [llength $mask_rams] mask SRAMs, expected 16 and 4"
}
set image_rams [lmap entry [lsort -integer -index 0 $image_rams] {lindex $entry 1}]
set mask_rams  [lmap entry [lsort -integer -index 0 $mask_rams] {lindex $entry 1}]

set lower_slots [lrange $image_rams 0 9]
set upper_slots [concat [lrange $mask_rams 0 1] [lrange $image_rams 10 15] [lrange $mask_rams 2 3]]

foreach slots [list $lower_slots $upper_slots] y [list $lower_y $upper_y] {
  for {set pair 0} {$pair < 5} {incr pair} {
    set x [expr {$rows_x0 + $pair * $pair_width}]
    set left  [lindex $slots [expr {2 * $pair}]]
    set right [lindex $slots [expr {2 * $pair + 1}]]
    place_macro -macro_name $left  -location [list $x $y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$x + $ram_width + $pin_channel}] $y] -orientation R0
    foreach name [list $left $right] {
      set inst [$block findInst $name]
      $inst setPlacementStatus FIRM
      set_halo $inst $ram_halo
    }
  }
}

# ==============================================================================
# Pins
# ==============================================================================

# North and south pins sit on M5 tracks, west pins on M4 tracks.
utl::suppress_message PPL 70
proc place_row {ports layer fixed start step} {
  set position $start
  foreach port $ports {
    if {$layer eq "M5"} {
      set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $port -layer M5 -location [list $x $fixed] -pin_size {0.024 0.384} -force_to_die_boundary
    } else {
      set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $port -layer M4 -location [list $fixed $y] -pin_size {0.384 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc bits {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend ports "$name\[$bit\]" }
  return $ports
}

# South edge. Chains that feed one slice bit (j, j + 8W, j + 16W, ...) sit
# side by side, and the strobe sits in the middle.
set slice_bits [expr {8 * $::env(COMPRESS_BYTES)}]
set chain_order {}
for {set bit 0} {$bit < $slice_bits} {incr bit} {
  for {set chain $bit} {$chain < 1024} {incr chain $slice_bits} { lappend chain_order "dump_chain\[$chain\]" }
}
set south_ports [concat [lrange $chain_order 0 511] dump_strobe [lrange $chain_order 512 end]]
set south_step  [expr {floor($core_width / [llength $south_ports] / 0.048) * 0.048}]
set south_start [expr {$die_width / 2 - $south_step * ([llength $south_ports] - 1) / 2}]
place_row $south_ports M5 0 $south_start $south_step

# North edge, from the PLL keep-out westwards: reference clock, forwarded
# clock, the handshake of each domain, then the progress pulses.
set handshake {}
for {set domain 0} {$domain < 16} {incr domain} {
  lappend handshake "dom_stop_ack\[$domain\]" "dom_stop_req\[$domain\]" \
                    "dom_drain_ack\[$domain\]" "dom_drain_req\[$domain\]"
}
set north_ports [concat pll_ref_clk dbg_clk_out $handshake [bits dom_progress 16]]
set north_step  0.96
place_row $north_ports M5 $die_height [expr {$pll_x - $keepout - 1.0}] [expr {-$north_step}]

# West edge, from north to south: APB and interrupt, reset, then test.
set scan_ports {}
for {set chain 0} {$chain < 16} {incr chain} { lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
set west_ports [concat irq apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
  [bits apb_paddr 16] [bits apb_pwdata 32] [bits apb_prdata 32] apb_pready apb_pslverr \
  ccu_rst_n test_mode scan_en scan_clk $scan_ports]
set west_step  0.96
set west_start [expr {$die_height / 2 + $west_step * ([llength $west_ports] - 1) / 2}]
place_row $west_ports M4 0 $west_start [expr {-$west_step}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 4 "port [$bterm getName] has no place on the edge"
  }
}

# ==============================================================================
# Taps
# ==============================================================================

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

# ==============================================================================
# Clock root
# ==============================================================================

# The root gate and the test clock mux sit just west of the PLL keep-out at
# the height of CLKOUT, so that the tree starts at the PLL. They go in after
# the taps, on the first free sites.
set clkout   [lindex [[[$pll getMaster] findMTerm CLKOUT] getMPins] 0]
set clkout_y [expr {$pll_y + [um [[$clkout getBBox] yMin]]}]
set root_x   [expr {$pll_x - $keepout - 1.0}]
foreach pattern {*u_dbg_mux*u_mux *u_dbg_mux*u_select *u_root_gate*u_gate} {
  set cell [get_cells -hierarchical $pattern]
  if {[llength $cell] != 1} { utl::error FLW 5 "no single clock root cell matches $pattern" }
  set inst [sta::sta_to_db_inst $cell]
  set row  [expr {int(($clkout_y - $core_y0) / 0.27)}]
  set width [um [[$inst getMaster] getWidth]]
  set x     [expr {$core_x0 + floor(($root_x - $width - $core_x0) / 0.054) * 0.054}]
  set y     [expr {$core_y0 + $row * 0.27}]
  while {[llength [lsearch -all -inline -not -exact [lmap other [$block getInsts] {
    set box [$other getBBox]
    expr {[$other isPlaced] && [um [$box yMin]] < $y + 0.27 && [um [$box yMax]] > $y && [um [$box xMin]] < $x + $width && [um [$box xMax]] > $x}
  }] 0]]} {
    set x [expr {$x - 0.054}]
  }
  set orient R0
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {abs([um [$box yMin]] - $y) < 0.001 && [um [$box xMin]] <= $x && [um [$box xMax]] >= $x + $width} {
      set orient [$site_row getOrient]
    }
  }
  place_inst -name [$inst getName] -origin [list $x $y] -orientation $orient -status FIRM
  set root_x $x
}

# ==============================================================================
# Revision cells
# ==============================================================================

# Each bit of ID[7:0] has a TIEHI and a TIELO of its own. The two abut in the
# row of the bit's apb_prdata pin, just inside the west edge, so that a
# metal-only release changes the bit by moving one short wire. They are fixed
# and dont_touch before the tie repair below, which would otherwise give each
# load a new TIEHI and remove the cell in the wrapper.
set revision_cells [get_cells -hierarchical *g_revision*u_bit.u_*]
if {[llength $revision_cells] != 16} {
  utl::error FLW 6 "found [llength $revision_cells] revision tie cells, expected 16"
}
set_dont_touch $revision_cells

set revision_pairs [dict create]
foreach cell $revision_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {g_revision\W+(\d+)\W.*u_bit\.u_(high|low)$} [$inst getName] -> index level]} {
    utl::error FLW 7 "revision cell [$inst getName] has no bit index"
  }
  dict set revision_pairs $index $level $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

set placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { lappend placed_boxes [$inst getBBox] }
}

set revision_inset 5.0
foreach index [lsort -integer [dict keys $revision_pairs]] {
  set high  [dict get $revision_pairs $index high]
  set low   [dict get $revision_pairs $index low]
  set width [um [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]]
  set pin   [[lindex [[$block findBTerm "apb_prdata\[$index\]"] getBPins] 0] getBBox]
  set x     [expr {$core_x0 + [snap $revision_inset 0.054]}]

  # The row that holds the pin's height gives both the y and the orientation.
  # The first 1.1 build found five pairs with their VDD pins off the rail
  # (PSM-0039).
  set pair_row NULL
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box yMin] <= [$pin yMin] && [$pin yMin] < [$box yMax] && [um [$box xMin]] <= $x && [um [$box xMax]] >= $x + $width} {
      set pair_row $site_row
    }
  }
  if {$pair_row eq "NULL"} { utl::error FLW 9 "no row beside apb_prdata\[$index\] for its revision cells" }
  set y      [um [[$pair_row getBBox] yMin]]
  set orient [$pair_row getOrient]

  # Step east past taps and endcaps to the first free pair of sites
  while {[llength [lsearch -all -inline -not -exact [lmap box $placed_boxes {
    expr {[um [$box yMin]] < $y + 0.27 && [um [$box yMax]] > $y && [um [$box xMin]] < $x + $width && [um [$box xMax]] > $x}
  }] 0]]} {
    set x [expr {$x + 0.054}]
  }

  # place_inst takes its origin before the flip, which put a pair on an MX
  # row one row too high, so the pair is placed by its outline instead.
  set left [expr {round($x * $dbu)}]
  foreach inst [list $high $low] {
    $inst setOrient $orient
    $inst setLocation $left [[$pair_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set left [expr {$left + [[$inst getMaster] getWidth]}]
  }
  lappend placed_boxes [$high getBBox] [$low getBBox]
}
utl::report "floorplan: [dict size $revision_pairs] revision tie pairs fixed beside the apb_prdata pins"

# ==============================================================================
# Tie cells
# ==============================================================================

# Synthesis leaves one TIEHI for every unused set input, about 70 pins spread
# over the die, so each load gets a tie cell of its own.
set tie_cell [lindex [get_lib_cells TIEHIx1_ASAP7_75t_L] 0]
repair_tie_fanout -separation 0.5 [get_name [get_property $tie_cell library]]/TIEHIx1_ASAP7_75t_L/H

# ==============================================================================
# Checks and scan flops
# ==============================================================================

# The scan inputs stay open until the chains are stitched after placement, so
# the setup is checked before the swap.
source [file join $scripts_dir check_timing_setup.tcl]
source [file join $scripts_dir scan_swap.tcl]
write_stage floorplan
