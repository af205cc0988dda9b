# ------------------------------------------------------------------------------
# congestion_map.tcl   Global route congestion picture
# ------------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]

# The route stage leaves the usage and capacity of every GCell in the
# database, so the map shows that stage's own global route without routing
# again. A database without them would give an empty picture, so the script
# stops instead.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "congestion_map: $::env(DATABASE) has no GCell grid" }
set layer   [[$block getTech] findLayer M2]
set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]
set capacity 0
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
  }
}
if {$capacity == 0} { error "congestion_map: the GCell grid of $::env(DATABASE) holds no routing data" }

# ==============================================================================
# Display
# ==============================================================================

# Routing shapes and standard cells would cover the map, so only the macros,
# highlighted, and the map itself are shown. GCells under 50% are left dark.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing Alpha 200
select -name "*_sram_*.u_macro" -type Inst -highlight 2
select -name u_pll -type Inst -highlight 1
gui::clear_selections

# The legend is drawn in the top right corner of the picture, so the area
# reaches 45 um east of the die to keep it off the PLL.
set die     [$block getDieArea]
set corners [list [$die xMin] [$die yMin] [expr {[$die xMax] + [ord::microns_to_dbu 45.0]}] [$die yMax]]
set area    [lmap value $corners {ord::dbu_to_microns $value}]
save_image -area $area -width 1200 $::env(PICTURE)
puts "congestion_map: $::env(PICTURE), $columns x $rows GCells"
