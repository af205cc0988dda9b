# ------------------------------------------------------------------------------
# vt_repair.tcl   Threshold-voltage swaps on the routed database
# ------------------------------------------------------------------------------

# The RVT, LVT and SLVT forms of an ASAP7 cell have the same outline and pin
# shapes; their LEF macros differ only in the threshold-voltage layer. A swap
# between them therefore keeps every routed wire where it is, and needs no
# legalization and no incremental route. Hold misses and SRAM clock offsets of
# a few picoseconds are repaired here first, so that the routed wires stay as
# the detailed router left them.

set vt_order {SL L R}

# The same cell one step slower (1) or faster (-1), or "" at the end of the
# range or for a cell without threshold-voltage forms
proc vt_neighbour {master step} {
  global vt_order
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} { return "" }
  set index [expr {[lsearch $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} { return "" }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $vt_order $index]]
  if {$other eq "NULL"} { return "" }
  return $other
}

# Worst setup slack in ps over every path group, from a fresh path search:
# after a swap, worst_slack_scene read -4,428 ps on the routed database of
# the second closure run where report_checks read +9.5 ps.
proc vt_setup_wns {} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc vt_hold_wns {} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# ==============================================================================
# Hold
# ==============================================================================

# The cells on an endpoint's worst hold path that a slower form could help,
# as {instance output_pin}: the data cells from the launching register on,
# and the capturing register, whose slower form has a longer hold window but
# starts later too. Clock tree cells lie ahead of the startpoint and are never
# taken.
proc vt_hold_cells {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set pins [lreverse [[$path_end path] pins]]
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  if {$index < 0} { set index 0 }
  set cells {}
  foreach pin [lrange $pins $index end] {
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    lappend cells [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin]
  }
  set end_pin [lindex $pins end]
  if {![get_property $end_pin is_port]} {
    set capture [get_cells -of_objects $end_pin]
    set outputs [get_pins -of_objects $capture -filter "direction == output"]
    if {[llength $outputs]} { lappend cells [list [sta::sta_to_db_inst $capture] [lindex $outputs 0]] }
  }
  return $cells
}

proc vt_hold_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} { return 1e30 }
  return [get_property $path_end slack]
}

# Each endpoint under the hold margin takes slower forms of the cells on its
# worst path, the cell with the most setup slack through it first, one step
# at a time. A swap is kept when it raises the endpoint's hold slack, the
# setup slack through the cell stays at setup_keep or more, and the worst
# setup slack of the block does not fall below setup_keep. Margins in ps.
proc vt_hold {margin setup_keep} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
  set endpoints [lsort -unique [lmap path_end $ends {get_full_name [$path_end pin]}]]
  set swaps 0
  set short {}
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports $name] }
    set refused {}
    while {1} {
      set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq ""} break
      set hold_before [get_property $path_end slack]
      if {$hold_before >= $margin} break
      set candidates {}
      foreach entry [vt_hold_cells $path_end] {
        lassign $entry inst out_pin
        if {[$inst getName] in $refused} continue
        if {[vt_neighbour [$inst getMaster] 1] eq ""} continue
        lappend candidates [list $inst $out_pin [get_property $out_pin slack_max]]
      }
      if {![llength $candidates]} { lappend short $name; break }
      lassign [lindex [lsort -real -decreasing -index 2 $candidates] 0] inst out_pin
      set original [$inst getMaster]
      set wns_before [vt_setup_wns]
      $inst swapMaster [vt_neighbour $original 1]
      set hold    [vt_hold_slack $pin]
      set through [get_property $out_pin slack_max]
      set wns     [vt_setup_wns]
      if {$hold <= $hold_before + 0.1 || $through < $setup_keep || ($wns < $wns_before && $wns < $setup_keep)} {
        $inst swapMaster $original
        lappend refused [$inst getName]
        continue
      }
      utl::report [format "vt: %s %s to %s, hold %.1f to %.1f ps at %s" [$inst getName] \
        [$original getName] [[$inst getMaster] getName] $hold_before $hold $name]
      incr swaps
    }
  }
  utl::report "vt: $swaps hold swaps at [llength $endpoints] endpoints under $margin ps, [llength $short] left short"
  foreach name $short {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports $name] }
    utl::report [format "vt: %s hold %.1f ps left" $name [vt_hold_slack $pin]]
  }
  return [llength $short]
}

# ==============================================================================
# SRAM clock offset
# ==============================================================================

# How far an SRAM's clock runs ahead of its write registers at SS, on the
# debug clock alone: the mean early clock latency of the registers that start
# its worst input paths, less its own. Each latency is the capture clock delay
# of a setup path into that register or SRAM.
proc vt_capture_latency {pins} {
  set path_end [lindex [find_timing_paths -path_delay max -from [get_clocks dbg_clk] -to $pins \
                          -scenes [sta::find_scene slow] -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} { return "" }
  return [expr {1e12 * [$path_end target_clk_delay]}]
}

proc vt_sram_ahead {ram} {
  set pins [get_pins -of_objects [get_cells [$ram getName]] -filter "direction == input"]
  set pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/clk$}]
  set ends [find_timing_paths -path_delay max -from [get_clocks dbg_clk] -to [get_pins $pins] \
              -scenes [sta::find_scene slow] -group_path_count 1000 -endpoint_path_count 1]
  set writers {}
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    lappend writers [get_full_name [get_cells -of_objects $start]]
  }
  set latencies {}
  foreach writer [lsort -unique $writers] {
    set inputs [get_pins -of_objects [get_cells $writer] -filter "direction == input"]
    set data [lsearch -all -inline -regexp [lmap pin $inputs {get_full_name $pin}] {/(D|SI)$}]
    if {![llength $data]} continue
    set latency [vt_capture_latency [get_pins $data]]
    if {$latency ne ""} { lappend latencies $latency }
  }
  set own [vt_capture_latency [get_pins $pins]]
  if {![llength $latencies] || $own eq ""} { utl::error FLW 80 "no write paths found into [$ram getName]" }
  return [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies]) - $own}]
}

# The pair drivers clock_sram_N of the tree stage. A pair whose earliest SRAM
# is less than low ps ahead takes the next faster form of its driver, and one
# whose latest is more than high ps ahead the next slower one, while the
# other end of the pair stays inside the window and setup and hold keep their
# margins.
proc vt_sram_offsets {low high hold_margin setup_keep} {
  set block [ord::get_db_block]
  set swaps 0
  foreach driver [$block getInsts] {
    if {![regexp {^clock_sram_[0-9]+$} [$driver getName]]} continue
    set rams {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} { lappend rams [$iterm getInst] }
      }
    }
    if {![llength $rams]} { utl::error FLW 81 "SRAM driver [$driver getName] drives no SRAM" }
    for {set step 0} {$step < 2} {incr step} {
      set values [lmap ram $rams {vt_sram_ahead $ram}]
      set earliest [tcl::mathfunc::min {*}$values]
      set latest   [tcl::mathfunc::max {*}$values]
      utl::report [format "vt: %s (%s) %.1f to %.1f ps ahead" [$driver getName] \
        [[$driver getMaster] getName] $earliest $latest]
      if {$earliest < $low} {
        set direction -1
      } elseif {$latest > $high} {
        set direction 1
      } else {
        break
      }
      set original [$driver getMaster]
      set other [vt_neighbour $original $direction]
      if {$other eq ""} break
      set wns_before  [vt_setup_wns]
      set hold_before [vt_hold_wns]
      $driver swapMaster $other
      set values [lmap ram $rams {vt_sram_ahead $ram}]
      set wns  [vt_setup_wns]
      set hold [vt_hold_wns]
      if {[tcl::mathfunc::min {*}$values] < $low - 5.0 || [tcl::mathfunc::max {*}$values] > $high + 5.0
          || ($wns < $wns_before && $wns < $setup_keep)
          || ($hold < $hold_before && $hold < $hold_margin)} {
        $driver swapMaster $original
        utl::report "vt: [$driver getName] keeps [$original getName]"
        break
      }
      utl::report "vt: [$driver getName] [$original getName] to [$other getName]"
      incr swaps
    }
  }
  return $swaps
}
