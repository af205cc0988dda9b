# ------------------------------------------------------------------------------
# views_compare.tcl   Port slacks of the timing model against sign-off
# ------------------------------------------------------------------------------

set view_dir       $::env(VIEW_DIR)
set signoff_timing $::env(SIGNOFF_TIMING)
set table_file     $view_dir/port_timing.txt

# ==============================================================================
# Block views as a chip reads them
# ==============================================================================

set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_liberty -corner slow $view_dir/jonquil_ccu_SS.lib
read_liberty -corner fast $view_dir/jonquil_ccu_FF.lib
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $view_dir/jonquil_ccu.lef

# The wrapper joins every signal pin of the abstract to a port of its own name.
set master [[ord::get_db] findMaster jonquil_ccu]
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
    dict set widths $name [expr {$index + 1}]
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}

set wrapper_file $::env(OBJECTS_DIR)/jonquil_ccu_wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "module jonquil_ccu_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $wrapper "  [dict get $directions $name] $range$name;"
}
puts $wrapper "  jonquil_ccu u_ccu ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $wrapper_file
link_design jonquil_ccu_wrapper

# ==============================================================================
# Chip-side constraints
# ==============================================================================

# The chip clocks the north and south logic from dbg_clk_out, so that pin is
# the debug clock here. With ideal clocks the timer takes the model's own clock
# tree delay out of its arcs, so the budgets count from the block's registers
# as they do in sign-off. The model carries the block's derates.
create_clock -name apb_clk -period 5000 [get_ports apb_pclk]
create_clock -name dbg_clk -period 909  [get_pins u_ccu/dbg_clk_out]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set groups {
  "APB inputs"          in  apb_clk 2000 {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  "APB outputs"         out apb_clk 2000 {apb_prdata* apb_pready apb_pslverr}
  "irq"                 out apb_clk 2000 {irq}
  "handshake inputs"    in  dbg_clk 590  {dom_drain_ack* dom_stop_ack*}
  "handshake outputs"   out dbg_clk 590  {dom_drain_req* dom_stop_req*}
  "dom_progress"        in  dbg_clk 410  {dom_progress*}
  "dump_chain"          in  dbg_clk 500  {dump_chain*}
  "dump_strobe"         out dbg_clk 450  {dump_strobe}
}
foreach {label direction clock budget patterns} $groups {
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set_input_delay  -clock $clock -max $budget $ports
    set_input_delay  -clock $clock -min 0       $ports
  } else {
    set_output_delay -clock $clock -max $budget $ports
    set_output_delay -clock $clock -min 0       $ports
  }
}
# The chain outputs have four cycles from the shift edge, as in the block's
# own constraints, where an assertion in the unload unit covers them.
set_multicycle_path -setup 4 -from [get_ports dump_chain*]
set_multicycle_path -hold  3 -from [get_ports dump_chain*]

# ==============================================================================
# Sign-off's port slacks
# ==============================================================================

# The facts of each mode and corner give the worst path of every endpoint. An
# input's figure is the worst of the endpoints whose worst path starts there,
# so an input whose paths are never the worst at their endpoints is not
# listed. Both columns of the table cover the listed ports only.
proc signoff_slacks {file} {
  set found [dict create]
  set facts [open $file]
  while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side role is_port slack endpoint startpoint
    set port [expr {$is_port ? $endpoint : $startpoint}]
    if {[string first / $port] >= 0} continue
    set key [list $side $port]
    set picoseconds [expr {$slack * 1000.0}]
    if {![dict exists $found $key] || $picoseconds < [dict get $found $key]} {
      dict set found $key $picoseconds
    }
  }
  close $facts
  if {![dict size $found]} { utl::error FLW 51 "no port slack in $file" }
  return $found
}

# ==============================================================================
# Table
# ==============================================================================

proc worst {values} {
  if {![llength $values]} { return none }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}

set rows {}
foreach {corner flow_corner} {SS slow FF fast} {
  set facts_file $signoff_timing/func/$corner/sta.tsv
  if {![file readable $facts_file]} { utl::error FLW 50 "no sign-off timing facts in $facts_file" }
  set signoff [signoff_slacks $facts_file]

  foreach {label direction clock budget patterns} $groups {
    set ports [get_ports $patterns]
    foreach {side check} {max setup min hold} {
      set model {}
      set reference {}
      foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $signoff [list $side $name]]} continue
        lappend reference [dict get $signoff [list $side $name]]
        set arguments [expr {$direction eq "in" ? [list -from $port] : [list -to $port]}]
        foreach path_end [find_timing_paths {*}$arguments -path_delay $side -corner $flow_corner] {
          lappend model [sta::time_sta_ui [$path_end slack]]
        }
      }
      set model_figure   [worst $model]
      set signoff_figure [worst $reference]
      set difference "-"
      if {$model_figure ne "none" && $signoff_figure ne "none"} {
        set difference [format %+.1f [expr {$model_figure - $signoff_figure}]]
      }
      lappend rows [list $label $corner $check $model_figure $signoff_figure $difference \
                      "[llength $reference]/[llength $ports]"]
    }
  }
}

set table [open $table_file w]
set format "%-18s  %-6s  %-5s  %9s  %9s  %10s  %7s"
foreach channel [list stdout $table] {
  puts $channel [format $format "ports" "corner" "check" "model" "sign-off" "difference" "listed"]
  foreach row $rows { puts $channel [format $format {*}$row] }
}
close $table
utl::report "views: port table in $table_file"
