# ------------------------------------------------------------------------------
# mend_hold.tcl   Graded delay cells at hold endpoints that repair_timing left
# ------------------------------------------------------------------------------

# repair_timing -hold uses one hold buffer, the one with the most delay for
# its area (HB4xp67, about 100 ps at SS and 40 ps at FF). The handshake pin
# registers need about 60 ps at FF in shift mode, whose clock comes about
# 50 ps after the register that carries the mean scan_clk arrival, and some
# have only 30 to 80 ps of functional setup left at SS. One more HB4xp67 then
# breaks setup, so repair_timing stops there (RSZ-0064) and the endpoint keeps
# its hold miss. Here each endpoint still under the hold margin gets the
# smallest delay cell that lifts it over the margin, grown a size at a time,
# and kept only while the endpoint keeps setup_keep of setup in every mode.

set mend_hold_cells {
  BUFx2_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R
}

proc mend_hold_slacks {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

# A delay cell is taken out again by hand, since remove_buffers with a name
# that does not match strips every buffer, the clock tree with it.
proc mend_hold_remove {inst load_iterm} {
  set block  [ord::get_db_block]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $load_iterm disconnect
  $load_iterm connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# margin and setup_keep in ps. insert_buffer estimates the new nets itself
# where the session has estimated parasitics; a session that reads SPEF takes
# wire load for them.
proc mend_hold {margin setup_keep tag} {
  global mend_hold_cells
  set block [ord::get_db_block]
  set endpoints {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] < $margin} { lappend endpoints [get_full_name $pin] }
  }
  set mended 0
  set short {}
  foreach pin_name $endpoints {
    lassign [mend_hold_slacks $pin_name] hold setup
    if {$hold >= $margin} continue
    if {$setup - $setup_keep < 10.0} { lappend short $pin_name; continue }
    set load_iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set inst  NULL
    set fixed 0
    foreach cell $mend_hold_cells {
      set master [[ord::get_db] findMaster $cell]
      if {$inst eq "NULL"} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
          -buffer_name ${tag}_$mended -net_name ${tag}_net_$mended
        set inst [[[$load_iterm getNet] getFirstOutput] getInst]
        set previous NULL
      } else {
        set previous [$inst getMaster]
        $inst swapMaster $master
      }
      lassign [mend_hold_slacks $pin_name] hold setup
      if {$setup < $setup_keep} {
        if {$previous eq "NULL"} {
          mend_hold_remove $inst $load_iterm
          set inst NULL
        } else {
          $inst swapMaster $previous
        }
        break
      }
      if {$hold >= $margin} { set fixed 1; break }
    }
    if {$inst ne "NULL"} { incr mended }
    if {!$fixed} { lappend short $pin_name }
  }
  utl::report "hold: $mended delay cells at [llength $endpoints] endpoints under $margin ps, [llength $short] left short"
  foreach pin_name $short {
    lassign [mend_hold_slacks $pin_name] hold setup
    utl::report [format "hold: %s hold %.1f ps, setup %.1f ps" $pin_name $hold $setup]
  }
  return $mended
}
