.. ============================================================================
.. routing.rst   Global and detailed routing of the block
.. ============================================================================

===========================
Routing of the block
===========================

1 Global route
==============

Global routing of the tree stage's database on M1 to M7 left no overflow on
every run. In the run of the frozen netlist (``make signoff`` from a clean
checkout) M2 and M6 were again the busiest layers and the total use was 17.6%.
The router's lines are below.

.. code-block:: text

   Total          4842482        852207           17.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 582310 um

The table below gives timing at global route before and after the one round of
repair that the stage makes. Hold repair stops with RSZ-0064 on a few
endpoints, which the ECO stage takes up after detailed routing.

=======================  ==============  ==============  ==============  ==============
Figure                   Previous tree   after repair    Frozen netlist  after repair
=======================  ==============  ==============  ==============  ==============
setup WNS at SS (ps)     -14.0           +1.0            +2.7            +1.2
setup TNS at SS (ps)     -42.2           0               0               0
hold WNS at FF (ps)      -28.9           -19.1           -10.3           -5.9
hold TNS at FF (ps)      -5,644          -76.3           -49.3           -11.2
=======================  ==============  ==============  ==============  ==============

2 Detailed route
================

Three attempts ran. The first, on the previous tree, ended its first pass with
14,861 violations, and its second pass covered a tenth of the die in 7 minutes
before it was stopped. The unbuffered ``scan_en`` and ``test_mode`` nets (112
ns of slew) were found in the tree stage and buffered there, although they
were not shown to be the router's problem.

The second attempt, on the buffered tree, was restarted from its global-route
database once detailed routing became a stage of its own. Its first pass ended
with 13,793 violations, most of them end-of-line keep-out and spacing on M2 at
the cell pins, and its second pass was falling (10,185 at 50%) when it was
stopped to free memory for the clean run.

The third is the detailed route of ``make signoff`` on the frozen netlist. The
router ran on 8 threads with a peak of 23.6 GB. Its passes are listed below.

=====  ==========  ============
Pass   Minutes     Violations
=====  ==========  ============
0      24.3        14,856
1      28.4        2,075
2                  1,321
3                  63
4                  16
5 on               6, then 3
39                 0
=====  ==========  ============

The whole detailed route took 105.9 minutes. From the fourth pass on, three
Rect Only markers on M4 of ``clock_trunk_down`` stayed for 34 passes, where
the doubled width of the trunk rule meets a buffer's via stack, until a
stubborn-tiles pass cleared them. Sign-off's drc then found four M4.W.3
markers at the same place (section 3 of the first sign-off record), so the
trunk rule must leave M4 at its plain width. Timing with the kit's extraction
after routing was +9.3 ps of setup at SS and -15.5 ps of hold at FF (TNS
-281.9 ps).

The first pass's violations by type and layer were as follows.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    135      0     95      0     18      0      1      0
   EOL                  0    800      0    115      0     68      0      3      0      1      0      0
   Metal Spacing      195    345      0    729      0    176      0     33      0     20      0      0
   Recheck             16   2800      0   1697      0    473      0    102      0     17      0      2
   Rect Only            0      6      0      3      0     24      0      6      0      0      0      0
   Short                0   1400     44    260      8    179      9     29      6     33      0      0
   eolKeepOut           0   4236      0    413      0    347      0      9      0      3      0      0
