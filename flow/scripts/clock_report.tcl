# ------------------------------------------------------------------------------
# clock_report.tcl   Insertion delay, skew and port window at SS
# ------------------------------------------------------------------------------

# Functional mode alone, since the flow's merged file lets scan_clk reach
# every tree as well
set ::env(SDC_FILE) [file normalize [file join [file dirname [info script]] .. sdc jonquil_ccu_func.sdc]]
set flow_corners {slow}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design cts_trial
source $::env(FASTROUTE_TCL)

# A routed stage is measured on its extracted parasitics
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# A latency is the arrival of the rising edge at SS, midway between the early
# and the late arrival with their 5% derates, counted from the PLL pin CLKOUT
# where dbg_clk is defined. The latest late arrival is reported beside it.
set limits [dict create insertion 350.0 skew 80.0 window 45.0 sram_early_min 20.0 sram_early_max 40.0]
set report_file $build_dir/reports/clock_report.rpt
set lines {}
set failed {}

proc latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean {values} { return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}] }

# ==============================================================================
# Registers of the debug clock
# ==============================================================================

# The lock filter runs on the raw PLL output, ahead of the root gate, and is
# no part of the tree. Its registers are those on the PLL output net, and they
# are counted apart.
set root_latency [latency [get_pins -of_objects [get_cells -hierarchical *u_dbg_mux*u_mux] -filter "direction == output"]]
set pll_net  [get_nets -of_objects [get_pins u_pll/CLKOUT]]
set registers {}
set values    {}
set filter    0
foreach pin [all_registers -clock dbg_clk -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
  if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $pll_net]} { incr filter; continue }
  set value [latency $pin]
  lappend registers $pin
  lappend values $value
}
set insertion [tcl::mathfunc::max {*}$values]
set earliest  [tcl::mathfunc::min {*}$values]
set late      [tcl::mathfunc::max {*}[lmap pin $registers {get_property $pin arrival_max_rise}]]
set average   [mean $values]
set skew      [expr {$insertion - $earliest}]
lappend lines [format "registers on the tree      %8d" [llength $registers]]
lappend lines [format "lock filter registers      %8d   on the raw PLL output" $filter]
lappend lines [format "root gate and mux          %8.1f ps" $root_latency]
lappend lines [format "insertion delay, latest    %8.1f ps   limit %.0f" $insertion [dict get $limits insertion]]
lappend lines [format "latest late arrival        %8.1f ps" $late]
lappend lines [format "insertion delay, mean      %8.1f ps" $average]
lappend lines [format "insertion delay, earliest  %8.1f ps" $earliest]
lappend lines [format "skew among registers       %8.1f ps   limit %.0f" $skew [dict get $limits skew]]
if {$insertion > [dict get $limits insertion]} { lappend failed insertion }
if {$skew > [dict get $limits skew]} { lappend failed skew }

# ==============================================================================
# Registers at the ports
# ==============================================================================

# Every register that takes a north or south port, or drives one, must see
# the clock within 5% of the period of the mean.
set block [ord::get_db_block]
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm CLK] eq "NULL"} { return {} }
  return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
set port_pins {}
foreach pin [get_fanout -from [get_ports {dom_progress* dom_drain_ack* dom_stop_ack* dump_chain*}] -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  lappend port_pins {*}[clock_pin_of $pin]
}
foreach pin [get_fanin -to [get_ports {dom_drain_req* dom_stop_req* dump_strobe}] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  lappend port_pins {*}[clock_pin_of $pin]
}
set port_pins [lsort -unique $port_pins]
set window {}
foreach pin $port_pins {
  if {[catch {latency $pin} value] || $value eq ""} continue
  lappend window [expr {$value - $average}]
}
if {[llength $window]} {
  set early [tcl::mathfunc::min {*}$window]
  set late  [tcl::mathfunc::max {*}$window]
  lappend lines [format "port registers             %8d" [llength $window]]
  lappend lines [format "port registers from mean   %8.1f to %.1f ps   limit +-%.0f" $early $late [dict get $limits window]]
  if {abs($early) > [dict get $limits window] || abs($late) > [dict get $limits window]} { lappend failed window }
} else {
  lappend lines "port registers             none found"
  lappend failed window
}

# The forwarded clock leaves at the mean register arrival, within the same
# window.
set forwarded [expr {[latency [get_pins clock_port/Y]] - $average}]
lappend lines [format "dbg_clk_out from mean      %8.1f ps   at the driver output" $forwarded]
if {abs($forwarded) > [dict get $limits window]} { lappend failed forwarded }

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# Each SRAM should see the clock 20 to 40 ps ahead of its own write registers.
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == clk"]
  set ram_latency [latency $clock_pin]
  set writers {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      foreach clock_pin [clock_pin_of $start] { lappend writers [latency $clock_pin] }
    }
  }
  if {![llength $writers]} { lappend failed sram; continue }
  set ahead [expr {[mean $writers] - $ram_latency}]
  lappend lines [format "SRAM %-44s clock %6.1f ps, %5.1f ps ahead of its writers" [get_full_name $inst] $ram_latency $ahead]
  if {$ahead < [dict get $limits sram_early_min] || $ahead > [dict get $limits sram_early_max]} { lappend failed sram }
}

# ==============================================================================
# Verdict
# ==============================================================================

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
foreach line $lines { utl::report "clock: $line" }
tee -file $report_file -append { report_clock_skew -setup }
if {[llength $failed]} {
  utl::error FLW 50 "clock targets missed: [lsort -unique $failed]"
}
