.. ============================================================================
.. runs.rst   Table of implementation runs
.. ============================================================================

===========
Run summary
===========

Each row is a run that decided something, with its record where there is
one. Setup WNS and TNS are at SS (0.63 V, 100 C) with 5% OCV and 27 ps of
setup uncertainty, hold at FF with 8 ps. Figures before routing use
placement or global-route parasitics, and figures with the SRAMs rest on
their typical view, so every figure here is an estimate until sign-off.

=====  ===================  ==============  ==========  ===========  ==========  ==========  ======  ==========  ======================================
Run    Stage reached        Setup WNS (ps)  TNS (ps)    Hold (ps)    Overflow    DRC         Area    Cells       Record
=====  ===================  ==============  ==========  ===========  ==========  ==========  ======  ==========  ======================================
1      synthesis            n/a             n/a         n/a          n/a         n/a         19,773  39,918      synthesis_width
2      placement            +22.9           0           -12.3        n/a         n/a         n/a     n/a         synthesis_width
3      trial tree           +18.4           0           -57.4        n/a         n/a         n/a     n/a         clock_tree_fishbone
4      tree, run 4          +3.0            0           -8.0         n/a         n/a         n/a     n/a         clock_tree_fishbone
5      global route         +1.0            0           -19.1        0           n/a         n/a     n/a         routing
6      detailed route       n/a             n/a         n/a          0           14,861      n/a     n/a         routing
7      tree, run 5          +6.5            0           +4.4         n/a         n/a         n/a     n/a         clock_tree_fishbone
8      detailed route       n/a             n/a         n/a          0           13,793 (1)  n/a     n/a         routing
9      synthesis, frozen    n/a             n/a         n/a          n/a         n/a         19,818  40,762      netlist_rtl_match
10     tree, frozen         +2.9            0           +4.6         n/a         n/a         n/a     n/a         signoff_first
11     global rt, frozen    +1.2            0           -5.9         0           n/a         n/a     n/a         routing
12     detailed route       +9.3            0           -15.5        0           0           n/a     43,062      routing
13     sign-off, final db   +0.9            0           -7.4 (2)     0           23 (3)      21,197  43,062      signoff_first
14     floorplan, merged    n/a             n/a         n/a          n/a         n/a         n/a     n/a         closure (4)
15     global place, fence  n/a             n/a         n/a          n/a         n/a         n/a     n/a         closure (5)
16     placement            -1316.7         -7,382      n/a          n/a         n/a         n/a     n/a         closure (6)
17     placement            +2.6            0           -12.0        n/a         n/a         n/a     n/a         closure
18     tree, merged         +9.1            0           -16.4        n/a         n/a         n/a     45,601      closure
19     global route         +9.3            0           -5.7         0           n/a         n/a     n/a         closure
20     detailed route       +37.6           0           -6.3         0           0           n/a     n/a         closure
21     ECO stage            +26.4           0           -2.8         0           0           n/a     45,726      closure
22     sign-off, ECO db     +27.9           0           -5.1 (7)     0           6 (8)       21,412  45,726      closure
23     global route         +6.4            0           +6.0         0           n/a         n/a     n/a         closure (9)
24     tree                 +10.7           0           +9.0         n/a         n/a         n/a     n/a         closure
25     global route         +5.5            0           +8.1         0           n/a         n/a     n/a         closure
26     ECO stage (10)       +9.5            0           -3.9         0           4           n/a     n/a         closure
27     ECO stage (11)       +9.5            0           -3.9         0           4           n/a     n/a         closure
28     ECO stage (12)       +8.6            0           +4.9         0           0           n/a     n/a         closure
29     sign-off, ECO db     +17.0           0           +4.8 (13)    0           42 (14)     21,414  45,749      closure
30     sign-off, pending    +17.0           0           +4.8         0           42 (15)     21,414  45,749      closure
31     sign-off, final db   +13.8           0           -5.8 (16)    0           0           21,412  45,739      closure
32     ECO stage (17)       +9.5            0           +3.5         0           0           n/a     45,739      closure
33     ECO stage (18)       +9.5            0           +3.5         0           0           n/a     45,739      closure
34     sign-off, ECO db     +13.8           0           +1.7 (19)    0           0           21,412  45,739      closure
35     sign-off, ECO db     +13.8           0           +1.7 (20)    0           0           21,412  45,739      closure
36     sign-off drc draws   n/a             n/a         n/a          n/a         2 (22)      n/a     n/a         release_1_0
37     route_cut, copy      n/a             n/a         n/a          n/a         0 (23)      n/a     n/a         release_1_0
38     route_cut (24)       n/a             n/a         n/a          n/a         n/a         n/a     n/a         release_1_0
39     route_cut (25)       n/a             n/a         n/a          n/a         10 (25)     n/a     n/a         release_1_0
40     route_cut (26)       n/a             n/a         n/a          n/a         n/a         n/a     n/a         release_1_0
41     sign-off, ECO db     +13.6           0           +1.4 (27)    0           0           21,412  45,739      release_1_0
42     release check        +13.8           0           +1.7 (28)    0           0           21,412  45,739      release_1_0
43     release check        +13.6           0           +1.4 (29)    0           0           21,412  45,739      release_1_0
44     sign-off drc draws   n/a             n/a         n/a          n/a         0 (30)      n/a     n/a         release_1_0
45     synthesis, 1.1       n/a             n/a         n/a          n/a         n/a         19,836  40,315      revision_field
46     global place, 1.1    -281.9 (21)     -2,783      -12.3        n/a         n/a         n/a     n/a         revision_field
47     global route, 1.1    +5.5 (31)       0           +8.2         0           n/a         n/a     n/a         release_1_1
48     global route, 1.1    +5.5 (32)       0           +8.2         0           n/a         n/a     n/a         release_1_1
49     sign-off drc draw    n/a             n/a         n/a          n/a         0 (33)      n/a     n/a         release_1_0
50     drc_rest, 1.0        n/a             n/a         n/a          n/a         0 (34)      n/a     n/a         drc_rest
51     sign-off, 1.1        +9.1 (35)       0           +0.2         0           3           21,632  47,131      release_1_1
52     ECO route check      n/a             n/a         n/a          n/a         n/a (36)    n/a     n/a         release_1_1
53     sign-off, 1.1        +8.9 (37)       0           +1.1         0           0           21,632  47,131      release_1_1
54     release check, 1.1   +8.9 (38)       0           +1.1         0           0           21,632  47,131      release_1_1
55     base repeat, 1.1     n/a (39)        n/a         n/a          n/a         n/a         n/a     n/a         release_1_1
56     synthesis, 2.0       n/a             n/a         n/a          n/a         n/a         19,845  40,900      release_2_0
57     global route, 2.0    +5.1            0           +7.7         0           n/a         n/a     n/a         release_2_0
58     route_cut, 2.0       n/a (40)        n/a         n/a          n/a         n/a         n/a     n/a         release_2_0
59     sign-off, 2.0        +14.4 (41)      0           +2.9         0           0           21,559  47,449      release_2_0
60     drc_rest, 2.0        n/a             n/a         n/a          n/a         0 (42)       n/a     n/a         release_2_0
61     release check, 2.0   +14.4 (43)      0           +2.9         0           0           21,559  47,449      release_2_0
=====  ===================  ==============  ==========  ===========  ==========  ==========  ======  ==========  ======================================

Notes: (1) after the first pass, stopped in the second. (2) func mode at FF;
shift mode misses hold by 323 ps at SS. (3) sign-off drc markers in two rules
beyond a stock block's; the router left none. (4) stopped by the flow's
unconstrained-endpoint check on the root gate's test enable once test_mode
was free. (5) global placement diverged (GPL-0304) on the lock filter fence.
(6) a debug clock budget on test_mode timed its paths to the handshake ports
and irq; stopped. Rows 14 to 18 are the trial build of 802db22's flow in the
working folder, and from row 18 on both modes are timed together. Rows 19
to 22 are the closure run in a clean clone. (7) shift mode at FF; func mode
holds +4.1 ps at FF. (8) corner-spacing markers of sign-off's routing check;
the deck found nothing beyond a stock block's. (9) run of d8d7f62 in a clean
clone, stopped in detailed routing once its tree had shown that the size
ladder moved no SRAM pair. Rows 24 on are the second closure run, from 27d5271
in a clean clone with an empty build folder. (10) stopped with DRT-0218 in
its first check round; setup and hold are the flow's figures of the final
database, the 4 markers those that the incremental route left. (11) 1812b3e,
box guides: the same four markers and the same stop. (12) 6457d2b: 1,413 nets
routed again, 0 router violations; the first check round found 2 markers
beside them, which a second route cleared. (13) shift mode at FF; every mode
and corner meets setup and hold. (14) markers of sign-off's routing check;
the deck found 4 more in two rules beyond a stock block's. (15) the same
database with the pending rows of 665ee80: SIGNOFF OPEN, 26 passed, routing
and drc open. (16) `signoff run --only routing,drc,slack,electrical,parasitics`
on the final database of the second closure run, before its ECO stage:
routing, drc and electrical pass, and hold misses at one endpoint, shift mode
at FF (scan_in[13]). (17) b3975c4 in a scratch folder on that final database:
five threshold-voltage swaps and no routing step; the flow's figures. (18)
4730345 in the clone of the second closure run, as part of `make signoff`.
(19) shift mode at FF; SIGNOFF PASS, 27 checks passed, and every own check
passed. (20) `make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record` at
4730345 in a clean clone with an empty build folder, every stage from
synthesis: the tree database was the same file as the second closure run's,
the ECO stage made the same five swaps and the same netlist, and sign-off gave
SIGNOFF PASS with 27 checks passed and the same record; every own check
passed. (21) release 1.1 with the revision field, `make global_place
NUM_CORES=4` at 3ab3dc4 from an empty build folder; the flow's figures before
any repair, against -192.9 ps, -1,673 ps and -12.0 ps for the 1.0 global
placement by the same script. (22) `signoff run --only drc --seed 11` and
`--seed 13` on the database of 4730345: V1.S.2 at (124.78, 25.28), the same
marker in both draws, 140 windows judged between them. (23) the first
route_cut script on a copy of the routed database of 4730345: 88 nets routed
again to 0 router violations in four passes; the column gives the router's
count. (24) `make signoff` at eab20d9, stopped by hand: the router check
ahead of the route in the same session made the route take every net.
(25) bdec9d3: 0 router violations, then 10 new markers between three rerouted
and three held nets in the check in a fresh session (FLW-0083). (26)
afb83c3: the second round in the same session stopped with DRT-0218. (27)
`make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record` at 95306ce in the
clone of row 35, reusing its stages up to detailed routing: SIGNOFF PASS, 27
passed, every own check passed; shift mode at FF. (28) `signoff run
--release` on the database of 4730345 in a checkout of 3e139c0 with the lock
folder beside it: SIGNOFF PASS, 29 passed. (29) the same on the database of
row 41 in a checkout of 95306ce: SIGNOFF PASS, 29 passed. (30) seeds 11 and
13 on the database of row 41: drc passes in both; with the default draw of
rows 41 and 43, 175 of the 450 windows judged. (31) release 1.1 at 7591ddf
from an empty build folder in clone A, through global routing; the flow's
figures. (32) the same commit in clone B: the fingerprints of global
placement, placement, the tree and global routing equal those of clone A. (33) `signoff run --only drc --seed 51` on the
database of row 41: drc passes; with the draws of row 44, 206 of the 450
windows judged. (34) `make drc_rest DRC_REST_JOBS=3` on the GDS of row 41
with the five passed draws of rows 41, 43, 44 and 49: the kit deck on the
other 244 windows, 0 findings, 22 ACTIVE.LUP.1 markers beyond the window
halo not judged. (35) `make signoff NUM_CORES=8 THREADS=8
SIGNOFF_FLAGS=--record` at c1f0e41 in clone A from an empty build folder:
SIGNOFF FAIL, 26 passed, routing (34 router markers) and drc (3 markers)
failed beside nets that the ECO stage routed again; shift mode at FF. (36)
eco_route.tcl, stopped before routing, on the ECO database of row 51: 36 new
markers between nets and 1 crowded cut. (37) `make signoff NUM_CORES=8
THREADS=8 SIGNOFF_FLAGS=--record` at 618e0a6 in clone A, reusing the stages
through fill of row 51: SIGNOFF PASS, 28 passed, every own check passed;
shift mode at FF; the DRC column counts the default draw of 90 windows.
(38) `signoff run --release` on the database of row 53 in clone A with the
lock folder beside it: SIGNOFF PASS, 29 passed. (39) clone B, c1f0e41 from
an empty build folder through detailed routing and 618e0a6 from route_cut:
fingerprint of the ECO database equal to row 53's, 722 entries. (40) clone A of release 2.0 at
c369231, d591713, e1750cf and fd01508: route_cut stopped in the router's
cleanup pass (a length error, then out of memory), then on one-net markers
(FLW-0086, FLW-0083); 7b949e9 passed after three rounds, with four one-net
markers left to sign-off. (41) `make eco views NUM_CORES=8 THREADS=8` at
7b949e9 in clone A, then the sign-off run with `--record` and `make checks`
of the `make signoff` recipe at b95a580, whose stage inputs are the same:
SIGNOFF PASS, 28 passed, every own check passed; hold in the shift mode at FF;
the DRC column counts the default draw of 90 windows. (42) `make drc_rest`
on the 2.0 GDS: with the default draw alone, 11 GATE.S.1 findings in one
window; with the default draw and seeds 51 and 13 (187 windows, all passed),
0 findings in the other 263 windows. (43) `signoff run --release` on the
database of row 59 in clone A with the lock folder beside it: SIGNOFF PASS,
29 passed.

Area is in um2 and counts standard cells and macros. The protocol model and
testbench runs that changed the RTL are recorded in release_hold.
