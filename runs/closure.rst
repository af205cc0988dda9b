.. ============================================================================
.. closure.rst   Causes and fixes of the first sign-off run's misses
.. ============================================================================

=========================
Closure of sign-off misses
=========================

1 Starting point
================

The first full sign-off run (record signoff_first, final database of
e82e262) routed clean and passed 23 checks, but failed slack, electrical,
clocks and drc. Each class below was traced to the stage that created it,
and the fix went into that stage. The figures after the fix are those of the
closure run in section 9.

2 Shift-mode hold
=================

The shift-mode hold misses were all paths from the APB tree into the debug
tree. The worst path at SS shows scan_clk reaching the launching APB
register at 122 ps and the capturing debug register at 514 ps:

.. code-block:: text

   Startpoint: u_apb.request$_SDFFE_PN0P_ (clocked by scan_clk)
   Endpoint: u_regs.u_request_sync.stage$_DFF_P_ (clocked by scan_clk)
     0.0570 ^ u_clock_root.u_apb_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
     0.1217 ^ u_apb.request$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0981 ^ wire2065/Y (BUFx16f_ASAP7_75t_R)
     0.1893 ^ wire2064/Y (BUFx16f_ASAP7_75t_R)
     0.2535 ^ u_clock_root.u_dbg_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
     0.5137 ^ u_regs.u_request_sync.stage$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.3230   slack (VIOLATED)

In shift mode scan_clk enters the APB tree at its mux near the west pins,
but reaches the debug tree only after about 200 ps of wire to the mux beside
the PLL and the 260 ps of the debug tree itself. Functional mode declares
the APB and debug clocks asynchronous, so the crossings between them carry no
hold check there, and the flow's constraints held test_mode and scan_en low,
so no stage ever saw these paths. The output hold misses on scan_out and the
APB outputs (-215 ps) and the removal miss of ccu_rst_n at the debug reset
synchronizer (-65 ps) come from the same offset, because the port budgets
count from the mean scan_clk arrival.

The flow now reads one merged constraint file, in which test_mode and
scan_en are free and scan_clk is physically exclusive with the functional
clocks. Sign-off still reads the two mode files. The clock tree stage puts
repeaters on the scan_clk leg to the debug mux and delay cells on the leg to
the APB mux until both trees see scan_clk within 8 ps. Hold is then repaired
with both modes timed, at the tree and at global route.

3 Functional hold at FF
=======================

The five misses (-7.4 ps at FF) were the dom_stop_ack port registers. Their
paths carried two HB4xp67 delay cells, 230 ps at SS, which left +0.9 ps of
setup, so the hold repair at global route stopped at -5.9 ps with its 5 ps
margin and nothing repaired after routing. Hold is now repaired with a
10 ps margin at the tree and whenever less than 8 ps is left at global
route, every port has a buffer at its pin, and the ECO stage repairs what
the extracted layout still shows.

4 Electrical
============

All 71 slew misses (0.73 ns at SS) were on one net:

.. code-block:: text

   TIEHIx1_ASAP7_75t_L _69566_ (.H(_36975_));
   u_irq.irq_q$_DFF_PN0_ ... .SETN(_36975_));
   u_clock_root.lock_count[0]$_DFFE_PN0P_/SETN  0.320000  0.726048  -0.406048 (VIOLATED)

Synthesis ties every unused set input and the first stage of each reset
synchronizer to a single TIEHI cell, and no repair step buffers a constant
net. The floorplan stage now gives each tie-high load its own tie cell
(repair_tie_fanout). The 45 ports without a buffer get a BUFx2 at their pin
in the placement stage, as do all other data ports.

5 Lock filter
=============

The eleven lock filter registers sit on the raw PLL output, which has no
tree. Global placement pulled them about 230 um from the PLL, which gave
383 ps of clock slew and 55 fF on u_pll/CLKOUT. After global placement they
are now moved into an exclusive fence of 8.64 x 6.48 um just west of the
root gate, and legalized there. A fence set before global placement made
the placer diverge (GPL-0304) on a region of eleven cells.

6 DRC
=====

M9.W.5 flagged the 16 um bump pads drawn on M9, and M4.W.3 flagged the
doubled M4 width of the trunk rule at the trunk buffer's via stack. The
block now draws no pad: its supply pins are the M9 straps, the bump sites
stay in the bump file for the chip, and sign-off feeds the straps under
each site as before. The trunk rule doubles spacing only.

7 SRAM clock offset
===================

The SRAM drivers were placed by arrival_max_rise against the union of a
pair's write registers, while the clock report measures each SRAM against
its own writers at the midpoint of early and late arrival. The tree stage
now measures each SRAM as the report does, moves a pair's driver until its
earliest SRAM is 24 ps ahead, and adds a small trim buffer to a pair more
than 36 ps ahead.

8 ECO stage
===========

See section 9 for the ECO stage's run in the closure build.

9 Closure run
=============

To be filled from the closure run.
