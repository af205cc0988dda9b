.. ============================================================================
.. drc_rest.rst   Flow DRC of the windows no sign-off draw judged
.. ============================================================================

=================================================
DRC of the windows that no sign-off draw judged
=================================================

1 Method
========

Sign-off's drc cuts the die into a grid of 30 x 15 tiles and runs the kit's
deck on a draw of 90 of them. The four draws on the release 1.0 database
judged 175 of the 450 tiles (Release 1.0 record, section 6), and most of the
rest lie over the SRAM columns, which the draws seldom reach. ``make
drc_rest`` runs the same kit deck on every tile that none of the given
sign-off folders judged. It is the flow's own DRC of the rest of the die and
no part of sign-off, which judges only its own draws.

Each tile is grown by a halo on every side, clipped from the ECO GDS with
KLayout and flattened into a window GDS of its own. The standard cells'
layouts are inside that GDS, while the SRAM and PLL cells are empty, so over
the macros only the routing and the grid are checked. The kit deck
(``asap7.lydrc``, unmodified) runs on each window as the flow's ``make drc``
calls it, ``klayout -b -r DECK -rd in_gds=WINDOW -rd report_file=REPORT``.

Each report is read in full, and a marker counts for its window when the
centre of its box lies inside the tile. Markers in the halo are dropped,
because clipping cuts shapes there. A marker whose rule appears in the
violations of a given sign-off folder is stock, because that folder's drc
check passed with it. The stock list is therefore read from sign-off's own
passed reports and is not written by the project. A marker of any other rule
is a finding, and a single finding fails the run.

The settings below are those of ``flow/scripts/drc_rest.py`` and the
``drc_rest`` target.

=============================  ==============================================
Setting                        Value
=============================  ==============================================
Tile                           9.792 x 9.936 um, sign-off's grid
Halo                           2 um on every side
Windows at once                3 (``DRC_REST_JOBS``)
Time limit of one window       1,800 s
Stock rules                    rules in ``drc/violations.txt`` of each folder
                               whose ``report.json`` has drc passed
Output                         ``drc_rest/`` in the build folder: the window
                               GDS, logs and reports, and ``summary.txt``
=============================  ==============================================

The run fails on a window without a report, a klayout exit code other than
0, a time-out, a report item that is not read (a value other than a box,
polygon, edge, edge pair or path, or a count of items that differs from the
file's), a line of a violations file that is not a rule and four
coordinates, or a given folder whose drc check did not pass.

Three details of the deck shape the script. The deck writes M1.S.2 under a
blank category name, so a blank name takes the rule that leads its
description, which is also how sign-off's violations name it. The deck sets
``threads(8)`` itself and reads no thread variable, so no thread count can be
passed. On a window it keeps one core busy, and the script logs the CPU
share of every window (0.99 to 1.00 cores on the release database). The
latch-up rule ACTIVE.LUP.1 looks 30 um for a tap, far beyond the 2 um halo,
so in a window it marks devices whose tap lies outside. Its markers are counted
apart as not judged. Sign-off's placement check holds every cell within
30 um of a tap along both wells, which is the same spacing.

2 Checks of the method
======================

The window of tile (16, 13), which the release build's default draw also
judged, gave the same markers in the tile, rule by rule, as that draw's
violations, and in addition 2 markers of ACTIVE.LUP.1. The table counts the
markers whose centre lies in the tile.

=================  ======  ======
Rule               Window  Draw
=================  ======  ======
ACTIVE.LUP.1       2       0
LIG.S.4-5          13      13
M1.S.2             5       5
M1.S.4-5           10      10
M4.S.3             1       1
M4.S.4             1       1
M4.S.5             84      84
M5.S.5             16      16
V2.M3.AUX.2        74      74
V4.M5.AUX.2        148     148
V5.M6.AUX.2        139     139
V6.M7.AUX.2        112     112
V7.M8.AUX.2        294     294
=================  ======  ======

``make drc_rest_case`` shows the check failing on a bad input.
``tests/cases/drc_rest_case.py`` writes a die with two short M1 pieces 22 nm
apart (M1.S.2), an M2 wire 12 nm wide in tile (0, 0) (M2.W.1) and another in
the halo, and a sign-off folder that judged tile (1, 0) and passed with
M1.S.2. The target expects a failure with exactly the lines of
``tests/cases/drc_rest_case.expected`` and took 8 s:

.. code-block:: text

   M1.S.2                         1  stock
   M2.W.1                         1  finding
   FAIL drc_rest: 1 windows, findings 1 beyond the stock rules (M2.W.1 1)
   PASS drc_rest_case: drc_rest failed the case on its one M2.W.1 finding

With M2.W.1 added to the case's violations the same window passed, and a
report cut in half, a missing report, a report value of a type that is not
read and a violations line with three coordinates each failed the run. These
were run by hand and are not targets.

A whole-die run of the deck on the five front-end layers that the latch-up
rule reads was tried as a way to judge it. It reached 2.7 GB and line 156 of
the deck's 561 in 343 s at 1.4 cores and was stopped.

The trial on three tiles of the release database, at an SRAM pin edge
(26, 5), in the south band (5, 1) and at the north edge (2, 14), passed:

.. code-block:: text

   tile_26_05    35.1 s  0.99 cores  ok  (1/3)
   tile_02_14    83.1 s  1.00 cores  ok  (2/3)
   tile_05_01   112.1 s  1.00 cores  ok  (3/3)
   PASS drc_rest: 3 windows, 1504 stock markers, 0 findings

3 Run on the release 1.0 database
=================================

The run judged the ECO GDS of the release database of 95306ce against the
drc folders of the five draws of the Release 1.0 record, section 6, which
had judged 206 tiles between them:

.. code-block:: text

   nice make drc_rest DRC_REST_GDS=<release build>/6_eco.gds \
     DRC_RUNS="<release build draw> <release check draw> <seeds 11, 13, 51>"

Its first pass ran the deck on all 244 windows, each ending with exit code
0, in 64 minutes at 3 jobs (187 core-minutes of deck time), and failed with
164 findings in two rules. Every one of them was a misread name: the deck
files LIG.LISD.S.7 and LIG.SDT.S.8 under a name that holds the rule twice
and then its description, so the rules did not match sign-off's names for
them, which are stock. The script now cuts such a name back to the rule. It
also writes a status file for each window and, with ``DRC_REST_REUSE=1``,
reads again the reports of windows whose status is ok, so the reports of the
first pass were read again without running the deck. Their statuses were
taken from the first pass's log, where every window reads ok. The second
pass gave:

.. code-block:: text

   stock markers 126986, beyond the halo 22, findings 0
   PASS drc_rest: 244 windows, 126986 stock markers, 0 findings (22 ACTIVE.LUP.1 markers beyond the halo, not judged)

runs/release_1_0_drc_rest.txt is the summary of that pass, with the map of
the die and the markers by rule.

=====================================  ==================
Result                                 Release 1.0
=====================================  ==================
Windows judged by sign-off's draws     206
Windows judged by drc_rest             244
Windows left unjudged                  0
Stock markers                          126,986
ACTIVE.LUP.1 markers, not judged       22
Findings                               0
Run time at 3 jobs                     64 min
Verdict                                PASS
=====================================  ==================

4 What is not judged
====================

The drawn layers of the SRAM and PLL cells are not in the GDS, so their own
shapes and any marker between them and the routing are not judged. The port
pins on M4 and M5 are written on the pin purpose (datatype 251) and reach up
to 0.384 um beyond their drawn wire at the die edge. The kit deck reads only
the drawn purpose, so that part is not checked. ACTIVE.LUP.1 is left to the
tap check of sign-off's placement. Apart from the latch-up rule, no rule of
the kit deck measures beyond 1.8 um (the length classes of the M8 and M9
width rules), and its classes of long edges stay long on a clipped wire, so
the 2 um halo holds the reach of every other rule.
