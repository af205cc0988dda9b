# ------------------------------------------------------------------------------
# jonquil_ccu_flow.sdc   Merged functional and shift constraints for the flow
# ------------------------------------------------------------------------------

# The flow repairs both modes at once. test_mode and scan_en are left free, so
# every clock mux passes its functional clock and scan_clk, and shift paths
# between the trees get hold repair. Sign-off reads the two mode files, which
# hold the test controls by case analysis.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name dbg_clk  -period 909   [get_pins u_pll/CLKOUT]
create_clock -name apb_clk  -period 5000  [get_ports apb_pclk]
create_clock -name ref_clk  -period 10000 [get_ports pll_ref_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

create_generated_clock -name dbg_clk_out -source [get_pins u_pll/CLKOUT] \
  -divide_by 1 -combinational [get_ports dbg_clk_out]

# scan_clk runs only while test_mode holds the PLL in reset and selects it at
# every mux, so it never meets a functional clock.
set_clock_groups -physically_exclusive \
  -group [get_clocks scan_clk] \
  -group [get_clocks {dbg_clk dbg_clk_out apb_clk ref_clk}]

# ------------------------------------------------------------------------------
# Clock propagation and uncertainty
# ------------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so its own delays get twice the margin of
# the library cells at the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# North edge, dbg_clk
# ------------------------------------------------------------------------------

set dbg_outside [at_mean_arrival dbg_clk]

set progress_inputs   [get_ports dom_progress*]
set handshake_inputs  [get_ports {dom_drain_ack* dom_stop_ack*}]
set handshake_outputs [get_ports {dom_drain_req* dom_stop_req*}]

set_input_delay  {*}$dbg_outside -max 410 $progress_inputs
set_input_delay  {*}$dbg_outside -min 0   $progress_inputs
set_input_delay  {*}$dbg_outside -max 590 $handshake_inputs
set_input_delay  {*}$dbg_outside -min 0   $handshake_inputs
set_output_delay {*}$dbg_outside -max 590 $handshake_outputs
set_output_delay {*}$dbg_outside -min 0   $handshake_outputs

set_output_delay {*}$dbg_outside -max 837 [get_ports dbg_clk_out]
set_output_delay {*}$dbg_outside -min -45 [get_ports dbg_clk_out]

# ------------------------------------------------------------------------------
# South edge, dbg_clk
# ------------------------------------------------------------------------------

set chain_inputs [get_ports dump_chain*]

set_input_delay  {*}$dbg_outside -max 500 $chain_inputs
set_input_delay  {*}$dbg_outside -min 0   $chain_inputs
set_output_delay {*}$dbg_outside -max 450 [get_ports dump_strobe]
set_output_delay {*}$dbg_outside -min 0   [get_ports dump_strobe]

# The capture flops load dump_chain only at the fourth edge after the shift
# edge of a strobe, which an assertion in the unload unit checks in every
# bench run. Hold stays at the shift edge.
set_multicycle_path -setup 4 -from $chain_inputs -to [get_clocks dbg_clk]
set_multicycle_path -hold 3  -from $chain_inputs -to [get_clocks dbg_clk]

# ------------------------------------------------------------------------------
# West edge, apb_clk
# ------------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_clk]

set apb_inputs  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

set_input_delay  {*}$apb_outside -max 2000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Every port, scan_clk
# ------------------------------------------------------------------------------

# Shift mode times every data port against scan_clk, as the shift mode file
# does. The test controls follow below.
set scan_outside [at_mean_arrival scan_clk]

# The loops use names of their own, since the flow scripts that read this file
# keep a variable called port.
set shift_inputs {}
foreach shift_port [all_inputs -no_clocks] {
  if {[get_name $shift_port] ni {test_mode scan_en}} { lappend shift_inputs $shift_port }
}
set shift_outputs {}
foreach shift_port [all_outputs] {
  if {[get_name $shift_port] ne "dbg_clk_out"} { lappend shift_outputs $shift_port }
}

set_input_delay  {*}$scan_outside -max 3000 -add_delay $shift_inputs
set_input_delay  {*}$scan_outside -min 0    -add_delay $shift_inputs
set_output_delay {*}$scan_outside -max 3000 -add_delay $shift_outputs
set_output_delay {*}$scan_outside -min 0    -add_delay $shift_outputs

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# test_mode and scan_en are static in either mode, and sign-off holds them
# constant. They still get budgets here, so that the scan enables and the
# root gate's test enable, which is checked against the raw PLL clock, are
# timed endpoints and their nets are repaired.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$scan_outside -max 3000 $test_controls
set_input_delay {*}$scan_outside -min 0    $test_controls
set_input_delay {*}$dbg_outside  -max 0 -add_delay [get_ports test_mode]
set_input_delay {*}$dbg_outside  -min 0 -add_delay [get_ports test_mode]
# test_mode is held in either mode, so its paths to the ports and into the
# APB domain carry nothing. The debug clock budget is meant for the root gate
# and the debug registers.
set_false_path -from [get_ports test_mode] -to [get_clocks apb_clk]
set_false_path -from [get_ports test_mode] -to [all_outputs]

# ------------------------------------------------------------------------------
# Asynchronous inputs, functional clocks
# ------------------------------------------------------------------------------

# The PLL lock flag is asynchronous and reaches only synchronizers. Its view
# launches it from REF, so these bounds cover the crossings out of ref_clk.
set_max_delay 909 -ignore_clock_latency -through [get_pins u_pll/LOCK]
# No hold check on the lock flag
set_false_path -hold -through [get_pins u_pll/LOCK]

# ------------------------------------------------------------------------------
# Clock domain crossings, functional clocks
# ------------------------------------------------------------------------------

set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks dbg_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks dbg_clk]

set_max_delay 909 -ignore_clock_latency -from [get_clocks dbg_clk] -to [get_clocks apb_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks dbg_clk] -to [get_clocks apb_clk]
