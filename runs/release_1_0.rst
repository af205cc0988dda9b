.. ============================================================================
.. release_1_0.rst   Release 1.0: V1 cut marker, rebuild and release check
.. ============================================================================

===========================
Release 1.0 and its V1 cuts
===========================

1 Marker outside the sampled windows
====================================

Sign-off's DRC judges 90 of the die's 450 windows of 10 um in a run, and
``--seed`` draws others. On the signed-off database of 4730345 (runs table,
row 35) two further draws, each with its own ``--out``, failed on one rule:

.. code-block:: text

   signoff run signoff/jonquil_ccu.toml --only drc --seed 11 -j 3
   FAIL  drc          3 of 4 items passed, 1724 s
         fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1
         instances, both with a 5 nm M2 end-cap : 23nm' at (124.78, 25.28) in
         jonquil_ccu, (124.79, 25.28) in jonquil_ccu; stock blocks have none
         note: the deck ran on 90 of the die's 450 windows; --seed draws others

Seed 13 gave the same two markers. The two draws judged 140 different
windows between them.

2 Cause
=======

The markers are the two upper corners of one routed V1 cut, at x 124.776 to
124.794 um and y 25.254 to 25.272 um, on net ``_36162_``. Directly above it,
18 nm away, lies the V1 cut inside pin B of the cell ``_68552_``
(``XNOR2x1_ASAP7_75t_SL``, flipped), whose pins A and B are drawn on M2 with
their own V1 cuts. The router reached pin B on its M1 part through a via of
its own instead of on its M2 shape. The technology LEF that the router reads
gives V1 a spacing of 18 nm, so the router saw nothing wrong, while the kit's
deck asks for 23 nm between two such cuts.

The via is part of the routed wiring of the detailed-routing database, so
detailed routing made it. The ECO stage of 4730345 only swapped the threshold
voltage of five cells, which changes no wire, and the GDS writer streams the
via as the database holds it.

A query of the routed database (``flow/scripts/route_cut.tcl``) lists every
V1 cut inside a cell pin, 32,742 in 72 masters (the scan flops, the reset
flops, the clock gates, XNOR2, XOR2, NAND3x2 and NOR3x2 among them), and
every routed V1 cut within 23 nm of one. On the routed database of 4730345 it
found 99 routed cuts on 88 nets, most beside the SI and D pins of scan flops.
The same pairs were found in the GDS with KLayout (99 routed V1 cuts within
23 nm of a cell's own V1 cut). Only the one above fell in the windows of the
draws, and the deck flags a pair only where both cuts have M2 ending just
past them, so the other 98 are pairs of the same kind that no draw judged.

3 Fix
=====

A new stage, ``route_cut``, runs between detailed routing and the finish
stage. It reads the routed database, finds the crowded cuts as above, and
routes their nets again. Every pin cut within 1 um of such a net gets a V1
obstruction 5 nm wider than the cut, so that the router, which keeps its own
cuts 18 nm from an obstruction, keeps them 23 nm from the pin cut. Every
other net is held as special wiring, the access points are cleared so that
pin access is computed again with the obstructions in place, and the router
runs. Then the held nets get their wires and guides back, the obstructions
are removed, and the stage fails if a routed cut is still nearer than 23 nm
to a pin cut, or if the router's own check finds a new marker beside the
nets routed again.

On a copy of the routed database of 4730345 the router converged as below
(35 minutes on 8 threads, 18 GB), and the query then found no crowded cut.

=========  ==========
Pass       Violations
=========  ==========
0          1,206
1          126
2          42
3          0
=========  ==========

The router's check reads markers that sign-off does not on a database read
back from disk: on the signed-off routing of 1.0 it found 59 markers between
nets and 485 on one net in the 35 boxes round the 88 nets, where sign-off's
routing and DRC checks had passed. The stage therefore compares with the
same boxes before the route and fails on a new marker between nets that
names a net routed again, or on more markers on one net than before.

4 Markers beside held nets
==========================

The first release run with the stage (bdec9d3, then afb83c3) routed the 88
nets to 0 router violations in four passes, but the check in a fresh session
found 10 new markers between three of them and three held nets:

.. code-block:: text

   route_cut: round 1, 0 crowded cuts, 69 markers between nets, 482 on one net (before: 59 and 485), 10 new
   route_cut: new marker Lef58EolKeepOut M6 {net:_17676_ net:net2360}
   route_cut: new marker {Corner Spacing} M3 {net:clknet_leaf_98_clock_rib_4 net:net2284}
   route_cut: new marker {Metal Spacing} M4 {net:_05405_ net:net2261}

The router applies its end-of-line and corner rules to special wiring only
in part, and the held nets are special wiring while it runs. As in the ECO
stage, the two nets of each new marker are routed again together in a next
round. In afb83c3 that round ran in the same session and stopped at once:

.. code-block:: text

   route_cut: round 2 routes 6 nets, 47404 nets held
   [ERROR DRT-0218] Guide is not connected to design for net clknet_leaf_98_clock_rib_4

The log of the second route shows no new reading of the design. The router
kept the design of its first command, in which those three nets had been
special wiring, so their pins had no guides in its view. A check of the
router ahead of the route in one session did the same the other way round:
in bdec9d3 the route then took every net (515,019 um of wire in its first
pass against 4,653 um). The same cause explains the DRT-0218 stop of the ECO
stage's check round in 1.0's second closure run, which was left unexplained
then. From 95306ce each round of the stage, and each check, runs in a
session of its own, with the state between rounds in a file of the build
folder.

5 Release build
===============

``make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record`` at 95306ce ran
in the clone of the run of 4730345, whose stages up to detailed routing have
the same inputs and were reused. It took 1 hour 40 minutes, with other runs
on the machine. The route_cut stage ran two rounds:

.. code-block:: text

   route_cut: 99 routed V1 cuts nearer than 23 nm to a pin cut
   route_cut: router check before, 59 markers between nets, 485 on one net
   route_cut: round 1, 0 crowded cuts, 69 markers between nets, 482 on one net (before: 59 and 485), 10 new
   route_cut: round 2 will route 6 nets
   route_cut: round 2, 0 crowded cuts, 0 markers between nets, 0 on one net (before: 59 and 485), 0 new

The second round's check read no marker at all, because the search for the
pins' V1 cuts had reused the name of the check boxes that the round had
loaded, so the check ran on no box. The same check was made by hand in a
fresh session on the 35 boxes of round 1 and the stage's database: 59
markers between nets, every one among the 59 before the stage, and 482 on
one net against 485 before, so the database met the stage's rule. 67df3ac
gives the search its own name and stops a round that has no check box; a
build at 67df3ac has not been run.

The ECO stage made five threshold-voltage swaps (flow hold at FF from -4.0
to +3.4 ps, setup at SS +9.4 ps). Sign-off and the release check then gave:

.. code-block:: text

   SIGNOFF PASS jonquil_ccu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   (release check, checkout of 95306ce with the lock folder beside it)
   SIGNOFF PASS jonquil_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed. The figures against the signed-off run of 4730345
are below; the timing moved by at most 0.5 ps.

==============================  ===============================  ===============================
Figure                          4730345 (row 35)                 95306ce (row 41)
==============================  ===============================  ===============================
setup, func, SS / TT / FF       +13.8 / +109.9 / +157.2 ps       +13.6 / +109.8 / +156.8 ps
hold, func, SS / TT / FF        +16.6 / +9.3 / +5.4 ps           +17.1 / +9.7 / +5.4 ps
setup, shift, SS / TT / FF      +4,706.6 / +4,781.5 / +4,778.5   +4,707.1 / +4,780.9 / +4,777.9
hold, shift, SS / TT / FF       +4.2 / +7.5 / +1.7 ps            +4.3 / +7.6 / +1.4 ps
insertion mean, latest          286.4, 306.6 ps                  287.1, 307.2 ps
skew, port registers            38.0 ps, -13.2 to +13.7 ps       38.0 ps, -13.3 to +13.6 ps
SRAM clock offsets              25.4 to 35.4 ps                  25.4 to 35.3 ps
drop VDD / VSS / VDDA           1.23 / 2.19 / 0.56%              1.23 / 2.19 / 0.56%
SLVT share, cells               11.36%, 45,739                   11.36%, 45,739
V1 cuts within 23 nm of a pin   99                               0
==============================  ===============================  ===============================

The worst shift hold at FF is still the scan-in port path
scan_in[13] to u_regs.timeout[217] (SI), now +1.4 ps.

6 DRC windows
=============

Sign-off's drc judged the release database in five draws: the default draw
of the release build, the same draw in the release check, seeds 11 and 13,
which had found the marker on 4730345, and seed 51. Every draw passed with no
marker beyond a stock block's. ``flow/scripts/drc_windows.py`` reads the
window GDS files that each draw keeps and lists the tiles of the 30 x 15 grid
that it judged. runs/release_1_0_drc_windows.txt is its output, a map of the
die with the judged windows marked.

=================================  =======  =====  ======
Draw                               Windows  New    Judged
=================================  =======  =====  ======
release build, default draw        90       90     90
release check, default draw        90       0      90
seed 11                            90       52     142
seed 13                            90       33     175
seed 51                            90       31     206
=================================  =======  =====  ======

The draws favour the logic bands, so the corners, the PLL and the middle of
the SRAM rows are seldom drawn. A draw clips its windows in its first three
minutes, so seeds 15 to 62 were started and stopped once their windows had
been written, to see which tiles each would judge. Seed 51 added the most and
was run in full. With the four draws before it, the 48 seeds of 15 to 62
would have judged 348 of the 450 tiles, and 102 tiles, most of them over the
SRAM columns and in the die's corners, were drawn by none. Judging every tile by sign-off's
draws is therefore out of reach, and the coverage item stays open against
sign-off (README, open items). The flow's own DRC of the 244 tiles that no
draw judged, with the kit deck on each window, is in the record DRC of the
windows that no sign-off draw judged. Over the whole die, the stage's query
(the class of the one marker found) finds no V1 cut within 23 nm of a pin's
own cut.

7 Targets
=========

The targets of release 1.0 and the figures of its build are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 36 18

   * - Target (specification)
     - Limit
     - Measured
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
     - 41,000 planned, sign-off allows 61,500
     - 40,762 after synthesis, 45,739 placed in the ECO database without fill and taps
     - sign-off size and placement
   * - Outline
     - die area 43,700 to 43,800 um2
     - 43,782 um2; 51.5% utilization final (cells, SRAMs and PLL over the core)
     - sign-off goals and placement
   * - Setup, func, 909 ps, 5% OCV
     - WNS >= 0
     - +13.6 ps SS, +109.8 ps TT, +156.8 ps FF
     - sign-off slack
   * - Hold, func
     - WNS >= 0
     - +17.1 ps SS, +9.7 ps TT, +5.4 ps FF
     - sign-off slack
   * - Setup, shift, 10 ns
     - WNS >= 0
     - +4,707.1 ps SS, +4,780.9 ps TT, +4,777.9 ps FF
     - sign-off slack
   * - Hold, shift
     - WNS >= 0
     - +4.3 ps SS, +7.6 ps TT, +1.4 ps FF
     - sign-off slack
   * - Debug clock insertion from ``u_pll/CLKOUT`` at SS
     - 350 ps
     - 287.1 ps mean, 307.2 ps latest
     - ``make clock_report_final``
   * - Skew among registers at SS
     - 80 ps
     - 38.0 ps
     - ``make clock_report_final``
   * - Port registers from the mean arrival
     - 45 ps
     - -13.3 to +13.6 ps; ``dbg_clk_out`` -5.6 ps
     - ``make clock_report_final``, sign-off clocks
   * - SRAM clock ahead of its write registers
     - 20 to 40 ps
     - 25.4 to 35.3 ps
     - ``make clock_report_final``
   * - Clock slew, port skew
     - sign-off's limits
     - met
     - sign-off clocks
   * - Slew, capacitance, fanout, port buffers
     - Liberty limits
     - met, every port buffered
     - sign-off electrical
   * - Static drop, VDD and VSS
     - 3%
     - 1.23% and 2.19%
     - sign-off ir
   * - Static drop, VDDA
     - 2%
     - 0.56% (3.5 mV)
     - ``checks/vdda_drop.py`` on sign-off's ir files
   * - SLVT share of cells
     - at most 25%
     - 11.36% (5,184 of 45,646)
     - ``checks/vt_share.tcl``
   * - Signal layers
     - M1 to M7
     - met
     - sign-off routing, ``check_routed``
   * - Router violations
     - 0
     - 0 in sign-off's routing check
     - sign-off routing
   * - DRC
     - no class beyond a stock block's
     - 0 markers in each of five draws, which judged 206 of the 450 windows; the other 244 windows gave 0 findings in the kit deck
     - sign-off drc, ``make drc_rest``, runs/release_1_0.rst
   * - V1 cuts within 23 nm of a pin's own cut
     - none
     - 0 over the whole die (99 before the route_cut stage)
     - route_cut stage query
   * - LVS
     - clean
     - pass
     - sign-off lvs
   * - Scan chains
     - 16, balanced, shift through every chain
     - 16 chains of 503 and 504, 51 lock-up latches, all shift
     - ``checks/scan_shift.sh``
   * - Control outputs after reset, four-state
     - no X
     - pass
     - ``checks/reset_xcheck.sh``
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20; the survivor is proved equivalent (``make proof``)
     - sign-off mutants
   * - Line and branch coverage
     - 90%
     - 99.7% and 99.3%
     - sign-off coverage
   * - Power at SS on the workload
     - (reported)
     - 165.3 mW
     - sign-off power
