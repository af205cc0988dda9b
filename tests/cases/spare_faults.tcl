# ------------------------------------------------------------------------------
# spare_faults.tcl   Placed database with one scan or spare fault
# ------------------------------------------------------------------------------

# Usage: FAULT_KIND=unchained|renamed|swapped FAULT_DATABASE=in.odb
# FAULT_OUTPUT=out.odb openroad -exit -no_init tests/cases/spare_faults.tcl

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set kind  $::env(FAULT_KIND)

proc scan_input {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} { return [$inst findITerm SI] }
  return [$inst findITerm D]
}

proc driver_of {net} {
  set inst [[$net getFirstOutput] getInst]
  while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

switch $kind {
  unchained {
    # The scan flop 100 stages before scan_out[5] leaves its chain: the
    # next stage takes its scan input net, and its own scan input is open.
    set successor ""
    set flop [driver_of [[$block findBTerm "scan_out\[5\]"] getNet]]
    for {set stage 0} {$stage < 100 || ![string match SDF* [[$flop getMaster] getName]]} {incr stage} {
      set successor $flop
      set flop [driver_of [[scan_input $successor] getNet]]
    }
    set chain_net [[$flop findITerm SI] getNet]
    [scan_input $successor] disconnect
    [scan_input $successor] connect $chain_net
    [$flop findITerm SI] disconnect
    puts "fault: [$flop getName] taken off chain 5 before [$successor getName]"
  }
  renamed {
    # The plain spare flop of cluster 0 loses its spare name.
    set flop [$block findInst spare_0_dff]
    $flop rename extra_flop
    puts "fault: spare_0_dff renamed extra_flop"
  }
  swapped {
    # The first NAND2 of cluster 1 takes its SLVT form.
    set gate [$block findInst spare_1_nand2_0]
    set slvt [[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL]
    $gate setDoNotTouch 0
    $gate swapMaster $slvt
    $gate setDoNotTouch 1
    puts "fault: spare_1_nand2_0 swapped to NAND2x1_ASAP7_75t_SL"
  }
  default {
    puts "unknown fault $kind"
    exit 1
  }
}
write_db $::env(FAULT_OUTPUT)
