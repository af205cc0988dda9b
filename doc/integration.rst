.. ============================================================================
.. integration.rst   Jonquil-CCU integration notes
.. ============================================================================

=============================
Jonquil-CCU integration notes
=============================

1 Block
=======

Jonquil-CCU is delivered as one hard block, ``jonquil_ccu``, for the debug
partition of the server processor. It contains its own PLL (``ccu_pll``,
instance ``u_pll``) in its northeast corner and twenty ``fakeram_256x64``
SRAMs. The chip provides the APB port and its clock, the PLL reference, the
two resets, the handshakes of the sixteen domain clock controllers, the 1,024
debug chain outputs and the supplies. The block returns its debug clock on
``dbg_clk_out``, and the chip clocks the flops that meet the north and south
pins from it. Ports and registers are specified in the Jonquil-CCU interfaces
document.

The main figures of the block are listed below. They come from the signed-off
run (sign-off of the ECO database built by ``make signoff`` at commit 4730345
from an empty build folder, run 35 of the Run summary).

============================  ==================================================
Item                          Value
============================  ==================================================
Outline                       293.76 x 149.04 um, origin at the southwest corner
Signal pins                   1,231, on the north, south and west sides
Supply nets                   ``VDD``, ``VSS``, ``VDDA``, pins on the M8 and M9 straps
Debug clock                   1.1 GHz (909 ps) from ``u_pll``
Corners of the views          SS 0.63 V 100 C, TT, FF
Placed cells                  45,739, with 20 SRAMs and the PLL
Power at SS on the workload   165.3 mW
============================  ==================================================

Sign-off passed on that database. Release 1.0 is the database of the build
at 95306ce (run 41), which routed 88 nets again in the route_cut stage so
that no routed V1 cut lies within 23 nm of a V1 cut inside a cell pin. Its
cells and places are those of run 35, sign-off and the release check passed
on it, and its timing and clock figures differ from those of run 35 by at
most 0.7 ps (record Release 1.0 and its V1 cuts, section 5). The figures in
these notes are those of run 35 unless they name run 41. The limits of the
hand-off are listed in section 11.

2 Hand-off views
================

``make views`` builds every view into the ``views`` folder of the build from
the database that sign-off reads. The views are listed below.

==================================  ========================================================
File                                Content
==================================  ========================================================
``jonquil_ccu.gds``                 full layout with fill, SRAM and PLL cells empty
``jonquil_ccu.lef``                 abstract with the outline, pins, supply pins and cover
``jonquil_ccu_SS.lib``,             timing model at each corner, functional mode
``jonquil_ccu_TT.lib``,
``jonquil_ccu_FF.lib``
``jonquil_ccu.v``                   netlist without fill and taps, with scan
``jonquil_ccu_physical.v``          netlist with every cell and the supply connections
``jonquil_ccu_SS.spef``,            parasitics extracted from the final layout
``jonquil_ccu_TT.spef``,
``jonquil_ccu_FF.spef``
``jonquil_ccu_func_SS.sdc`` and     standalone constraints of each mode at each corner
the other five of ``func`` and
``shift`` at SS, TT and FF
``ccu_pll.lef``,                    PLL abstract and timing views
``ccu_pll_ss.lib``,
``ccu_pll_tt.lib``,
``ccu_pll_ff.lib``
``ccu_pll_model.sv``                PLL model, for simulation only
==================================  ========================================================

Each timing model is written in an OpenROAD session of its own, because a
session with several corners loaded gives the fast model the slow
clock-to-output. The models are written from the functional constraints
without their driving cells, since the model writer would otherwise add the
clock port's driver to every arc. The kit has one set of extraction rules, so
the three SPEF files hold the same parasitics.

The project's mode constraints place each port budget at the register nearest
the mean clock arrival, which a procedure of the sign-off installation finds
while the constraints are read. The handed-off constraints are written back by
the timer after that, with each budget tied to its reference register, so they
need no such procedure. That register can differ between corners, and each
corner has its own file. ``make views_check`` reads each of the six files on
the handed-off netlist and SPEF in a fresh session, and it fails on a command
other than a constraint and on any message of the reader. The same target
compares the abstract with the placed pins of the database (section 3).

On the signed-off ECO database the six files read clean and gave the worst
slacks listed below, beside sign-off's.

=====  ======  =================  =================  ==================
Mode   Corner  Worst setup (ps)   Worst hold (ps)    Sign-off (ps)
=====  ======  =================  =================  ==================
func   SS      13.8               16.6               13.8, 16.6
func   TT      109.9              9.3                109.9, 9.3
func   FF      157.2              5.4                157.2, 5.4
shift  SS      4,706.6            4.2                4,706.6, 4.2
shift  TT      4,781.5            7.5                4,781.5, 7.5
shift  FF      4,778.5            1.7                4,778.5, 1.7
=====  ======  =================  =================  ==================

The handed-off files and sign-off agree to the tenth in every mode and at every
corner. Sign-off's figure is the worst of its register and output paths, and
at TT the worst functional setup path ends at the output ``dom_drain_req[4]``.

The SRAM and PLL cells in the GDS are empty. The chip fills them from the
layouts of their owners when it merges the block. The PLL views are written by
the project from the PLL data sheet and have not been checked against a layout
of the PLL.

3 Pins
======

3.1 Signal pins
---------------

The signal pins are listed below by side and bus. Positions are the centres
of the pin shapes, measured from the west end of the north and south sides and
from the south end of the west side. The last column gives the bits of the bus
in the order in which they follow each other from that end. The table is
generated from the abstract by ``make views_pins``.

.. pin table generated by flow/scripts/views_pins.tcl from the LEF abstract, begin

=====  =================  =====  =============  ====  ==========  =========  ==========  =====================
Side   Port               Layer  Shape (um)     Pins  First (um)  Last (um)  Pitch (um)  Bits from the start
=====  =================  =====  =============  ====  ==========  =========  ==========  =====================
north  ``dom_progress``   M5     0.024 x 0.384  16    182.364     196.764    0.960       15, 14, 13, 12, ...
north  ``dom_drain_req``  M5     0.024 x 0.384  16    197.724     255.324    3.840       15, 14, 13, 12, ...
north  ``dom_drain_ack``  M5     0.024 x 0.384  16    198.684     256.284    3.840       15, 14, 13, 12, ...
north  ``dom_stop_req``   M5     0.024 x 0.384  16    199.644     257.244    3.840       15, 14, 13, 12, ...
north  ``dom_stop_ack``   M5     0.024 x 0.384  16    200.604     258.204    3.840       15, 14, 13, 12, ...
north  ``dbg_clk_out``    M5     0.024 x 0.384  1     259.164     259.164
north  ``pll_ref_clk``    M5     0.024 x 0.384  1     260.124     260.124
south  ``dump_chain``     M5     0.024 x 0.384  1024  24.012      269.772    0.240       0, 256, 512, 768, ...
south  ``dump_strobe``    M5     0.024 x 0.384  1     146.892     146.892
west   ``scan_out``       M4     0.384 x 0.024  16    15.468      44.268     1.920       15, 14, 13, 12, ...
west   ``scan_in``        M4     0.384 x 0.024  16    16.428      45.228     1.920       15, 14, 13, 12, ...
west   ``scan_clk``       M4     0.384 x 0.024  1     46.188      46.188
west   ``scan_en``        M4     0.384 x 0.024  1     47.148      47.148
west   ``test_mode``      M4     0.384 x 0.024  1     48.108      48.108
west   ``ccu_rst_n``      M4     0.384 x 0.024  1     49.068      49.068
west   ``apb_pslverr``    M4     0.384 x 0.024  1     50.028      50.028
west   ``apb_pready``     M4     0.384 x 0.024  1     50.988      50.988
west   ``apb_prdata``     M4     0.384 x 0.024  32    51.948      81.708     0.960       31, 30, 29, 28, ...
west   ``apb_pwdata``     M4     0.384 x 0.024  32    82.668      112.428    0.960       31, 30, 29, 28, ...
west   ``apb_paddr``      M4     0.384 x 0.024  16    113.388     127.788    0.960       15, 14, 13, 12, ...
west   ``apb_pwrite``     M4     0.384 x 0.024  1     128.748     128.748
west   ``apb_penable``    M4     0.384 x 0.024  1     129.708     129.708
west   ``apb_psel``       M4     0.384 x 0.024  1     130.668     130.668
west   ``apb_presetn``    M4     0.384 x 0.024  1     131.628     131.628
west   ``apb_pclk``       M4     0.384 x 0.024  1     132.588     132.588
west   ``irq``            M4     0.384 x 0.024  1     133.548     133.548
=====  =================  =====  =============  ====  ==========  =========  ==========  =====================

.. pin table generated by flow/scripts/views_pins.tcl, end

The handshake pins of one domain stand together, drain request, drain
acknowledge, stop request and stop acknowledge from west to east, with domain
15 furthest west. The ``dump_chain`` pins are ordered so that the chains that
share one slice bit stand side by side (chains j, j + 256, j + 512 and
j + 768), with j rising from west to east. The scan inputs and outputs of one
chain stand together in the same way.

3.2 Supply pins
---------------

The supply pins of the abstract are listed below, and the chip's supply mesh
lands on them from above. The bump sites over them, with their nets, are kept
in the bump list of the sign-off configuration
(``signoff/jonquil_ccu_bumps.toml``).

.. supply table generated by flow/scripts/views_pins.tcl from the LEF abstract, begin

========  ======  ======  ==================================================================  ============================================================================================================================================================================  ==================================================================================================================================
Net       Layer   Shapes  Shape (um)                                                          Centres x (um)                                                                                                                                                                Centres y (um)
========  ======  ======  ==================================================================  ============================================================================================================================================================================  ==================================================================================================================================
``VDD``   M8, M9  32      293.760 x 1.600, 263.632 x 1.600, 3.000 x 149.040, 3.000 x 122.760  22.912, 28.112, 33.312, 72.912, 78.112, 83.312, 122.912, 128.112, 131.816, 133.312, 146.880, 172.912, 178.112, 183.312, 222.912, 228.112, 233.312, 272.912, 278.112, 283.312  3.160, 13.960, 24.760, 35.560, 46.360, 57.160, 61.380, 67.960, 74.520, 78.760, 89.560, 100.360, 111.160, 121.960, 132.760, 143.560
``VSS``   M8, M9  30      293.760 x 1.600, 259.812 x 1.600, 3.000 x 149.040, 33.948 x 1.600   47.912, 53.112, 58.312, 97.912, 103.112, 108.312, 129.906, 146.880, 147.912, 153.112, 158.312, 197.912, 203.112, 208.312, 247.912, 253.112, 258.312, 276.786                  8.560, 19.360, 30.160, 40.960, 51.760, 62.560, 73.360, 74.520, 84.160, 94.960, 105.760, 116.560, 127.360, 138.160
``VDDA``  M8, M9  5       24.000 x 1.600, 1.600 x 20.000                                      272.912, 278.112, 283.312                                                                                                                                                     132.760, 135.280, 143.560
========  ======  ======  ==================================================================  ============================================================================================================================================================================  ==================================================================================================================================

.. supply table generated by flow/scripts/views_pins.tcl, end

4 Clocks
========

The chip provides the clocks listed below. They are asynchronous to each other
and to the debug clock.

===============  ================  =====================================================
Port             Frequency         Use
===============  ================  =====================================================
``apb_pclk``     200 MHz at most   APB port, PLL control and interrupt
``pll_ref_clk``  100 MHz           PLL reference, with the quality that the PLL data
                                   sheet requires
``scan_clk``     100 MHz           every scan flop, in the ``shift`` mode only
===============  ================  =====================================================

The debug clock (1.1 GHz) is generated inside the block. It passes the root
gate and the test clock mux and leaves on ``dbg_clk_out`` at the north edge,
taken from the tree at the point whose delay equals the mean clock arrival at
the block's registers. The domain clock controllers and the chain logic must
clock their flops at the north and south pins from ``dbg_clk_out``, and the
chip's delay from that pin to those flops counts against the outside budgets
of section 5. ``dbg_clk_out`` stops low while the root gate is closed (before
lock, during a PLL reset and after a loss of lock) and carries ``scan_clk`` in
the ``shift`` mode.

The clock figures of the signed-off run at SS, from its clock report, are
listed below.

============================================  ==============  =================
Item                                          Limit           Measured
============================================  ==============  =================
insertion delay from ``u_pll/CLKOUT``         350 ps          306.6 ps
mean insertion delay                                          286.4 ps
skew among registers                          80 ps           38.0 ps
port registers from the mean arrival          within 45 ps    -13.2 to +13.7 ps
``dbg_clk_out`` driver output from the mean   within 45 ps    -5.7 ps
============================================  ==============  =================

5 Port timing
=============

The table below gives the timing at each pin. Every budget counts from the
mean clock arrival at the block's registers. For the north and south pins that
is the edge of ``dbg_clk_out`` at its pin. For an input the figure is the time
by which the chip must deliver the signal, and for an output the time by which
the block delivers it, the rest of the period being the chip's. The minimum
delays are zero, so an input may change at the edge at the earliest, and an
output changes no earlier than the edge.

=========================================  =====  ===============  ==============================
Ports                                      Dir    Clock            At the pin
=========================================  =====  ===============  ==============================
``dom_drain_ack``, ``dom_stop_ack``        in     ``dbg_clk_out``  within 590 ps
``dom_progress``                           in     ``dbg_clk_out``  within 410 ps
``dump_chain``                             in     ``dbg_clk_out``  within 500 ps of the shift edge
``dom_drain_req``, ``dom_stop_req``        out    ``dbg_clk_out``  within 319 ps, leaving 590 ps
``dump_strobe``                            out    ``dbg_clk_out``  within 459 ps, leaving 450 ps
APB inputs                                 in     ``apb_pclk``     within 2.0 ns
APB outputs and ``irq``                    out    ``apb_pclk``     within 3.0 ns, leaving 2.0 ns
scan inputs, ``shift`` mode                in     ``scan_clk``     within 3.0 ns
``scan_out``, ``shift`` mode               out    ``scan_clk``     within 7.0 ns, leaving 3.0 ns
``ccu_rst_n``                              in     none             asynchronous
=========================================  =====  ===============  ==============================

The shift edge is the rising edge of ``dbg_clk_out`` that samples
``dump_strobe`` high. The block takes the chain outputs at the fourth rising
edge after it, so the chain outputs may change from the shift edge on but must
be valid 500 ps after it. The block's timing holds for inputs driven by
``BUFx4_ASAP7_75t_L`` and outputs loaded with 10 fF, and a heavier load must be
buffered near the pin. Each clock has a setup uncertainty of 27 ps and a hold
uncertainty of 8 ps.

The APB budgets count from the mean arrival of ``apb_pclk`` at the block's
registers, which follows the edge at the pin by the block's own clock delay
(100.5 ps at SS in the signed-off run). The timing model gives that
delay as its clock tree path on ``apb_pclk``, and a timer with ideal clocks
takes it out of the model's arcs.

The handshakes are four-phase and level sensitive. A domain clock controller
keeps each acknowledge low while its request is low, registers each request
once and drives each acknowledge from a register. An acknowledge that is still
high when its request rises is not accepted until it has fallen and risen
again, and the block forces that step after its timeout. Each progress pulse
lasts one cycle of ``dbg_clk_out``.

5.1 Timing model against sign-off
---------------------------------

The timing model carries arcs only for ports whose clock enters the block at a
port. The debug clock starts at the PLL output inside the block, so the north
and south pins have no arcs in the model, and the chip times them with the
budgets above against ``dbg_clk_out``. For a flat check the handed-off netlist,
SPEF and standalone constraints give sign-off's figures.

``make views_compare`` reads the abstract and the SS and FF models in one
fresh session and joins them in a wrapper. It constrains the wrapper with the
budgets of this section, the driving cell and the load, with ideal clocks at
the block's pins, and sets the worst port slacks beside those of sign-off at
the same corner. With ideal clocks the timer takes the model's clock tree
delay out of its arcs, so both count from the block's registers. An input's
sign-off figure is the worst of the endpoints whose worst path starts at that
input, so some inputs are not listed by sign-off. Both figures cover the
listed ports only, and the last column counts them.

The table below is the output for the signed-off run (sign-off of the ECO
database built at commit 4730345). Slacks are in ps, and the difference is
the model's slack less sign-off's.

====================  ======  =====  ========  ========  ==========  ========
Ports                 Corner  Check  Model     Sign-off  Difference  Listed
====================  ======  =====  ========  ========  ==========  ========
APB inputs            SS      setup  2,355.7   2,300.2   +55.5       4/52
APB inputs            SS      hold   84.5      60.1      +24.4       14/52
APB outputs           SS      setup  2,616.5   2,593.4   +23.1       34/34
APB outputs           SS      hold   224.3     192.3     +32.0       34/34
``irq``               SS      setup  2,629.9   2,607.4   +22.5       1/1
``irq``               SS      hold   304.8     253.6     +51.2       1/1
handshake inputs      SS      setup  none      15.8                  32/32
handshake inputs      SS      hold   none      76.5                  32/32
handshake outputs     SS      setup  none      25.4                  32/32
handshake outputs     SS      hold   none      143.8                 32/32
``dom_progress``      SS      setup  none      153.9                 16/16
``dom_progress``      SS      hold   none      105.2                 16/16
``dump_chain``        SS      hold   none      53.9                  218/1,024
``dump_strobe``       SS      setup  none      126.8                 1/1
``dump_strobe``       SS      hold   none      245.0                 1/1
APB inputs            FF      setup  2,620.1   2,615.3   +4.8        4/52
APB inputs            FF      hold   70.9      22.5      +48.4       12/52
APB outputs           FF      setup  2,841.6   2,796.3   +45.3       34/34
APB outputs           FF      hold   83.6      93.7      -10.1       34/34
``irq``               FF      setup  2,846.7   2,801.7   +45.0       1/1
``irq``               FF      hold   123.1     124.8     -1.7        1/1
handshake inputs      FF      setup  none      157.2                 32/32
handshake inputs      FF      hold   none      21.2                  32/32
handshake outputs     FF      setup  none      157.4                 32/32
handshake outputs     FF      hold   none      72.0                  32/32
``dom_progress``      FF      setup  none      321.3                 16/16
``dom_progress``      FF      hold   none      35.6                  16/16
``dump_chain``        FF      hold   none      17.2                  228/1,024
``dump_strobe``       FF      setup  none      270.2                 1/1
``dump_strobe``       FF      hold   none      132.6                 1/1
====================  ======  =====  ========  ========  ==========  ========

Sign-off lists no ``dump_chain`` input for setup, because the worst setup path
of every capture flop starts at the capture enable. On the APB side the model
is up to 56 ps more optimistic than sign-off in setup. In hold it is up to
51 ps more optimistic at SS and 48 ps on the inputs at FF, and up to 10 ps
more pessimistic on the outputs at FF. The first full sign-off run showed the
same trend, with a real hold miss of -1.9 ps on ``apb_pwdata[16]`` at FF that
the model hid. A chip that times the APB port with the model must allow that
margin, or time the block flat with the netlist, SPEF and standalone
constraints.

6 Resets and first access
=========================

Each reset can be asserted alone and at any time, also in the middle of
traffic. Their effects are given in the Jonquil-CCU interfaces document,
section 4.6.

At power-up both resets are held asserted, with ``test_mode`` and ``scan_en``
at 0, until the supplies and ``apb_pclk`` are stable. After a cold reset the
PLL stays in reset until firmware releases it, so the debug clock does not run
until firmware has brought it up.

The first access that each reset allows is listed below.

==========================  ==================================================================
Reset released              First access
==========================  ==================================================================
``apb_presetn``             the first access completes normally, with wait states until an
                            access that the reset cut off has returned to idle
``ccu_rst_n``               APB-domain registers in the first APB cycle, ``PLL_CTRL`` writes
                            from the third, debug-domain registers and memories once
                            ``DBG_UP`` is 1, before which they end with ``PSLVERR``
PLL reset by firmware       debug-domain registers and memories once ``DBG_UP`` is 1 again,
                            with every result and log kept
==========================  ==================================================================

``ccu_rst_n`` is asynchronous and active low, and the block synchronizes its
release. It drops the drain and stop requests and ``dump_strobe`` at once,
with no clock. The domain clock controllers must take such a fall as a
release, although it is asynchronous to ``dbg_clk_out`` and comes without the
release handshake. ``apb_presetn`` is active low and synchronous to
``apb_pclk``, and it leaves the debug domain and the PLL running.

The debug clock is brought up after a cold reset as follows.

1. Release ``apb_presetn`` and ``ccu_rst_n``, with ``test_mode`` and
   ``scan_en`` at 0.
2. Read ``ID`` and check that it is 0x4A430300.
3. Write ``PLL_CTRL`` with ``RESET`` at 1 and ``CFG`` as the PLL requires. The
   block passes it to the PLL's control pins unchanged, and its own function
   does not depend on it.
4. Write ``PLL_CTRL`` with ``RESET`` at 0. ``CFG`` keeps its value.
5. Poll ``PLL_STATUS`` until ``DBG_UP`` is 1.
6. Write ``IRQ_ENABLE`` with the causes that firmware handles.

A metal-only release on this base changes ``ID[7:0]`` alone. Bit i is wired
from one cell of its own pair, a ``TIEHIx1_ASAP7_75t_L`` and a
``TIELOx1_ASAP7_75t_L`` that abut in one row near the ``apb_prdata[i]`` pin
(instances ``u_apb.g_revision[i].u_bit.u_high`` and ``u_low``). To change the
bit, its wire is moved from one cell to the other, on metal and via layers only.
Both cells stay fixed and dont_touch in every release, so that the base layers
are unchanged. Firmware that must run on every metal-only release of a base
checks ``ID[31:8]`` and reads ``ID[7:0]`` as the metal-only release.

7 Test mode and scan
====================

``test_mode`` and ``scan_en`` select the mode. Both are 0 in the ``func`` mode
and 1 in the ``shift`` mode, and they change only while both ``ccu_rst_n`` and
``apb_presetn`` are asserted. While ``test_mode`` is 1 the requests,
``dump_strobe`` and ``irq`` stay at 0, the PLL is held in reset, and every scan
flop is clocked by ``scan_clk`` (100 MHz), which also leaves on
``dbg_clk_out``. Of the test modes only ``shift`` is timed, with the budgets
of section 5.

The block has 16 scan chains, chain i from ``scan_in[i]`` to ``scan_out[i]``.
The scan flops have only an inverting output, so a chain inverts when it holds
an odd number of flops. The chains of the signed-off run are listed below, as
the project's scan shift simulation measured them on its ECO netlist.

=====================  ======  =========
Chains                 Flops   Inverts
=====================  ======  =========
2, 8, 13               503     yes
every other chain      504     no
=====================  ======  =========

Fifty-one lock-up latches sit where a chain passes from one clock tree to
another. The flops of the reset synchronizers and the forced-low output flops
of the requests, ``dump_strobe`` and ``irq`` have an asynchronous reset and are
not scanned, and neither are the SRAMs and the PLL.

8 Supplies and static drop
==========================

The block has the supply nets listed below.

========  =====================  ==================================================
Net       Voltage                Use
========  =====================  ==================================================
``VDD``   core, 0.63 V at SS     standard cells and SRAMs
``VSS``   ground                 every part of the block, the PLL included
``VDDA``  core, 0.63 V at SS     the PLL only, 3 mA
========  =====================  ==================================================

The supply pins are the block's M9 straps, as section 3.2 lists them, and the
block draws no bump pad. The chip places its bumps over the sites given in the
Jonquil-CCU specification, section 11.1. ``VDDA`` is not joined to ``VDD``
inside the block and must be fed from its own bump over the PLL.

The block's static drop is counted from its supply pins at SS, with 4 mW in
each SRAM and 3 mA in the PLL. The drop in the chip's grid, the bumps and the
package comes on top of it. The block's own share of the specification's
limits in the signed-off run is listed below. Sign-off fed each net at the M9
straps under its bump sites.

========  ==========  ===================  ====================
Net       Limit       Block's own drop     Left for the chip
========  ==========  ===================  ====================
``VDD``   3%          7.8 mV (1.23%)       1.77%
``VSS``   3%          13.8 mV (2.19%)      0.81%
``VDDA``  2%          3.5 mV (0.56%)       1.44%
========  ==========  ===================  ====================

The ``VDDA`` figure comes from the project's ``VDDA`` drop script on
sign-off's static drop results, and the others from sign-off.

9 Keep-outs and layers
======================

The abstract covers M1 to M7 over the whole block, so the chip routes no
signal across it. Inside the block, signals are routed on M2 to M7 and clocks
on M4 to M7. The signal pins are on M4 on the west side and on M5 on the north
and south sides. M8 and M9 hold the block's supply mesh, and the abstract shows
only the supply pins on M8 and M9. The chip therefore places no shape of its own on M8
or M9 over the block, other than its connections to the supply pins.

The PLL stands at (266.112, 125.280) um and measures 24 x 20 um. A 5 um
placement halo keeps the block's cells away from it, and its abstract blocks
M1 to M6 over its area. Its ``VDDA`` and ``VSS`` pins are on M7.

10 Spare cells
==============

From release 1.1 the block carries 69 clusters of spare cells for metal-only
changes, spread over the core so that every logic cell has one within about
25 um (Jonquil-CCU specification, section 9.4). Each cluster holds LVT
inverters and buffers of two strengths, two-input NAND, NOR, AND, OR and XOR
gates, AOI and OAI gates, a plain D flop and a flop with asynchronous set and
reset, with a TIELO cell of its own. The instances are named
``spare_<n>_<role>`` and the tie nets ``spare_<n>_low``, and both hand-off
netlists contain them. They are placed FIXED and take no part in the function,
the timing or the scan chains.

A metal-only change uses a spare by moving its inputs from the tie net to the
nets of the change and joining its output to the load, while the cells and
their places stay as they are. The clock pins of the spare flops are tied low
like their other inputs. A change that takes a spare flop into use must
connect its clock pin to a leaf of the clock tree of the domain that it serves
(the debug tree or the APB tree), near the registers that it works with, and
time the new paths in both modes. The spare flops are not scan flops, so a
flop taken into use stays off the chains.

The figures and views of sections 1 to 9 come from release 1.0, which has no
spare cells.

11 Limits of the hand-off
=========================

The figures and tables of this version come from the views of the signed-off
ECO database (``make signoff`` at commit 4730345, SIGNOFF PASS). The limits
of the hand-off are listed below.

- The SRAMs have a typical timing view only. The mode constraints derate
  their delays by 10% at SS and FF, and every figure that rests on SRAM
  timing, in the models too, is an estimate.
- The timing models carry no arcs for the north and south pins (section 5.1).
  They also list an arc from ``dbg_clk_out`` to itself, which the chip must
  not use.
- The PLL views are written from the data sheet and are not checked against a
  layout of the PLL.
- Hold in the ``shift`` mode has 1.7 ps at FF on the scan-in port path from
  ``scan_in[13]``, which the chip's scan-in timing must respect; the port
  budgets of section 5 assume the constraints of that mode.
