.. ============================================================================
.. closure.rst   Causes and fixes of the first sign-off run's misses
.. ============================================================================

==========================
Closure of sign-off misses
==========================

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

The earlier attempts stopped in get_property on a path object, reported
1,094,902 router violations after extracting in the session, and were
stopped at 601 violations at 60% of the incremental route's first pass. The
violation count was not the real fault. Since every net of the final
database had wires, the router ran its first passes over every tile with all
45,000 nets loaded, as long and as large as a full route (24.2 GB at 60%),
and the old wires could not move out of the new cells' pin access:

.. code-block:: text

   Done with 214974 vertical wires in 11 frboxes and 160942 horizontal wires in 6 frboxes.
   Completing 30% with 313 violations.  elapsed time = 00:06:35, memory = 23479.56 (MB).
   Completing 60% with 601 violations.  elapsed time = 00:13:14, memory = 24184.27 (MB).

The violations themselves were ordinary first-pass markers on M2 (end-of-line
keep-out, shorts and spacing) of the rerouted nets. A first complete route
then crashed in the router's write-back (dbITerm::setAccessPoint), because the
new cells had no pin access entries, and a second lost the wires of every
net it was not routing.

The stage now routes only the nets on new or resized cells, the nets whose
pin count changed, those named in the router report, and those whose M1 to M2
shapes touch a new cell. Every other net is held as special wiring with its
own wire detached while the router runs, pin access is recomputed for every
cell, and the held nets get their wires back afterwards. Hold repair keeps
10 ps of setup, because the new nets are estimated, not extracted.

The trial ran on the first run's final database with the functional
constraints at 4 threads:

=====  =========  =========  ==========================  =====================================
Trial  Wall time  Peak RSS   Violations per pass         Result
=====  =========  =========  ==========================  =====================================
1      36.7 min   15.6 GB    1319, 212, 116, 1, 0        crash in the router's write-back
2      34.9 min   15.6 GB    same                        held nets lost their wires
3      42.5 min   15.6 GB    same                        complete, 0 violations, 0 antennas
=====  =========  =========  ==========================  =====================================

Trial 3 took hold at FF from -15.5 to +2.7 ps (flow estimate) with 553 hold
buffers, but setup at SS from +9.3 to -5.8 ps on one handshake port path,
which led to the setup margin above. That margin has not been tried on that
database.

9 Closure run
=============

``make signoff NUM_CORES=8 THREADS=8`` ran in a clean clone with an empty
build folder from c5e1d64. The ECO script was updated in the clone (1f73bb4)
before the ECO stage ran, and the build stopped at the abstract check, which
still allowed supply pins on M9 alone. After that fix (a3ddc0a) the same
command with ``SIGNOFF_FLAGS=--record`` ran the ECO stage again (its digest now
reads the router report), then the views, the whole sign-off command and the
own checks. Every stage therefore ran with the inputs of a3ddc0a. Detailed
routing took 72 min and converged to 0 violations, the ECO stage 20 min at
12.6 GB.

The verdict was SIGNOFF FAIL with 22 checks passed. Slack and electrical were
open under their rows, routing failed, and drc and clocks failed only on their
pending rows, which had no miss left under them:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        47 of 48 items passed
   FAIL  routing      4 of 6 items passed
   FAIL  drc          3 of 4 items passed
   FAIL  clocks       13 of 14 items passed
   drc pending/* nothing fails under the pending row jonquil_ccu:drc: remove the row
   slack hold/shift/FF -0.005097 ns (at least 0), dom_drain_ack[13] to
         u_sequencer.drain_ack_pin[13]$_DFF_P_/D; 7 of 17722 endpoints miss
   routing rules/Corner_Spacing/M2 5, rules/Corner_Spacing/M4 1

The classes before and after are listed below.

=========================  ===============================  ===============================
Class                      First full run (e82e262)         Closure run (a3ddc0a)
=========================  ===============================  ===============================
hold, shift, SS / TT / FF  -323.0 / -275.7 / -251.2 ps      +4.1 / +6.0 / -5.1 ps
hold, func, SS / TT / FF   +11.6 / +3.5 / -7.4 ps           +13.6 / +7.6 / +4.1 ps
setup, func, SS            +0.9 ps                          +27.9 ps
output hold and removal    -215 and -65 ps                  met
slew over the limit        71 pins, 0.73 ns                 2 pins, 0.52 ns
ports without a buffer     45                               0
lock filter clock slew     383 ps                           met (26.4 ps worst clock slew)
u_pll/CLKOUT load          55 fF                            met
DRC beyond stock           23 markers in 2 rules            0
routing check              pass                             6 corner-spacing markers
SRAM clock offset          19.0 to 40.2 ps                  27.1 to 41.7 ps
insertion, skew            307.9 ps, 31.4 ps                300.7 ps, 31.7 ps
drop VDD / VSS / VDDA      1.26 / 2.20 / 0.50%              1.23 / 2.19 / 0.56%
placed cells, utilization  43,062, 51.0%                    45,726, 51.5%
SLVT share                 11.9%                            11.4%
=========================  ===============================  ===============================

The remaining misses have these causes.

- Hold in shift mode at FF: the seven endpoints are the pin registers of the
  domain acknowledges. Their clock reaches them 50 ps after the register that
  the shift budget counts from (0.3322 against 0.2824 ns at FF), and each path
  holds one HB4xp67 and the port buffer. The ECO stage kept 10 ps of
  functional setup on those paths, and its last step adds a delay cell only
  where 60 ps of setup are left. A smaller delay cell at those seven pins is
  the next step.
- Slew on two lock filter set pins: the registers are moved into the fence
  after global placement, but the tie cells that repair_tie_fanout made for
  them stay where the placer had put the registers, about 230 um away. The
  fence step must move those tie cells too.
- Routing: six corner-spacing markers, which the router itself did not report.
  They lie on nets that the ECO stage rerouted beside nets held as special
  wiring, so the held nets' corners were most likely not checked against the
  new wires. The final database before the ECO was not checked by sign-off in
  this run.
- SRAM clock offset: the tree stage put every pair within 28.1 to 36.2 ps on
  estimated wires, and the pair of image SRAMs 4 to 7 moved up by about 5 ps
  after routing. The trim target of 36 ps leaves too little room for that.

The five worst paths of each bar that binds are listed below, from sign-off's
reports of the closure run. All five functional setup paths at SS are on the
handshake, which leaves 292 ps inside the block on each side. At FF the
handshake inputs hold +7.2 ps in functional mode and -5.1 ps in shift mode.

==============  =========  =============================================================
Bar             Slack      Path
==============  =========  =============================================================
setup func SS   +27.9 ps   u_sequencer.drain_req_pin[3] to dom_drain_req[3]
setup func SS   +34.0 ps   u_sequencer.stop_req_pin[9] to dom_stop_req[9]
setup func SS   +35.6 ps   dom_stop_ack[4] to u_sequencer.stop_ack_pin[4]
setup func SS   +37.5 ps   dom_drain_ack[3] to u_sequencer.drain_ack_pin[3]
setup func SS   +39.8 ps   dom_stop_ack[3] to u_sequencer.stop_ack_pin[3]
hold func FF    +4.1 ps    u_dump.u_image_mem.image_data[578] to image SRAM 9
hold func FF    +4.8 ps    u_dump.u_compress.packed_data[83] to packed_data[147]
hold shift FF   -5.1 ps    dom_drain_ack[13] to u_sequencer.drain_ack_pin[13]
hold shift FF   -4.7 ps    dom_stop_ack[10] to u_sequencer.stop_ack_pin[10]
hold shift FF   -4.1 ps    dom_drain_ack[9] to u_sequencer.drain_ack_pin[9]
hold shift FF   -4.0 ps    dom_stop_ack[9] to u_sequencer.stop_ack_pin[9]
hold shift FF   -3.5 ps    dom_stop_ack[13] to u_sequencer.stop_ack_pin[13]
hold shift SS   +4.1 ps    apb_psel to u_apb.request_tag
==============  =========  =============================================================

The worst shift path at FF, as sign-off reports it:

.. code-block:: text

     0.2824 ^ u_dump.u_image_mem.image_data[1009]$_DFFE_PP_/CLK   (budget reference)
     0.2830 v dom_drain_ack[13] (in)
     0.3240 v hold9508/Y (HB4xp67_ASAP7_75t_R)
     0.3385 v port_buffer_898063/Y (BUFx2_ASAP7_75t_L)
     0.3395 v u_sequencer.drain_ack_pin[13]$_DFF_P_/D
     0.3322 ^ u_sequencer.drain_ack_pin[13]$_DFF_P_/CLK
     0.3446   data required time
    -0.0051   slack (VIOLATED)

A separate ``signoff run --release`` of the same database, with its own
output folder and the pending list of a3ddc0a, gave SIGNOFF FAIL with 23
checks passed, record among them (it read the record that the closure run had
just written). Under the release bars routing, slack and electrical failed as
open items, and drc and clocks failed again on their stale pending rows.

10 Second closure run
=====================

Each miss of the closure run was traced further, and the fix went into the
stage that made it (d8d7f62 and 27d5271).

Shift hold at the handshake pin registers. The hold repair of OpenROAD
inserts only HB4xp67 (about 41 ps at FF and 103 ps at SS on these paths),
while functional setup at SS leaves 28 to 85 ps on the same paths with the
590 ps input budget. One such cell breaks setup, so the repair stopped
(RSZ-0064) at -15.1 ps after the tree (stop_ack_pin[7]) and -5.7 ps after
global routing, and the closure ECO skipped the pins because its rule wanted
60 ps of setup before adding an HB2. A new step (flow/scripts/mend_hold.tcl)
runs after each hold repair: for every data pin still under its margin it
tries BUFx2, HB1, HB2, HB3 and HB4 in that order and keeps the smallest that
lifts hold over the margin while setup keeps 10 ps, and removes the others.
It runs at the tree (10 ps margin), at global route (8 ps) and in the ECO
stage (3 ps). On the closure database it added 24 cells at 24 endpoints and
left none short.

Tie cells of the lock filter. The fence step moved the eleven registers next
to the PLL, but the tie cells that the floorplan had made for their set and
reset pins stayed where global placement had put the registers. The fence
step now moves each register's tie cell into the fence with it (12 cells)
and stops with an error if the tie net has another load.

Routing markers. Each of the six corner-spacing markers pairs a net that the
ECO routed again with a net that it held as special wiring (net2357 with
net7604, net12156 with _06083_, net6019 with _18896_, and net5510 and
net5524 with _22402_, _22417_ and net5726). The router's own count was 0, but
drt::check_drc on the ECO database finds each of them, so the held nets were
not checked against the new wires during the incremental route. A check of the whole die took 28 GB and was stopped, so the ECO stage
now checks boxes: the wire extent of the nets it routed again, grown by
2 um, with boxes merged only where that does not grow the area. A marker that
names a routed-again net and a second net sends both back to the router, the
held net with its old guides, for up to three rounds. On the closure database
this check took 13 boxes and about 5 minutes after 177 nets were routed again
in 16 minutes; it found one end-of-line marker (net3518 beside net3520),
which the second round routed clean.

In the second closure run the ECO stage routed 46 nets again, and the
incremental route itself ended with four end-of-line markers on M2 between
net7617 and net7645, which it could not clear within its guides. The check
found the same four and sent both nets back, but the router then stopped:

.. code-block:: text

   [WARNING DRT-0215] Pin _43127_/B not covered by guide.
   ... (six of net7617's ten pins)
   [ERROR DRT-0218] Guide is not connected to design for net net7617

A net that a check round sends back was then given one guide box over all
its pins, one global-route cell wider, on M1 to M6 (1812b3e). The ECO stage
ran again from the final database, came to the same four markers, and the
router stopped in the same way: the six pins lay inside the new box, so the
guides were not the cause. Why the router finds those pins outside the guides
in a second call of the same session is not known.

The four markers lay between pins A and B of one cell (_44662_ at
195.79, 68.73 um on M2): A on net7645, B on net7617. The ECO stage computes
pin access again for every cell, and a cell's access pattern is chosen for
all its pins together, so the new access of one pin could sit against the
held wire of the next, which the router cannot move. The stage now also
routes again every other signal net of at most 12 pins on a cell of a routed
net, and a check round in which the router stops is undone (the nets get back
the wires of the round before) with a warning, FLW 78, instead of ending the
stage (6457d2b).

SRAM clock offset. The closure run's tree stage put pairs 4 to 6 at 34.6 to
36.2 ps, and routing added up to 5 ps. A ladder of sizes on the pair drivers
(d8d7f62) moved no pair in run 23, which left pairs 4 to 6 at 34.7 to
36.4 ps after the tree. The Vt of the driver changes the pair's lead more. On the placed
design of that run, the driver of pair 0 gave the pair 30.2, 23.7 and 13.2 ps
with BUFx8 in SLVT, LVT and RVT, and 22.2 ps with BUFx6f in LVT. The tree
stage now gives a pair that is more than 33 ps ahead the one of BUFx8 SLVT,
BUFx8 LVT, BUFx6f LVT, BUFx5 SLVT and BUFx8 RVT whose window middle lies
nearest 28 ps with its earliest SRAM at least 22 ps ahead (27d5271), which
leaves room for the 5 ps that routing adds.

Output port buffers. The port buffer of an output whose net also fed logic
drove that logic too. The placement stage now builds the output buffer so
that it drives the port alone.

Result. The second closure run is ``make signoff NUM_CORES=8 THREADS=8
SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder,
started at 27d5271 and continued in the same clone at 1812b3e and 6457d2b,
each time from the ECO stage, whose script alone had changed. Every stage
before the ECO ran with the inputs of 27d5271, which are those of 6457d2b.
Detailed routing converged to 0 violations. The ECO stage routed 1,413 nets
again in 20 minutes, its router reported 0 violations, and its check found 2
markers beside those nets, which a second route cleared.

The verdict was SIGNOFF FAIL with 23 checks passed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row jonquil_ccu:electrical: remove the row
   FAIL  slack        48 of 49 items passed
           fail pending/*: nothing fails under the pending row jonquil_ccu:slack: remove the row
   OPEN  routing      4 of 15 items passed
           fail rules/Corner_Spacing/M2: 11 ... _06383_ and _20003_ at 194.895 42.255 um ...
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm'
   PASS  clocks       13 of 13 items passed
   PASS  ir           3 of 3 items passed

Slack and electrical failed only on their pending rows, with every item
passed, so those rows are removed. A second ``signoff run`` of the same
database with the pending rows of 665ee80 and its own output folder gave:

.. code-block:: text

   SIGNOFF OPEN jonquil_ccu (not signed off): 26 passed; open: routing, drc;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Routing and drc are worse than in the closure run. The ECO stage now routes
1,413 nets beside held wiring (46 before the sibling nets were added), and
sign-off lists 42 markers where the closure run had 6, while the stage's own
check beside the routed nets found 2 others, which it routed clean. Its
reports (reports/6_eco_check_1_*.rpt) hold 47 markers, all on a single net
except the 2 that name image_data[235] and image_data[239], and none of
sign-off's. Sign-off's marker between _16919_ and net7617 at 200.635,
32.076 um lies inside the box that the check drew around net7617, so the
check, which runs while the held nets are special wiring, did not see that
pair. In the trial on the closure database the same check had found one pair
marker; why it missed these was not found in this session.

=========================  ===============================  ===============================
Class                      Closure run (a3ddc0a)            Second closure run (6457d2b)
=========================  ===============================  ===============================
hold, shift, SS / TT / FF  +4.1 / +6.0 / -5.1 ps            +5.4 / +11.9 / +4.8 ps
hold, func, SS / TT / FF   +13.6 / +7.6 / +4.1 ps           +19.1 / +11.9 / +4.9 ps
setup, func, SS / TT / FF  +27.9 / +111.1 / +155.6 ps       +17.0 / +108.0 / +155.1 ps
setup, shift, SS           +4,685 ps                        +4,707.5 ps
slew over the limit        2 pins, 0.52 ns                  0
routing check              6 markers                        42 markers
DRC beyond stock           0                                4 markers in 2 rules
SRAM clock offset          27.1 to 41.7 ps                  19.96 to 35.4 ps
insertion, skew            300.7 ps, 31.7 ps                288.5 ps, 37.3 ps
port registers             -12.1 to +13.2 ps                -14.2 to +12.9 ps
drop VDD / VSS / VDDA      1.23 / 2.19 / 0.56%              1.24 / 2.19 / 0.56%
cells, utilization         45,726, 51.5%                    45,749, 51.1% (1)
SLVT share                 11.4%                            11.4%
=========================  ===============================  ===============================

(1) Cells without fill, taps and the macros, read from the ECO database;
utilization is standard-cell plus SRAM and PLL area over the core area,
(6,888.9 + 14,524.8) / 41,887.8 um2. The closure run's 51.5% was counted
another way and is not comparable to the tenth.

The five worst paths of each binding bar, from sign-off's reports:

==============  =========  =============================================================
Bar             Slack      Path
==============  =========  =============================================================
setup func SS   +17.0 ps   u_watchdog.hang_set[0] to u_regs.stop_timeout[8]
setup func SS   +17.3 ps   u_watchdog.hang_set[0] to u_regs.stop_timeout[2]
setup func SS   +17.3 ps   u_watchdog.hang_set[0] to u_regs.stop_timeout[3]
setup func SS   +17.7 ps   dom_stop_ack[5] to u_sequencer.stop_ack_pin[5]
setup func SS   +17.8 ps   u_watchdog.hang_set[0] to u_regs.stop_timeout[0]
hold func FF    +4.9 ps    u_dump.u_image_mem.image_data[601] to image SRAM 9
hold func FF    +5.0 ps    u_dump.u_image_mem.image_data[576] to image SRAM 9
hold func FF    +5.2 ps    u_dump.u_image_mem.image_data[575] to image SRAM 8
hold func FF    +5.3 ps    u_dump.u_compress.packed_data[83] to packed_data[147]
hold func FF    +5.7 ps    u_regs.timeout[116] to u_watchdog.g_domain[14].counter[21]
hold shift FF   +4.8 ps    dump_chain[404] to u_dump.u_unload.capture[404]
hold shift FF   +5.0 ps    dump_chain[149] to u_dump.u_unload.capture[149]
hold shift SS   +5.4 ps    apb_pwrite to u_apb.write_select[2]
==============  =========  =============================================================

The handshake input dom_stop_ack[5] is the only handshake path among the
five worst at SS (+17.7 ps); the handshake pin registers, which missed shift hold in the
closure run, now hold in both modes at every corner. The two worst hold
paths at FF end at the image SRAM pair whose clock is 20 to 23 ps ahead.

Open after this run: the routing and drc markers of the ECO wiring, and the
SRAM clock offset of image SRAM 9 (19.96 ps), whose pair routing moved down
by about 5 ps from the tree's 25.4 to 26.6 ps. A pair choice at the tree
that leaves 6 ps on each side (a window of 26 to 34 ps), or a Vt trim of the
pair drivers in the ECO stage on extracted wires, is the next step for the
offset. For the routing markers, the ECO stage should route no more nets than
before 6457d2b (the sibling nets took the count from 46 to 1,413 on this
database), and its check should run after the held nets get their wires back.

11 Threshold-voltage ECO
========================

Cause of the routing and drc markers. Sign-off was run on the final database
of the second closure run, before its ECO stage (`signoff run --only
routing,drc,slack,electrical,parasitics` with the ECO files pointing at
6_final). Routing and drc found nothing, and electrical passed. Slack missed
at one endpoint only:

.. code-block:: text

   fail hold/shift/FF: -0.005759 ns (at least 0), scan_in[13] to u_regs.timeout[217]$_SDFFE_PN1P_/SI; 1 of 17722 endpoints miss

So every routing and drc marker of the second closure run came from the ECO
stage's incremental route (1,413 nets routed again around 10 new cells),
which it ran to mend about 4 ps of hold (the flow read -3.9 ps on
6_final.spef) and six slews that were within 10% of their limit.

Fix (b3975c4). The RVT, LVT and SLVT forms of an ASAP7 cell have one
outline and the same pin shapes; their LEF macros differ only in the
threshold-voltage layer. A swap between them keeps every wire where it is.
The ECO stage (flow/scripts/eco.tcl with flow/scripts/vt_repair.tcl) now
first repairs by swaps alone:

- Hold: each endpoint under 5 ps takes slower forms of the cells on its worst
  path, from the launching register to the capturing one, most setup slack
  first. A swap is kept only if it raises the endpoint's hold slack, leaves
  10 ps of setup through the cell, and keeps the block's worst setup at 10 ps
  or more (or no worse than before).
- SRAM clock offset: each pair driver clock_sram_N moves to the next faster
  form when its earlier SRAM is under 21 ps ahead, or slower above 34 ps, by
  a measure of capture-clock delays on the debug clock at SS that reads about
  3.5 ps under the clock report's.

When these meet every margin (setup 0, hold 3 ps, no electrical miss, no
router violation), the stage writes the database, GDS and parasitics with no
placement or routing step. The buffer repair and incremental route of the
earlier stage remain for larger misses.

The flow's own slack is read from a fresh path search: after a swap,
sta::worst_slack_scene read -4,428 ps where report_checks read +9.5 ps in
every path group.

The stage on the final database of the second closure run:

.. code-block:: text

   eco: setup 9.5 ps, hold -3.9 ps, 0 slew, capacitance or fanout misses
   vt: u_dump.u_compress.first_prefix\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 2.7 to 9.9 ps at u_dump.u_compress.second_distance[15]$_DFF_P_/D
   vt: u_dump.u_unload.capture\[868\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 0.9 to 8.2 ps at u_dump.u_unload.capture[359]$_DFFE_PP_/SI
   vt: port_buffer_11969102 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold -3.9 to -0.4 ps at u_regs.timeout[217]$_SDFFE_PN1P_/SI
   vt: u_regs.timeout\[217\]$_SDFFE_PN1P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -0.4 to 3.5 ps at u_regs.timeout[217]$_SDFFE_PN1P_/SI
   vt: 4 hold swaps at 5 endpoints under 5.0 ps, 1 left short
   vt: clock_sram_7 (BUFx8_ASAP7_75t_L) 16.5 to 19.4 ps ahead
   vt: clock_sram_7 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
   vt: clock_sram_7 (BUFx8_ASAP7_75t_SL) 25.2 to 28.0 ps ahead
   eco: after 5 swaps, setup 9.5 ps, hold 3.5 ps, 0 slew, capacitance or fanout misses
   eco: 5 threshold-voltage swaps, no cell moved and no wire changed

Why the tree stage's pair choice missed after routing. The tree stage
(flow/scripts/cts.tcl, pair_window) takes each latency as the mean of the
pin properties arrival_max_rise and arrival_min_rise, in a session with the
flow's constraint file, where scan_clk reaches the same tree, and with both
corners loaded. Those properties are taken over every clock and corner: on
the final database the clock pin of image SRAM 9 read 4,132.4 ps (a scan_clk
arrival) and 166.7 ps (the debug clock at FF). The offset that the tree stage
balanced is therefore a mix of a scan_clk offset at SS and a debug clock
offset at FF, not the clock report's debug clock offset at SS, which fits
the 5 to 6 ps by which routing seemed to move the pairs. The ECO stage's
measure above uses the debug clock at SS alone. The tree stage was left as
it is, because changing it changes every stage from the tree on and needs a
run from the tree of its own.

The scan_in[13] path has two cells, its port buffer and the capturing
register, and both are now RVT; sign-off reads it 1.8 ps worse than the flow
(-5.8 against -3.9 ps before the swaps), which leaves it at +1.7 ps.

Run. `make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record` at 4730345
in the clone of the second closure run, whose stages up to the final database
had run with the inputs of 6457d2b; those are unchanged up to 4730345, so
only the ECO stage, the views, sign-off and the own checks ran again. The
ECO stage took 9 minutes, sign-off 31. Verdict:

.. code-block:: text

   SIGNOFF PASS jonquil_ccu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable only because the clone has no lock folder beside it;
`signoff lock` in the working checkout passes. Every own check passed (four-state
reset, SLVT share 11.36%, scan shift of 16 chains, clock report, floorplan
and scan check, VDDA drop).

==========================  =================================  =====================================
Class                       Second closure run (6457d2b)       Threshold-voltage ECO (4730345)
==========================  =================================  =====================================
hold, shift, SS / TT / FF   +5.4 / +11.9 / +4.8 ps             +4.2 / +7.5 / +1.7 ps
hold, func, SS / TT / FF    +19.1 / +11.9 / +4.9 ps            +16.6 / +9.3 / +5.4 ps
setup, func, SS / TT / FF   +17.0 / +108.0 / +155.1 ps         +13.8 / +109.9 / +157.2 ps
setup, shift, SS / TT / FF  +4,707.5 / +4,780.4 / +4,777.5 ps  +4,706.6 / +4,781.5 / +4,778.5 ps
routing check               42 markers                         0
DRC beyond stock            4 markers in 2 rules               0
SRAM clock offset           19.96 to 35.4 ps                   25.4 to 35.4 ps
insertion, skew             288.5 ps mean, 37.3 ps             286.4 ps mean (306.6 latest), 38.0 ps
port registers              -14.2 to +12.9 ps                  -13.2 to +13.7 ps
drop VDD / VSS / VDDA       1.24 / 2.19 / 0.56%                1.23 / 2.19 / 0.56%
cells, utilization          45,749, 51.1%                      45,739, 51.5% (1)
SLVT share                  11.4%                              11.36%
==========================  =================================  =====================================

(1) Placed cells without fill and taps, and sign-off's utilization figure
(standard cells, SRAMs and PLL over the core). The 51.1% of the second
closure run was counted without the PLL.

Functional setup at TT is sign-off's setup_slack_func_TT_ns, 0.109889 ns in
rows 34 and 35 of the Run summary, and not the +112.6 ps given here before,
which was the second path of sign-off's TT setup report.

The five worst setup paths at SS in func mode, and the worst hold path of
each mode at each corner, from sign-off's reports:

==============  =========  =============================================================
Bar             Slack      Path
==============  =========  =============================================================
setup func SS   +13.8 ps   u_watchdog.hang_set[0] to u_regs.stop_timeout[8]
setup func SS   +14.1 ps   u_watchdog.hang_set[0] to u_regs.stop_timeout[2]
setup func SS   +14.2 ps   u_watchdog.hang_set[0] to u_regs.stop_timeout[3]
setup func SS   +14.6 ps   u_watchdog.hang_set[0] to u_regs.stop_timeout[0]
setup func SS   +14.6 ps   u_watchdog.hang_set[0] to u_regs.stop_timeout[13]
hold func SS    +16.6 ps   u_dump.u_unload.capture[666] to capture[154] (SI)
hold func TT    +9.3 ps    u_dump.u_unload.capture[666] to capture[154] (SI)
hold func FF    +5.4 ps    u_dump.u_compress.packed_data[83] to packed_data[147] (SI)
hold shift SS   +4.2 ps    apb_pwrite to u_apb.write_select[2]
hold shift TT   +7.5 ps    scan_in[13] to u_regs.timeout[217] (SI)
hold shift FF   +1.7 ps    scan_in[13] to u_regs.timeout[217] (SI)
==============  =========  =============================================================

The five worst setup paths start at one watchdog register, hang_set[0], and
end at the stop timeout registers; they read +13.8 ps on the final database
too, so the swaps did not touch them, and the second closure run's +17.0 ps
came with its ECO wiring. The worst hold paths are the scan-in port path
above and scan or functional paths into SI and D pins of the dump unit.

The same `make signoff` at 4730345 was then run in a clean clone with an
empty build folder, from synthesis on (runs/runs.rst, row 35). The clock tree
database was the same file as the second closure run's, the detailed router
counted the same violations in each pass, the ECO stage made the same five
swaps and wrote the same netlist, and sign-off gave the same verdict,

.. code-block:: text

   SIGNOFF PASS jonquil_ccu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the same slack, drop and clock figures and the same record; every own
check passed. The run took 3 h 10 min on 8 threads.

Closed by these runs: routing, drc, the SRAM clock offset, and the ECO stage
as part of `make signoff`. Still open: one surviving mutant (mask_fill bit
0, see the README).

12 Surviving mutant
===================

The mutant check at 4730345 leaves one survivor in the recorded draw:

.. code-block:: text

   note: survivor 93 (control): rtl/ccu_pack.sv:182: u_dump.u_pack.mask_fill[0] inverted in 'mask_fill <= (mask_fill == 2'(MASKS_PER_WORD - 1)) ? 2'd0 : mask_fill + 2'd1;', in the logic of u_dump.u_pack.mask_fill (Yosys's $mux, pin A, bit 0 of 2)

Pin A is the hold path of the packer's mask count, taken in every cycle with
neither ``dump_start`` nor a mask. At 32 bytes the count only alternates
between 0 and 1, so the mutant's count equals the design's count plus the
parity of the hold cycles since the last ``dump_start``, and an output can
differ only where a mask meets an odd parity. That parity is always even. The
first mask of a dump reaches the packer five cycles after ``dump_start``
(start delay, capture enable, slice pending, slice register and compressor
stage 1), so exactly four hold cycles come before it, and every later mask
follows a mask. The earlier reasoning left out those four hold cycles. With an
odd start delay the mutant would be caught.

``make proof`` settles this with two SymbiYosys proofs, which take about
45 s and run outside CI. The table below gives the scope and result of each.

====================  ========================================================  ================
Proof                 Scope, assumptions and property                           Result
====================  ========================================================  ================
``pack_mask_fill``    ``ccu_pack`` against a copy with the mutation, made by    proved, abc pdr,
                      ``sed`` in the build folder, both from zeros. Assumed:    18 s
                      the first mask comes exactly five cycles after
                      ``dump_start`` and every later mask follows a mask.
                      Asserted: every output equal in every cycle
``dump_mask_stream``  ``ccu_dump`` with the SRAM macros cut out, from reset.    proved, abc pdr,
                      Assumed: ``test_mode`` changes only in reset              3 s
                      (Jonquil-CCU interfaces, section 4.7) and
                      ``dump_start`` comes only while ``dump_busy`` is low
                      (section 4.4). Asserted: the mask rule above at the
                      packer's inputs
====================  ========================================================  ================

Each proof has a cover task and a task with one rule weakened, which must
fail. The covers reach a mask word write (step 7) and the masks of a second
capture (step 14). With the first mask six cycles after ``dump_start`` the
packer proof fails at step 7, where the design writes a mask word and the
mutant does not, and the same weakened proof passes with the design in place
of the mutant. With ``test_mode`` free the strobes stop in a dump and the
stream proof fails at step 14. A copy of the RTL outside the repository that delays the
unload's start by one cycle fails the stream proof at step 6. That copy
passes the testbench's workload and capacity runs, but with the mutation
added the workload run finds all 1,024 mask words different from the model's,
so the even start delay is what hides the mutant.

The mutant stays a survivor in sign-off's count (19 of 20 control mutants),
because sign-off's own proof of it stopped at its frame bound (``No output
failed in 7 frames``). The mask rule is not checked in the testbench, because
sign-off's design check refuses a bench that binds to ``ccu_pack``
(``bench/inside``) and its netlist and mutant runs hold no ``ccu_pack`` to
bind to.
