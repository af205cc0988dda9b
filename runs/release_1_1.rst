.. ============================================================================
.. release_1_1.rst   Release 1.1 base: first builds and what is left
.. ============================================================================

=====================
Release 1.1 base runs
=====================

1 State
=======

Release 1.1 adds the revision field (record Revision field), the spare-cell
clusters (record Spare cells), the base fingerprint with the pinned thread
count (record Base fingerprint), and a tree stage that chooses each SRAM
pair's driver on the debug clock at SS alone. Its first builds ran from an
empty build folder in two clean clones, through global routing. No 1.1
database has been routed in detail yet, so release 1.1 has no sign-off run,
no fingerprint of its ECO database and no DRC window count. The table below
lists the commits and what each build reached.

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
the ECO stage's measure. The offsets after routing and the ECO stage are not
yet measured for 1.1.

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

5 Repeat
========

Both clones built 7591ddf from empty build folders with the thread count
pinned at 8. ``make fingerprint FINGERPRINT_STAGE=X`` in each clone and
``flow/scripts/fingerprint_check.py`` gave equal fingerprints at every stage
that both reached:

.. code-block:: text

   global_place  FINGERPRINT MATCH 689 entries equal the base
   place         FINGERPRINT MATCH 692 entries equal the base
   4_cts         FINGERPRINT MATCH 715 entries equal the base
   5_1_grt       FINGERPRINT MATCH 715 entries equal the base

Detailed routing, the route_cut stage, fill and the ECO stage have not yet
been repeated, so the fingerprint of the ECO database is neither committed
nor shown to repeat.

6 Not yet run
=============

Detailed routing and every later stage of 1.1, its sign-off run, the release
check, the DRC draws over its windows, the scan shift check on a 1.1
database, LVS with the spares' tie nets and open outputs, and the committed
fingerprint with ``make check_fingerprint`` against a rebuilt base.
