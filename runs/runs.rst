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

=====  ===================  ==============  ==========  ===========  ==========  ==========  =====  ==========  ======================================
Run    Stage reached        Setup WNS (ps)  TNS (ps)    Hold (ps)    Overflow    DRC         Area   Cells       Record
=====  ===================  ==============  ==========  ===========  ==========  ==========  =====  ==========  ======================================
1      synthesis            n/a             n/a         n/a          n/a         n/a         19,773 39,918      synthesis_width
2      placement            +22.9           0           -12.3        n/a         n/a         n/a    n/a         synthesis_width
3      trial tree           +18.4           0           -57.4        n/a         n/a         n/a    n/a         clock_tree_fishbone
4      tree, run 4          +3.0            0           -8.0         n/a         n/a         n/a    n/a         clock_tree_fishbone
5      global route         +1.0            0           -19.1        0           n/a         n/a    n/a         routing
6      detailed route       n/a             n/a         n/a          0           14,861      n/a    n/a         routing
7      tree, run 5          +6.5            0           +4.4         n/a         n/a         n/a    n/a         clock_tree_fishbone
8      detailed route       n/a             n/a         n/a          0           13,793 (1)  n/a    n/a         routing
9      synthesis, frozen    n/a             n/a         n/a          n/a         n/a         19,818 40,762      netlist_rtl_match
10     tree, frozen         +2.9            0           +4.6         n/a         n/a         n/a    n/a         signoff_first
11     global route, frozen +1.2            0           -5.9         0           n/a         n/a    n/a         routing
12     detailed route       +9.3            0           -15.5        0           0           n/a    43,062      routing
13     sign-off, final db   +0.9            0           -7.4 (2)     0           23 (3)      21,197 43,062      signoff_first
=====  ===================  ==============  ==========  ===========  ==========  ==========  =====  ==========  ======================================

Notes: (1) after the first pass, stopped in the second. (2) func mode at FF;
shift mode misses hold by 323 ps at SS. (3) sign-off drc markers in two rules
beyond a stock block's; the router left none.

Area is in um2 and counts standard cells and macros. The protocol model and
testbench runs that changed the RTL are recorded in release_hold.
