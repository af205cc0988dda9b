.. ============================================================================
.. release_1_1.rst   Release 1.1 base: builds, sign-off and repeat
.. ============================================================================

=====================
Release 1.1 base runs
=====================

1 State
=======

Release 1.1 adds the revision field (record Revision field), the spare-cell
clusters (record Spare cells), the base fingerprint with the pinned thread
count (record Base fingerprint), and a tree stage that chooses each SRAM
pair's driver on the debug clock at SS alone. The release build is clone A
below, and clone B repeats its base. The table lists the commits and what
each build reached.

=======  =====================================  ====================================
Commit   Run                                    Outcome
=======  =====================================  ====================================
15000ee  ``make signoff``, clone A (7f22db8     stopped by hand in detailed routing
         from the tree on, which changed only   (memory shared with the 1.0 rebuild);
         route_cut and documents)               the revision tie cells had open supply
                                                pins (32, by query of 5_1_grt)
eaca344  to global route, clones A and B        power grid stopped: 5 pairs with VDD
                                                off the rail (PSM-0039, PSM-0069)
f6cec6b  to global route, clones A and B        the same stop, pairs one row high
7591ddf  to global route, clones A and B        both reached global route
c1f0e41  ``make signoff``, clone A, empty       SIGNOFF FAIL: routing (34 router
         build folder                           markers) and drc (3 markers), all
                                                beside nets that the ECO stage routed
                                                again (section 5)
618e0a6  ``make signoff``, clone A, reusing     SIGNOFF PASS, 28 passed; every own
         the stages through fill of c1f0e41     check passed (section 6)
         (same inputs)
c1f0e41  clone B, empty build folder, through   detailed routing as in clone A; the
         detailed routing                       route_cut run was stopped by the
                                                memory guard and run again
618e0a6  clone B, route_cut to the ECO stage    fingerprint equal to clone A's
=======  =====================================  ====================================

2 Revision tie cells
====================

``global_connect`` skips dont_touch cells (ODB-0383), and the 16 revision tie
cells are dont_touch from the floorplan on, so the first build kept their VDD
and VSS pins open. The power grid stage now releases them for the connection,
holds them again and stops on an open supply pin of theirs. With the supplies
connected, the grid check found five pairs with VDD on the VSS rail: the
floorplan had reckoned their row from the core origin and then placed them
with ``place_inst``, which takes its origin before the flip and so put a pair
in MX orientation one row above the row it was given. The pairs now take the
row that holds their ``apb_prdata`` pin, its orientation and its lower edge.
The floorplan and scan check on the global placement of 7591ddf (clone A):

.. code-block:: text

   PASS  utilization  (50.4% of a 289.44 x 144.72 um core)
   PASS  scan_chains  (lengths 504 504 503 504 504 504 504 504 503 504 504 504 504 503 504 504, 36 lock-up latches;
                       unscanned by design: 89 asynchronous-reset flops, 138 spare flops)
   PASS  spare_cells  (69 clusters of 19 cells)
   PASS  revision_cells  (ID[7:0] = 0x00 from 8 tie pairs)

3 SRAM drivers at the tree
==========================

The tree stage now reads each SRAM pair's offset from the setup and hold
checks of the debug clock at SS, as the clock report defines it. Straight
after the tree of 7591ddf the pairs were 21.4 to 32.1 ps ahead of their write
registers, against 20 to 40 ps, with four trim buffers and five drivers given
another cell. In 1.0 the tree stage had left one pair at 16.5 to 19.4 ps by
the ECO stage's measure. After routing, the ECO stage's measure on the
extracted wires put four pairs under its 21 ps floor (clock_sram_7 at 14.0
to 15.1 ps, clock_sram_0 at 17.7 to 20.2 ps, clock_sram_3 and clock_sram_1
near 18 ps), so it swapped the drivers of pairs 1, 3 and 7 to SLVT
(clock_sram_0 already was). The tree stage reads the tree's estimated wires,
and the routed clock and write-data wires took 4 to 9 ps off each pair, so
the ECO stage still trims, against the aim of the release 1.1 issue. The
clock report on the ECO database gives 21.2 to 34.1 ps for the twenty
SRAMs, against 20 to 40 ps.

======================  ======================  ======================
Driver                  Cell                    Ahead of writers (ps)
======================  ======================  ======================
clock_sram_0            BUFx8_ASAP7_75t_SL      24.4 to 25.9
clock_sram_1            BUFx8_ASAP7_75t_L       24.4 to 24.9
clock_sram_2            BUFx8_ASAP7_75t_SL      32.0 to 32.1
clock_sram_3            BUFx8_ASAP7_75t_L       24.2 to 25.5
clock_sram_4            BUFx8_ASAP7_75t_L       25.0 to 26.9
clock_sram_5            BUFx8_ASAP7_75t_L       26.6
clock_sram_6            BUFx8_ASAP7_75t_SL      21.4 to 21.9
clock_sram_7            BUFx8_ASAP7_75t_L       23.3 to 24.6
clock_sram_8            BUFx8_ASAP7_75t_SL      30.5 to 30.9
clock_sram_9            BUFx8_ASAP7_75t_SL      31.0 to 31.6
======================  ======================  ======================

4 Timing through global route
=============================

The flow's own figures of clone A at 7591ddf, setup at SS and hold at FF, with
the spares in place (138 spare flops, no timed path):

=================  =============  ============
Stage              Setup WNS      Hold WNS
=================  =============  ============
global placement   -243.9 ps      -12.0 ps
placement          +23.3 ps       -12.0 ps
tree, repaired     +12.8 ps       +8.7 ps
global route       +5.5 ps        +8.2 ps
=================  =============  ============

The 1.0 build gave +5.5 ps and +8.1 ps at global route (runs table, row 25).
The tree stage completed with the 138 spare flops placed FIXED and free of
dont_touch (design review, row 29).

5 ECO stage and its route check
===============================

Detailed routing of clone A converged to 0 violations, and the route_cut
stage routed 101, 8 and 3 nets in three rounds until no crowded cut and no
new marker was left. The ECO stage found setup +13.4 ps at SS and hold
-6.8 ps at FF on the two scan-in port paths, and five pins over the 320 ps
slew limit. Nine threshold-voltage swaps brought hold to +0.7 ps, below the
stage's 3 ps floor, and left the slews, so the stage took its buffer path:
12 cells added or resized and 962 nets routed again with every other net
held as special wiring.

Sign-off of that database (c1f0e41) failed routing with 34 router markers
(corner spacing on M2 to M4, end-of-line keep-out and end-of-line spacing on
M3 and M4) and drc with one M3.S.6 and two M4.S.2 markers at the same
places. A wire compare of the finish and ECO databases showed that every
marker lies between a net that the ECO stage routed again and a neighbour.
The stage's own check, in the session of the route, had found none:

.. code-block:: text

   eco: round 1, 8 check boxes, 0 markers beside the nets routed again

``eco_route.tcl`` (618e0a6) now checks in a fresh session, on the finish
database and on the ECO database, boxes 2 um round the nets routed again,
and routes the nets of every new marker between nets and of every crowded V1
cut in rounds of their own. Run on the first ECO database and stopped before
routing, it found the same pairs that sign-off named, and the crowded cut that
``make cut_query`` finds. In the release build:

.. code-block:: text

   eco_route: finish stage 49 markers between nets, 417 on one net; ECO stage 87 and 411, 39 new, 1 crowded cuts
   eco_route: round 1, 0 crowded cuts, 56 markers between nets, 425 on one net (finish stage: 49 and 417), 8 new
   eco_route: round 2, 0 crowded cuts, 48 markers between nets, 425 on one net (finish stage: 49 and 417), 0 new
   timing: setup WNS 12.3 ps, TNS 0.0 ps at SS; hold WNS 5.1 ps, TNS 0.0 ps at FF

``make cut_query`` passes on the ECO database (141,265 routed V1 cuts, 33,061
pin cuts). Markers on one net alone went from 417 to 425 in the router's
check and are left to sign-off, whose routing check passed.

6 Sign-off
==========

``make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record`` at 618e0a6 in
clone A, whose stages through fill have the same inputs as at c1f0e41 and
were reused, gave:

.. code-block:: text

   SIGNOFF PASS jonquil_ccu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed. The figures are in section 9.
Against the first 1.1 sign-off the route check cost 0.2 ps of func setup
at SS (+9.1 to +8.9 ps) and gained 0.9 ps of shift hold at FF (+0.2 to
+1.1 ps). Shift hold at FF is 0.3 ps under 1.0's +1.4 ps (+1.7 ps in the 1.0
release check). In the first 1.1 sign-off the worst path was the scan-in port
path scan_in[15] to u_regs.timeout[446] (SI), through two repeaters already
RVT. The ECO stage's merged-mode measure read its scan-in paths about 5 ps
better than sign-off's shift view at FF, so its 5 ps hold target did not act
on that path. Why the two measures differ was not found.

The release check ``signoff run signoff/jonquil_ccu.toml --release`` on this
database, in clone A with the lock folder beside it, gave:

.. code-block:: text

   SIGNOFF PASS jonquil_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

7 Repeat
========

Clone B built c1f0e41 from an empty build folder through detailed routing,
and 618e0a6 from the route_cut stage on. ``make fingerprint`` in both clones
and ``flow/scripts/fingerprint_check.py`` gave:

.. code-block:: text

   FINGERPRINT MATCH 722 entries equal the base

The fingerprint of clone A is committed as ``flow/base/jonquil_ccu.fingerprint``.
The earlier repeats of 7591ddf are below.


Both clones built 7591ddf from empty build folders with the thread count
pinned at 8. ``make fingerprint FINGERPRINT_STAGE=X`` in each clone and
``flow/scripts/fingerprint_check.py`` gave equal fingerprints at every stage
that both reached:

.. code-block:: text

   global_place  FINGERPRINT MATCH 689 entries equal the base
   place         FINGERPRINT MATCH 692 entries equal the base
   4_cts         FINGERPRINT MATCH 715 entries equal the base
   5_1_grt       FINGERPRINT MATCH 715 entries equal the base

8 Not run and open
==================

- DRC windows: sign-off's default draw judged 90 of the 450 windows of the
  1.1 GDS. Further draws and ``make drc_rest`` on the other windows were not
  run, so 360 windows of 1.1 are unjudged.
- No ``make signoff`` ran at 618e0a6 from an empty build folder in one go.
  Each stage of the release database ran from an empty folder at c1f0e41 or
  at 618e0a6 with equal stage inputs, and clone B repeated it.
- The SRAM pairs are still trimmed in the ECO stage (section 3).
- Shift hold at FF is 0.3 ps worse than in 1.0 (section 6).

9 Targets
=========

The targets of release 1.1 and the figures of its build are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 36 18

   * - Target (specification)
     - Limit
     - 1.1 measured
     - Run
   * - Sustained dump throughput
     - 1000 slices per kcycle
     - 1000
     - sign-off bench (workload)
   * - Stop acknowledge to next stop request
     - at most 4 cycles
     - 4, counted from the acknowledge at its pin to the request at its pin (bench of 91c03e7 on the same sequencer); the sign-off bench of this release printed 3, counting from the pin register
     - sign-off bench (workload)
   * - Cells
     - sign-off allows 61,500
     - 40,315 after synthesis; 47,131 placed with spares, 45,820 without, fill and taps not counted
     - sign-off size, ``make cell_counts``
   * - Outline
     - die area 43,700 to 43,800 um2
     - 43,782 um2; 52.07% utilization with spares, 51.69% without
     - sign-off goals, ``make cell_counts``
   * - Setup, func, 909 ps, 5% OCV
     - WNS >= 0
     - +8.9 ps SS, +96.9 ps TT, +147.0 ps FF
     - sign-off slack
   * - Hold, func
     - WNS >= 0
     - +19.9 ps SS, +13.7 ps TT, +5.1 ps FF
     - sign-off slack
   * - Setup, shift, 10 ns
     - WNS >= 0
     - +4,718.9 ps SS, +4,781.6 ps TT, +4,777.3 ps FF
     - sign-off slack
   * - Hold, shift
     - WNS >= 0
     - +13.3 ps SS, +11.1 ps TT, +1.1 ps FF
     - sign-off slack
   * - Debug clock insertion at SS
     - 350 ps
     - 289.5 ps mean, 302.5 ps latest
     - ``make clock_report_final``
   * - Skew among registers at SS
     - 80 ps
     - 28.3 ps
     - ``make clock_report_final``
   * - Port registers from the mean arrival
     - 45 ps
     - -10.9 to +10.6 ps; ``dbg_clk_out`` -4.6 ps
     - ``make clock_report_final``
   * - SRAM clock ahead of its write registers
     - 20 to 40 ps
     - 21.2 to 34.1 ps (21.4 to 32.1 ps after the tree)
     - ``make clock_report_final``, tree log
   * - Clock slew, port skew, electrical limits
     - sign-off's limits
     - met
     - sign-off clocks, electrical
   * - Static drop, VDD and VSS
     - 3%
     - 1.38% and 2.19%
     - sign-off ir
   * - Static drop, VDDA
     - 2%
     - 0.56% (3.5 mV)
     - ``checks/vdda_drop.py``
   * - SLVT share of cells
     - at most 25%
     - 10.61% (4,981 of 46,953)
     - ``checks/vt_share.tcl``
   * - Router violations
     - 0
     - 0
     - sign-off routing
   * - DRC
     - no class beyond a stock block's
     - 0 markers in the default draw, 90 of 450 windows; the other 360 not judged
     - sign-off drc
   * - V1 cuts within 23 nm of a pin's own cut
     - none
     - 0 over the whole die
     - ``make cut_query``
   * - LVS
     - clean
     - pass
     - sign-off lvs
   * - Scan chains
     - 16, balanced, shift through every chain
     - 16 chains of 503 and 504, 36 lock-up latches, all shift; 138 spare flops unscanned by design
     - ``checks/scan_shift.sh``, ``check_routed``
   * - Control outputs after reset, four-state
     - no X
     - pass
     - ``checks/reset_xcheck.sh``
   * - Mutants, coverage
     - as 1.0
     - 30 of 30, 19 of 20; 99.7% lines, 99.3% branches
     - sign-off mutants, coverage
   * - Power at SS on the workload
     - (reported)
     - 165.2 mW
     - sign-off power
