.. ============================================================================
.. spare_cells.rst   Spare-cell clusters of release 1.1
.. ============================================================================

==========================
Spare cells of release 1.1
==========================

1 Design
========

Release 1.1 places clusters of spare cells in global placement, after the
scan chains are stitched, so that a later fix can be made in the metal layers
alone. ``flow/scripts/spare_cells.tcl`` builds them as the Jonquil-CCU
specification, section 9.4, describes, and ``flow/scripts/global_place.tcl``
sources it between scan stitching and legalization. The frozen RTL was built
from an empty build folder with ``NUM_CORES=4``, and global placement was then
run twice more on the same power-grid database. The builds are listed below.

=====  =======  ==========================================  ================================
Build  Commit   Run                                         Outcome
=====  =======  ==========================================  ================================
1      b65532f  ``make pdn``, ``make global_place``         13 clusters in the clock channel
2      8e736e3  ``make global_place``, ``make place``       channel clear, 1,173 spares
                                                            without supplies
3      9141c0a  ``make global_place``, ``make place``       every check passed
=====  =======  ==========================================  ================================

The clusters are created after the placer has run, so global placement
itself does not change. All three builds report the same timing at the end of
the stage as the signed-off 1.0 build.

.. code-block:: text

   timing: setup WNS -192.9 ps at SS, hold WNS -12.0 ps at FF

2 Clock channel
===============

In build 1 the logic that the placer left in the channel between the two
SRAM rows drew 13 of the 69 clusters into that channel. The tree stage places
the spine driver and the rib drivers along the middle of the channel, and the
legalizer would have had to move them off the clusters. From build 2 on the
channel is a keep-out for the cluster search, found from the SRAM rows in the
same way as the tree stage finds it. The clusters of that logic moved into the
pin channels beside it, and the farthest logic cell came 1.6 um farther from
its cluster. The channel count of build 1 was taken by a query of the cluster
outlines against the channel on its database.

3 Supplies of the spares
========================

The placement log of build 2 showed that ``global_connect`` had passed over
every dont_touch spare.

.. code-block:: text

   [WARNING ODB-0383] spare_57_or2 is marked do not touch and will be skipped in global connections.
   [WARNING ODB-0383] spare_57_nand2_1 is marked do not touch and will be skipped in global connections.

The 1,173 gates and tie cells of build 2 had no ``VDD`` and ``VSS``, while the
flops, which are not dont_touch, had theirs. Neither the power grid check of
the stage nor the early sign-off run sees an instance pin off its supply, and
the floorplan check did not look. The spare script now runs ``global_connect``
before it marks the gates and tie cells dont_touch, and the floorplan check's
``spare_cells`` section fails on a spare supply pin that is not on a supply
net. On the placed database of build 2 it reported 2,346 such pins, and on
build 3 none. Later stages call ``global_connect`` on connected spares, which
it leaves alone without a message.

4 Results
=========

The figures of the spare script in builds 1 and 3 are listed below. They are
measured when the clusters are created, from cluster centres to the centres
of the logic cells as global placement left them, before legalization.

============================================  ============  ============
Figure                                        Build 1       Build 3
============================================  ============  ============
clusters (19 cells each)                      69            69
clusters in the clock channel                 13            0
spare cells                                   1,311         1,311
spare area (um2)                              159.0         159.0
share of the standard cells (no taps)         2.50%         2.50%
utilization, with spares                      50.28%        50.28%
utilization, without spares                   49.90%        49.90%
logic cell to the nearest cluster, largest    21.3 um       22.9 um
logic cell to the nearest cluster, mean       7.7 um        7.6 um
clusters, north / west / south / SRAM rows    16/3/17/33    16/3/17/33
============================================  ============  ============

The standard-cell area counts every standard cell except the well taps
(6,359.2 um2 with the spares). The utilization counts standard cells, taps,
SRAMs and the PLL over the core, as the floorplan check does. Every cluster
comes from the tile grid, and none was needed for reach. A query of the same
kind on the placed database of build 3, after the port buffers and the
electrical repair, gives a share of 2.46% of 6,473.9 um2 and a utilization of
50.56% with the spares and 50.18% without. With the 6,887.8 um2 of standard
cells of the signed-off 1.0 ECO database, the spares would be 2.26% of the
final standard-cell area (an estimate, since the tree and routing stages were
not run).

The count and area of each spare cell in build 3 are listed below.

===========================  =====  ==========
Cell                         Count  Area (um2)
===========================  =====  ==========
``INVx2_ASAP7_75t_L``        138    8.05
``INVx4_ASAP7_75t_L``        69     6.04
``BUFx2_ASAP7_75t_L``        69     5.03
``BUFx4_ASAP7_75t_L``        69     7.04
``NAND2x1_ASAP7_75t_L``      138    12.07
``NOR2x1_ASAP7_75t_L``       138    12.07
``AND2x2_ASAP7_75t_L``       69     6.04
``OR2x2_ASAP7_75t_L``        69     6.04
``XOR2x2_ASAP7_75t_L``       69     11.07
``AOI21x1_ASAP7_75t_L``      69     8.05
``OAI21x1_ASAP7_75t_L``      69     8.05
``AOI22x1_ASAP7_75t_L``      69     10.06
``OAI22x1_ASAP7_75t_L``      69     10.06
``DFFHQNx1_ASAP7_75t_L``     69     20.12
``DFFASRHQNx1_ASAP7_75t_L``  69     26.16
``TIELOx1_ASAP7_75t_L``      69     3.02
total                        1,311  159.0
===========================  =====  ==========

The stages around the spares are compared with the signed-off 1.0 build in
the table below. Legalization moves the logic cells off the fixed clusters.
Timing at placement comes from the placement stage's report.

============================================  ==============  ==============
Figure                                        1.0 build       Build 3
============================================  ==============  ==============
legalization in global placement, total       8,445.5 um      8,623.6 um
legalization in global placement, largest     15.2 um         15.2 um
placement, setup WNS at SS                    +49.4 ps        +49.4 ps
placement, hold WNS at FF (before the tree)   -12.0 ps        -12.0 ps
placement, hold TNS at FF                     -8,526.8 ps     -8,521.8 ps
placement, electrical repair                  7 resized,      7 resized,
                                              179 buffers     179 buffers
standard cells after placement                41,154          42,465
SLVT share after placement                    8.6%            8.4%
============================================  ==============  ==============

The picture ``spare_cells.png`` shows build 3 after placement. Cell outlines
are grey, each cluster has a red marker 4 um square, and the orange circles
have a radius of 25 um about each cluster. It was drawn by
``flow/scripts/spare_image.py`` with KLayout's Python module from the
placement stage's DEF. The script takes the LEF files from the flow's
environment (``TECH_LEF``, ``SC_LEF``, ``ADDITIONAL_LEFS``), so it was started
as ``$PYTHON_EXE flow/scripts/spare_image.py build/jonquil_ccu/place.def
runs/spare_cells.png`` from a session run through ``$(FLOW_ORFS) run``.

.. image:: spare_cells.png

5 Checks
========

The project's checks were run on the good databases and on copies with one
fault each, written by ``tests/cases/spare_faults.tcl``. The floorplan check
is ``flow/scripts/check_floorplan.tcl`` (``make check_floorplan`` on global
placement, or with ``CHECK_STAGE`` on another database), the scan shift check
is ``checks/scan_shift.sh`` and the SLVT share ``checks/vt_share.tcl``. The
scan shift check reads a final database, because the netlist of an earlier
stage still holds the tie net that carries a scan output's name. It was
therefore run on a copy of the signed-off 1.0 ECO database to which
``spare_cells.tcl`` of 8e736e3 had added its clusters in a scratch session (78
clusters, 156 spare flops), without legalization, since the check reads the
netlist only. Those clusters have the same cells and nets as at 9141c0a. The
results are listed below.

==============  ================================  ================================================
Check           Input                             Result
==============  ================================  ================================================
floorplan       build 3, global placement         PASS, scan_chains lists 89 asynchronous-reset
                                                  flops and 138 spare flops as unscanned by
                                                  design, spare_cells 69 clusters of 19 cells
floorplan       build 3, placement                PASS
floorplan       scan flop taken off chain 5       FAIL scan_chains, ``8060 of 8061 scan flops
                                                  are on the chains``
floorplan       ``spare_0_dff`` renamed           FAIL scan_chains, ``extra_flop
                ``extra_flop``                    (DFFHQNx1_ASAP7_75t_L) is on no chain``, and
                                                  spare_cells
floorplan       ``spare_1_nand2_0`` in SLVT       FAIL spare_cells, ``spare_1_nand2_0 is
                                                  NAND2x1_ASAP7_75t_SL, not LVT``
floorplan       build 2, placement                FAIL spare_cells, 2,346 supply pins
scan shift      1.0 ECO database with clusters    SCAN PASS, all 16 chains of 503 and 504 flops
                                                  shift, 156 spare flops listed, 188 s
scan shift      the same, scan flop taken off     SCAN FAIL ``scan flops on no chain: 1``
                chain 5
scan shift      the same, ``spare_0_dff``         SCAN FAIL ``flops on no chain: 1, first
                renamed                           extra_flop``
early sign-off  build 3, global placement         SIGNOFF PARTIAL, 5 passed, exit 0
SLVT share      build 3, global placement and     PASS, 8.67% and 8.40%
                placement
==============  ================================  ================================================

The shift simulation itself needs no change, since it shifts the traced chains
and the spare flops are on none. The stops of the spare script were each seen
once on a copy of the script or its input in a scratch session on the 1.0
global placement. A share of 3.5% stopped it with FLW-0094, a reach limit of
8 um with FLW-0092 after 20 added clusters, a band minimum of four with
FLW-0093 on the west band, and a scan flop with its clock pin disconnected
with FLW-0095, which named that pin and the four unconstrained endpoints that
it left. The early sign-off run on a database with tied spare flop clocks
passes its ``constrained`` check, while the flow's own ``check_setup`` lists
those pins as unclocked. The flow therefore checks the constraints before the
spares, and the spare script accepts exactly the 138 spare flop clock pins.

6 Later stages
==============

The stage scripts after global placement were read for any command that could
remove, move, resize or swap a spare. None was found, and none was changed.

- ``place.tcl``, ``cts.tcl``, ``route.tcl``: ``detailed_placement`` never
  moves a fixed cell. ``repair_design`` and ``repair_timing`` skip dont_touch
  gates and ties. The spare flops drive nothing and have no timed path, since
  their clock and data pins are constant, so no repair reaches them. Build 2
  showed it for ``place.tcl``, whose placed database differed from the
  created clusters only in the missing supplies.
- ``cts.tcl``: ``clock_tree_synthesis`` builds only the listed rib and APB
  nets, and the rib moves take only the pins of the root net, so the tied
  spare clocks stay where they are. ``mend_hold`` walks
  ``all_registers -data_pins``, which includes the spare flop pins, and reads
  their hold slack as ``INF``, which Tcl takes as infinite, so it skips them.
- ``eco.tcl`` and ``vt_repair.tcl``: the hold swaps take only the cells on an
  endpoint's worst hold path, and the SRAM offset swaps only the
  ``clock_sram_*`` drivers. The legalization locks the ``PLACED`` cells and
  leaves the fixed spares as they are, and ``remove_fillers`` removes fill
  only.

The floorplan check of the routed database (``make check_routed``) checks the
spare clusters again, so a later change to these scripts that touches a spare
fails there.

7 Not run and open
==================

- The tree stage, routing, the ECO stage and the full sign-off run were not
  run with the spares. The tree stage completing with the spare flops free of
  dont_touch (design review, row 18), LVS with 69 tie nets and 1,311 open
  outputs, and sign-off's size, equivalence, structure and gate simulation
  checks on a netlist with spares are still to be seen in a full build.
- The scan shift check with spares ran on the 1.0 ECO database with clusters
  added in a scratch session, not on a release 1.1 build.
- The west band holds three clusters, the least that the stage accepts. Its
  logic is thin, and the tile grid gives it one cluster a tile.
- The spare flop with asynchronous set and reset has both its set and reset
  asserted by the tie. The kit's Liberty defines that state (QN low) with
  ordinary leakage, and no transistor-level check of it was made.
