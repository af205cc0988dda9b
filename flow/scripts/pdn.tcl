# ------------------------------------------------------------------------------
# pdn.tcl   Power grid, PLL supply and supply pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD  -inst_pattern {.*}      -pin_pattern {^VDD$}  -power
add_global_connection -net VSS  -inst_pattern {.*}      -pin_pattern {^VSS$}  -ground
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power

# The revision tie cells are dont_touch from the floorplan on, and
# global_connect skips such cells (ODB-0383), which left their supply pins
# open. They are released for the connection and held again after it.
set revision_cells [get_cells -hierarchical *g_revision*u_bit.u_*]
unset_dont_touch $revision_cells
global_connect
set_dont_touch $revision_cells
foreach cell $revision_cells {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 8 "[get_full_name $cell] has its [[$iterm getMTerm] getName] pin open"
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Bump sites
# ==============================================================================

# VDD bumps stand on a 50 um grid whose origin is the centre of the PLL, and
# that site carries VDDA. VSS bumps take the same grid moved 25 um in x and y.
# A site is used when a 16 um pad there lies inside the die.
set bump_pitch 50.0
set pad_size   16.0
set die        [$block getDieArea]
set pll_box    [[$block findInst u_pll] getBBox]
set pll_x      [um [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]]
set pll_y      [um [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]]

proc grid_sites {x0 y0 pitch die pad} {
  set low  [expr {$pad / 2}]
  set xmax [expr {[um [$die xMax]] - $pad / 2}]
  set ymax [expr {[um [$die yMax]] - $pad / 2}]
  set x0 [expr {$x0 - floor(($x0 - $low) / $pitch) * $pitch}]
  set y0 [expr {$y0 - floor(($y0 - $low) / $pitch) * $pitch}]
  set sites {}
  for {set x $x0} {$x <= $xmax} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y <= $ymax} {set y [expr {$y + $pitch}]} { lappend sites [list $x $y] }
  }
  return $sites
}

set vdd_sites [grid_sites $pll_x $pll_y $bump_pitch $die $pad_size]
set vss_sites [grid_sites [expr {$pll_x + $bump_pitch / 2}] [expr {$pll_y + $bump_pitch / 2}] $bump_pitch $die $pad_size]
set vdda_site [list $pll_x $pll_y]
set vdd_sites [lsearch -all -inline -not -exact $vdd_sites $vdda_site]
utl::report "bumps: [llength $vdd_sites] VDD, [llength $vss_sites] VSS, 1 VDDA at $vdda_site"

# ==============================================================================
# Core grid
# ==============================================================================

# Rails on M1 and M2, straps on M5 and M6 as in the kit, then a mesh of M7,
# M8 and M9. M9 straps run only in 16 um bands under the bump columns, VDD and
# VSS bands 25 um apart, three 3 um straps to a band. M9 is thin in this kit
# (0.36 ohm a square), so the bands carry the current along the columns.
define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 2.000 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.80 -offset 1.000 -nets {VDD VSS} \
  -extend_to_boundary

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set first_vdd [expr {$pll_x - floor(($pll_x - $core_x0 - 8) / $bump_pitch) * $bump_pitch}]
set first_vss [expr {$first_vdd - $bump_pitch / 2}]
if {$first_vss - $core_x0 > 8} {
  set band_start $first_vss
  set band_nets  {VSS VDD}
} else {
  set band_start $first_vdd
  set band_nets  {VDD VSS}
}
foreach shift {-5.2 0.0 5.2} {
  add_pdn_stripe -grid core -layer M9 -width 3.0 -spacing [expr {$bump_pitch / 2 - 3.0}] \
    -pitch $bump_pitch -offset [expr {$band_start + $shift - $core_x0}] \
    -nets $band_nets -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# SRAM grid
# ==============================================================================

# The SRAM supply pins run across the macro on M4. Denser M5 straps join them
# to the core M6 straps. The core grid runs up to the macro edges without a
# halo, because a 2 um halo left the rows beside the macros 4 to 5 times
# further from a strap and drew four times the drop there.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The core grid is kept out of the PLL corner on M7 to M9 while it is built,
# so that no VDD strap lands on the PLL's own M7 supply pins.
set tech     [ord::get_db_tech]
set pll      [$block findInst u_pll]
set pll_box  [$pll getBBox]
set gap      [expr {round(0.5 * $dbu)}]
set corner_x [expr {[$pll_box xMin] - $gap}]
set corner_y [expr {[$pll_box yMin] - $gap}]
set keepouts {}
foreach layer {M7 M8 M9} {
  lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
    $corner_x $corner_y [$die xMax] [$die yMax]]
}
pdngen
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# ==============================================================================
# PLL supply
# ==============================================================================

# VDDA runs from its own bump to the PLL's M7 pins alone. Over the PLL the
# core M8 VSS straps are carried on to the die edge, and M8 VDDA straps take
# the places of the VDD straps. M9 VDDA straps under the pad complete it.
proc via_array {swire via box margin pitch} {
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($margin * $dbu)}]
  set pitch  [expr {round($pitch * $dbu)}]
  set count 0
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr count
    }
  }
  return $count
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} { return {} }
  return $box
}

set m7     [$tech findLayer M7]
set m8     [$tech findLayer M8]
set via78  [$tech findVia VIA78]
set via89  [$tech findVia VIA89]
set straps [dict create VDDA {} VSS {}]
set wires  [dict create]
foreach net_name {VDDA VSS} {
  dict set wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box xMax] >= $corner_x} continue
      if {[$box yMax] <= [$pll_box yMin] || [$box yMin] >= [$pll_box yMax]} continue
      if {$net_name eq "VSS"} {
        set supply VSS
        set strap [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
      } elseif {[$box yMin] >= [$pll_box yMin] && [$box yMax] <= [$pll_box yMax]} {
        set supply VDDA
        set strap [list [$pll_box xMin] [$box yMin] [$pll_box xMax] [$box yMax]]
      } else {
        continue
      }
      odb::dbSBox_create [dict get $wires $supply] $m8 {*}$strap STRIPE
      dict lappend straps $supply $strap
    }
  }
}

set origin [$pll getLocation]
set vias 0
foreach iterm [$pll getITerms] {
  set net_name [[$iterm getMTerm] getName]
  if {$net_name ni {VDDA VSS}} continue
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $m7} continue
      set pin [list [expr {[lindex $origin 0] + [$geometry xMin]}] [expr {[lindex $origin 1] + [$geometry yMin]}] \
                    [expr {[lindex $origin 0] + [$geometry xMax]}] [expr {[lindex $origin 1] + [$geometry yMax]}]]
      foreach strap [dict get $straps $net_name] {
        set box [overlap $pin $strap]
        if {[llength $box]} { incr vias [via_array [dict get $wires $net_name] $via78 $box 0.03 0.1] }
      }
    }
  }
}

set m9 [$tech findLayer M9]
set pll_cx [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
foreach shift {-5.2 0.0 5.2} {
  set x [expr {$pll_cx + round($shift * $dbu)}]
  set strap [list [expr {$x - round(0.8 * $dbu)}] [$pll_box yMin] [expr {$x + round(0.8 * $dbu)}] [$pll_box yMax]]
  odb::dbSBox_create [dict get $wires VDDA] $m9 {*}$strap STRIPE
  foreach lower [dict get $straps VDDA] {
    set box [overlap $strap $lower]
    if {[llength $box]} { incr vias [via_array [dict get $wires VDDA] $via89 $box 0.03 0.114] }
  }
}
utl::report "pll supply: [llength [dict get $straps VDDA]] VDDA and [llength [dict get $straps VSS]] VSS M8 straps, $vias vias"

# ==============================================================================
# Supply pins and bump sites
# ==============================================================================

# The block draws no bump pad, since a 16 um pad breaks the M9 maximum width.
# Its supply pins are the M8 and M9 straps, so that the abstract shows nothing
# else on those layers, and the bump sites go to the bump file for the chip,
# where sign-off feeds the M9 straps under each site.
set sites [open $build_dir/bump_sites.txt w]
foreach {net_name net_sites} [list VDD $vdd_sites VSS $vss_sites VDDA [list $vdda_site]] {
  foreach site $net_sites { puts $sites "$net_name $site" }
}
close $sites

foreach net_name {VDD VSS VDDA} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  } else {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ni [list $m8 $m9]} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr pins
    }
  }
  if {!$pins} { utl::error FLW 32 "$net_name has no M8 or M9 strap for a pin" }
  utl::report "pins: $pins M8 and M9 straps of $net_name"
}

# ==============================================================================
# Connectivity
# ==============================================================================

# Cells are not placed yet, so the grid, the macros and the taps are checked.
foreach net_name {VDD VSS VDDA} {
  check_power_grid -net $net_name -floorplanning -error_file $build_dir/reports/pdn_$net_name.rpt
}
write_stage pdn
