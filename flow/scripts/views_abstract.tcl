# ------------------------------------------------------------------------------
# views_abstract.tcl   Hand-off netlists and LEF abstract
# ------------------------------------------------------------------------------

set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set view_dir   $::env(FLOW_BUILD)/views
file mkdir $view_dir $::env(FLOW_BUILD)/objects
read_db $::env(FLOW_BUILD)/$view_stage.odb

# ==============================================================================
# Netlists
# ==============================================================================

# The logical netlist leaves out fill and taps, which have no function. The
# physical one keeps every cell and the supply connections.
set block [ord::get_db_block]
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $view_dir/jonquil_ccu.v
write_verilog -include_pwr_gnd $view_dir/jonquil_ccu_physical.v

# ==============================================================================
# Abstract
# ==============================================================================

# The supply pins are the block's pin shapes where it has them. A supply net
# without pins gets its M9 straps as pins.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS VDDA} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL" && [llength [$bterm getBPins]]} continue
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

# The abstract covers every layer that the block uses. M8 and M9 are left to
# the chip's supply mesh, which lands on the supply pins, so only the cover of
# M1 to M7 is kept.
set abstract_lef $::env(FLOW_BUILD)/objects/jonquil_ccu_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract_lef

set kept_layers {M1 M2 M3 M4 M5 M6 M7}
set source_file [open $abstract_lef]
set view_file   [open $view_dir/jonquil_ccu.lef w]
set in_cover 0
set keep 1
foreach line [split [string trimright [read $source_file] \n] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_cover 1 }
  if {$in_cover && [regexp {^\s*END\s*$} $line]} { set in_cover 0; set keep 1 }
  if {$in_cover && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $kept_layers}]
  }
  if {$keep} { puts $view_file $line }
}
close $source_file
close $view_file
