# ------------------------------------------------------------------------------
# views_check_lef.tcl   Abstract against the placed pins and cover rules
# ------------------------------------------------------------------------------

set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set view_lef   [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$::env(FLOW_BUILD)/views/jonquil_ccu.lef"}]

read_db $::env(FLOW_BUILD)/$view_stage.odb
read_lef -library $view_lef

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set master [[ord::get_db] findMaster jonquil_ccu]
set faults {}

if {$master eq "NULL"} { utl::error FLW 40 "$view_lef holds no macro jonquil_ccu" }

# ==============================================================================
# Outline
# ==============================================================================

if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType], not BLOCK" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}],\
    die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}]"
}

# ==============================================================================
# Signal pins
# ==============================================================================

# Each pin must sit on the side that the specification gives its port, on a
# routing layer that runs across that side, with the placed shape.
set routing_layers {M2 M3 M4 M5 M6 M7}
set side_of_port {
  dom_*        north
  dbg_clk_out  north
  pll_ref_clk  north
  dump_*       south
  *            west
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { lappend faults "$name: no pin"; continue }
  incr signal_pins

  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend placed [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  set drawn {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $placed] ne [lsort $drawn]} { lappend faults "$name: shapes $drawn, placed $placed" }

  foreach {pattern side} $side_of_port {
    if {[string match $pattern $name]} break
  }
  set direction [expr {$side eq "west" ? "HORIZONTAL" : "VERTICAL"}]
  foreach shape $drawn {
    lassign $shape layer x0 y0 x1 y1
    switch $side {
      north { set on_side [expr {$y1 == [$die dy]}] }
      south { set on_side [expr {$y0 == 0}] }
      west  { set on_side [expr {$x0 == 0}] }
    }
    if {!$on_side} { lappend faults "$name: not on the $side edge" }
    if {$layer ni $routing_layers} { lappend faults "$name: on $layer" }
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne $direction} {
      lappend faults "$name: $layer does not run across the $side edge"
    }
  }
}

foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[$block findBTerm [$mterm getName]] eq "NULL"} { lappend faults "[$mterm getName]: not a port" }
}

# ==============================================================================
# Supply pins
# ==============================================================================

foreach {net_name use} {VDD POWER VSS GROUND VDDA POWER} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} { lappend faults "$net_name: no pin"; continue }
  if {[$mterm getSigType] ne $use} { lappend faults "$net_name: use [$mterm getSigType]" }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[[$box getTechLayer] getName] ni {M8 M9}} {
        lappend faults "$net_name: shape on [[$box getTechLayer] getName]"
      }
    }
  }
  if {$shapes == 0} { lappend faults "$net_name: no shape" }
}

# ==============================================================================
# Cover
# ==============================================================================

# M1 to M7 are covered over the whole block, and nothing else is.
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend faults "cover on $layer"; continue }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    lappend covered $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} { lappend faults "$layer not covered over the block" }
}

# ==============================================================================
# Verdict
# ==============================================================================

foreach fault $faults { puts "views: $fault" }
if {[llength $faults]} { utl::error FLW 41 "[file tail $view_lef]: [llength $faults] faults" }
utl::report "views: [file tail $view_lef] passes, $signal_pins signal pins"
