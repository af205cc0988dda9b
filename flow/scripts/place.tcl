# ------------------------------------------------------------------------------
# place.tcl   Timing repair of the placed design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design global_place
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

# ==============================================================================
# Port buffers
# ==============================================================================

# Every data port meets one buffer at its pin. Clock ports feed their muxes
# directly, and dbg_clk_out gets its driver in the clock tree stage.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
  if {$name in {apb_pclk pll_ref_clk scan_clk dbg_clk_out}} continue
  if {![llength [$net getITerms]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$die xMin] + $dbu), [$die xMax] - 3 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$die yMin] + $dbu), [$die yMax] - 2 * $dbu) / double($dbu)}]
  if {[$bterm getIoType] eq "OUTPUT"} {
    # An output's buffer drives the port alone. insert_buffer -net would put
    # it ahead of the cells inside that read the same net as well, and the
    # closure run had a BUFx2 in a CRC path so.
    set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] port_buffer_$port_buffers]
    set port_net [odb::dbNet_create $block port_buffer_net_$port_buffers]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
  } else {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list $x $y] -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  }
  incr port_buffers
}
utl::report "place: $port_buffers port buffers"
detailed_placement

# ==============================================================================
# Electrical repair
# ==============================================================================

repair_design -slew_margin 20 -cap_margin 20
detailed_placement
write_db $build_dir/place_design.odb

# ==============================================================================
# Setup repair at both corners
# ==============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
set report_stage place
source [file join $scripts_dir timing_report.tcl]
write_stage place

# Picture of the placed design
write_def $build_dir/place.def
exec $::env(PYTHON_EXE) [file join $scripts_dir layout_image.py] $build_dir/place.def $build_dir/place.png
