.. ============================================================================
.. specification.rst   Jonquil-CCU specification
.. ============================================================================

=========================
Jonquil-CCU specification
=========================

1 Design
========

Jonquil-CCU is the hang-detect and crash-capture controller of the server
processor's debug partition. It runs on a debug clock from a PLL inside the
block, so it keeps working while the rest of the die is hung. Sixteen watchdogs
count debug cycles since the last progress pulse of each clock domain. When an
enabled watchdog reaches its timeout, or firmware asks, the clock-stop
sequencer drains and then stops the domains in the order of a programmed
dependency matrix. The unload unit then shifts all 1,024 debug chains together,
the compressor removes the zero bytes, and twenty SRAMs keep the packed image,
its byte masks and a CRC-32 of the raw image until firmware reads them over
APB.

The block is implemented flat as one level, ``jonquil_ccu``, in ASAP7. It
contains twenty ``fakeram_256x64`` macros and the PLL ``ccu_pll`` (instance
``u_pll``), a black box whose abstract and timing views are written by the
project from the PLL data sheet. Synthesis runs in OpenROAD-flow-scripts, and
the stages from floorplan to GDS are the project's own OpenROAD Tcl. A flat run
of about 41,000 cells fits one machine and keeps the 256-bit datapath and the
debug clock tree free of a partition boundary.

The main figures of the block are listed below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Technology                  ASAP7, signals on M1 to M7
Debug clock                 1.1 GHz (909 ps) from ``u_pll``
Standard cells              41,000 planned (section 4.1)
Outline                     die 293.76 x 149.04 um, fixed (section 9.1)
Macros                      20 ``fakeram_256x64``, 1 ``ccu_pll``
Debug chains                1,024 chains of up to 512 bits
Image memory                32,768 bytes, half of the 65,536-byte raw maximum
Dump rate                   one slice per debug cycle, sustained
Timing corners              SS 0.63 V 100 C with 5% OCV, hold also at FF
==========================  ==================================================

The ports, the registers and the rules that are seen at them are given in the
Jonquil-CCU interfaces document. This specification describes the
implementation behind them and does not repeat the register map.

2 Clocks and modes
==================

2.1 Clocks
----------

The block has four clocks, all asynchronous to each other. Each has a setup
uncertainty of 27 ps and a hold uncertainty of 8 ps.

============  ====================  =======  ===================================================
Clock         Source                Period   Drives
============  ====================  =======  ===================================================
``dbg_clk``   ``u_pll`` ``CLKOUT``  909 ps   all logic except the APB side, and ``dbg_clk_out``
``apb_clk``   port ``apb_pclk``     5.0 ns   APB front end, PLL control, interrupt output
``ref_clk``   port ``pll_ref_clk``  10.0 ns  the PLL ``REF`` pin only
``scan_clk``  port ``scan_clk``     10.0 ns  every scan flop, in the ``shift`` mode only
============  ====================  =======  ===================================================

2.2 Clock root
--------------

The PLL output passes a clock gate, then the test clock mux, then the root
driver. The gate keeps the registers away from the PLL output until the PLL has
locked. Its enable comes from a lock filter, which synchronizes the PLL lock
flag on the ungated PLL output and opens the gate once the flag has been high
for 16 consecutive cycles. A loss of lock closes the gate through the same
synchronizer and sets ``LOCK_LOST``, because the last cycles before the gate
closed may have been out of specification. A drop of lock can be shorter than
an APB period, so the filter holds each drop that it sees while no PLL reset is
announced as a request to the APB side, which sets ``LOCK_LOST`` and
acknowledges it (section 2.3). A PLL reset or a loss of lock
therefore only stops the debug domain, which resumes with its state when the
clock returns.

A firmware PLL reset closes the gate before the PLL is touched. A ``PLL_CTRL``
write that sets ``RESET`` sends a close request to the gate through a
synchronizer on the PLL output, and the PLL ``RESET`` pin rises 8 APB cycles
later (40 ns, or 44 debug cycles). The close takes about three debug cycles,
which leaves a wide margin. While the pin is high, the lock synchronizer and
the lock filter are held cleared. The clear is needed because the filter runs
on the PLL output, which stops in reset. Without it the filter would keep its
last state, and a runt pulse and the first unlocked cycles after the restart
would reach the debug registers. A write that clears ``RESET`` lowers the pin
at once, and the gate opens after 16 cycles of lock, as after a cold reset.

The test clock mux selects ``scan_clk`` while ``test_mode`` is 1. The
``apb_pclk`` input has a second mux, which selects ``scan_clk`` in the same
way.

``dbg_clk_out`` is the debug clock after the gate and the test clock mux, taken
from the tree at a point whose delay equals the mean clock arrival at the
block's registers. It leaves on the north edge for the domain clock controllers
and the chain logic, which clock their interface flops from it, and the north
and south budgets of section 8 count from its edge. It stops low while the gate
is closed and carries ``scan_clk`` in the ``shift`` mode. Its arrival is held
to the same 45 ps window about the mean as the port registers.

2.3 Clock-domain crossings
--------------------------

The crossings use the schemes below. Each crossing path is bounded to 909 ps,
the specification's limit for crossings and asynchronous inputs.

==========================  =====================  =============================================
Signal                      From, to               Scheme
==========================  =====================  =============================================
debug-domain access         ``apb_clk``,           four-phase request and acknowledge, each
                            ``dbg_clk``            through a two-flop synchronizer, with the
                                                   address and data held while the request is high
interrupt causes 0 to 3     ``dbg_clk``,           two-flop synchronizer on each level
                            ``apb_clk``
debug domain up             ``dbg_clk``,           two-flop synchronizer, read as ``DBG_UP``
                            ``apb_clk``
PLL lock flag               PLL, ``apb_clk``       two-flop synchronizer, read as ``LOCK``
PLL lock flag               PLL, PLL output        two-flop synchronizer and the 16-cycle filter
loss of lock                PLL output,            four-phase request and acknowledge, each
                            ``apb_clk``            through a two-flop synchronizer
gate close request          ``apb_clk``,           two-flop synchronizer
                            PLL output
PLL control pins            ``apb_clk``, PLL       static, a pin register that follows ``CFG``
                                                   only while the PLL ``RESET`` pin is high
``ccu_rst_n``               port, every domain     asynchronous assertion, release through a
                                                   reset synchronizer in each domain
==========================  =====================  =============================================

2.4 Modes
---------

The block has two modes, which are set as shown below.

=========  =============  ===========  ===============================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ===============================================
``func``   0              0            ``dbg_clk``, ``apb_clk``, ``ref_clk``
``shift``  1              1            ``scan_clk`` through both clock muxes
=========  =============  ===========  ===============================================

In the ``shift`` mode the reset synchronizers are bypassed, so ``ccu_rst_n``
acts on their flops directly. While ``test_mode`` is 1 the drain and stop
requests, ``dump_strobe`` and ``irq`` are held at 0, the PLL ``RESET`` pin is
held at 1 and its control pins at 0. The mode changes only while both
``ccu_rst_n`` and ``apb_presetn`` are asserted. Otherwise scan data left in the
APB front end could run as an access.

3 Resets
========

The block has two resets, and each one can act alone. A PLL reset by firmware
resets no logic. It only stops the debug clock, as section 2.2 describes. The
way each reset is applied is given below, and its effect at the ports and
registers is given in the Jonquil-CCU interfaces document, section 4.6.

=================  ======================  =================================================
Reset              Assertion               Release
=================  ======================  =================================================
``ccu_rst_n``      asynchronous at the     through a reset synchronizer on ``apb_clk``, and
                   reset synchronizers     on ``dbg_clk`` at the first edges after lock
                   and the pin flops
``apb_presetn``    synchronous to          synchronous to ``apb_pclk``
                   ``apb_pclk``
=================  ======================  =================================================

``ccu_rst_n`` clears the whole survivable side. The drain and stop requests and
``dump_strobe`` are reset asynchronously, so they fall at once and are never
unknown while the debug clock is not yet running. ``irq`` is reset by
``apb_presetn`` alone. A cold reset during a freeze therefore releases the
domains without the release handshake. The SRAM contents survive it, but
``IMAGE_HELD`` is cleared, so the next dump may overwrite them.

No port accepts a transfer while the logic behind it is in reset. While the
debug domain is in reset, the handshake acknowledges, ``dom_progress`` and
``dump_chain`` are ignored, and the APB front end ends debug-domain accesses
with ``PSLVERR``, and ``PLL_CTRL`` writes while ``ccu_rst_n`` is asserted and in
the first two APB cycles after it. ``apb_presetn`` leaves the debug
domain running, and an access that it cuts off is abandoned as the interfaces
document states.

4 Units and pipeline
====================

4.1 Units
---------

The RTL has one module per file. Each SRAM, clock gate, clock mux, synchronizer
and revision tie pair sits behind a wrapper (``ccu_sram``, ``ccu_clock_gate``,
``ccu_clock_mux``, ``ccu_sync``, ``ccu_reset_sync``, ``ccu_revision_bit``). The
units and the cell counts estimated for them before the first synthesis, at a
compressor width of 32 bytes, are listed below.

==================  =====  ================================================  ============
Unit                Clock  Function                                          Estimate
==================  =====  ================================================  ============
``ccu_apb``         apb    APB3 slave, handshake into the debug domain,      2,000
                           local error responses, access time limit
``ccu_pll_ctrl``    apb    ``PLL_CTRL``, lock synchronizer, ``LOCK_LOST``    300
``ccu_clock_root``  dbg    root gate, lock filter, test clock mux,           50
                           reset synchronizers
``ccu_regs``        dbg    register file, address decode, read mux           4,000
``ccu_watchdog``    dbg    sixteen 32-bit counters and compares              5,000
``ccu_sequencer``   dbg    drain and stop waves, release, timeouts, logs     3,500
``ccu_unload``      dbg    strobe, 1,024 capture flops, slice mux            3,000
``ccu_compress``    dbg    byte mask, prefix offsets, compaction network     7,000
``ccu_pack``        dbg    byte accumulator, word emission, overflow         8,000
``ccu_crc``         dbg    CRC-32 over the raw slices                        5,000
``ccu_image_mem``   dbg    write registers at each SRAM, readback pipeline   6,000
``ccu_irq``         apb    cause synchronizers, enables, ``irq`` register    300
==================  =====  ================================================  ============

The estimates add up to 44,150 cells. The first synthesis of the whole RTL gave
39,918 cells, and the synthesis of the frozen RTL 40,762. The planned size was
therefore corrected at RTL freeze to 41,000 cells, the full function at
``COMPRESS_BYTES`` = 32. Sign-off allows 1.5 times the planned size, which
leaves room for the clock tree, hold repair, port buffers and scan.

4.2 Compressor width
--------------------

The parameter ``COMPRESS_BYTES`` (W) sets the compressor width. W = 32 was
planned and W = 16 accepted, and the choice was made at the first synthesis.
W = 32 gave 39,918 cells and W = 16 about 34,800, so W stays at 32, the nearer
of the two to the first estimate of about 50,000 cells. The strobe interval
follows W, so the compressor takes one slice a cycle at either width, as the
table shows.

======================================  ===========  ===========
Quantity                                W = 32       W = 16
======================================  ===========  ===========
slice width, 8W bits                    256          128
slices per capture, 1024 / (8W)         4            8
strobe interval, 128 / W cycles         4            8
compaction network levels, log2 W       5            4
slice masks per mask word, 64 / W       2            4
image words completed per cycle         up to 4      up to 2
======================================  ===========  ===========

A cycle completes at most four words at W = 32 because the packer holds at most
7 bytes of a partial word, and 7 + 32 bytes fill four words at most.

4.3 Dump order
--------------

Every chain shows its bit 0 before any shift, and each strobe shifts every
chain by one bit. A dump of ``UNLOAD_LEN`` captures takes capture 0 from the
chain outputs as they stand and each later capture at the fourth rising edge
after the shift edge of its strobe. Capture 0 needs no strobe, so a dump issues
``UNLOAD_LEN`` - 1 strobes. The first strobe is timed so that the slices of
capture 1 follow those of capture 0 without a gap. Slice q of a capture holds
chains 8Wq to 8Wq + 8W - 1, and byte b of a slice holds its bits 8b + 7 to 8b.
The raw image is the sequence of bytes in capture, slice and byte order, which
is the same at either W. The CRC is computed over the raw image in that order.
The exact rules are in the Jonquil-CCU interfaces document, sections 1.2 and
4.3.

The path from the ``dump_chain`` pins to the capture flops is the design's only
multicycle path (setup 4, hold 3). It is true because the block never samples a
chain output for a capture earlier than the fourth edge after a shift edge, and
the testbench asserts this at the ports.

4.4 Pipeline
------------

The dump pipeline runs at one slice per cycle with no stall. Its stages at W =
32 are listed below.

=====  ====================  ===============================================================
Stage  Place                 Work
=====  ====================  ===============================================================
C      along the south pins  1,024 capture flops take the chain outputs, one edge in four
S      south band            slice mux and byte nonzero flags, into the slice register
                             that sits beside the compressor
P1     compressor            mask and data registered, first half of the prefix offsets
P2     compressor            target offset of each byte (the count of nonzero bytes below it)
N1     compressor            first stage of the five-level compaction network
N2     compressor            second stage of the network
K      packer                bytes appended at the stream's byte pointer, completed
                             words emitted
W      SRAM pin channels     write registers at each macro, then the write
=====  ====================  ===============================================================

The nonzero flags are computed before the slice register, and the offsets are
split over two stages, because one stage that did both after the wire from the
south pins would not fit the period. The CRC runs beside the compressor. It
takes the data term of a slice in one cycle and adds the feedback term in the
next. Any further stage that the placed trial netlist calls for is added in the
RTL before freeze. The latency can grow, and the rate cannot change.

4.5 Revision field
------------------

``ID`` holds the block code in ``ID[31:16]``, the base release in
``ID[15:8]`` and the metal-only release in ``ID[7:0]``. The values of each
release are listed below.

=======  ==============  ===========  ===============================================
Release  ``ID``          ``ID[7:0]``  Source of ``ID[7:0]``
=======  ==============  ===========  ===============================================
1.0      0x4A430100      0x00         constant in the read multiplexer
1.1      0x4A430200      0x00         eight ``ccu_revision_bit`` wrappers, all low
2.0      0x4A430300      0x00         eight ``ccu_revision_bit`` wrappers, all low
=======  ==============  ===========  ===============================================

A metal-only release must be able to change ``ID[7:0]`` without new base
layers. In 1.0 the whole of ``ID`` was a constant, which synthesis folds into
the read multiplexer, so no wire carries it. In 1.1 each bit of ``ID[7:0]``
comes from its own ``ccu_revision_bit`` in ``ccu_apb``. The wrapper holds a
``TIEHIx1_ASAP7_75t_L`` and a ``TIELOx1_ASAP7_75t_L`` side by side, and its
output is wired to the cell that its ``VALUE`` parameter selects. A
metal-only release changes a bit by moving that one wire to the other cell.

Yosys keeps kit cells as boxes, so the bit reaches the read multiplexer as a
signal and not as a constant. Both cells carry a keep attribute, because Yosys
otherwise removes the cell whose output is unused. The floorplan places each
pair in the row of its ``apb_prdata`` pin, about 5 um inside the west edge of
the core, with the two cells abutting. Both cells and their output nets are
fixed and dont_touch before the tie repair, which gives every other tie-high
load its own cell and would otherwise replace the TIEHI of the pair. The
floorplan check (section 14.3) holds every placed database to this, and it
traces the cell that each bit uses to the D pin of its ``apb_prdata``
register.

5 Memories
==========

The twenty macros are ``fakeram_256x64``. Each is 16.72 x 42.0 um, with its
signal pins on its west side on M4, a clock-to-output delay of 218 ps and 50 ps
of setup and hold. Only a typical view exists, so the figures that rest on SRAM
timing are estimates, and sign-off derates the SRAM instances by 10%. The
macros have no write mask, so writes are whole words, and the last partial word
of a dump is padded with zero bytes. Their use is shown below.

=======  ======  ===========  ============================  ===================================
Memory   Macros  Words        Placement of a word           Content
=======  ======  ===========  ============================  ===================================
image    16      4,096 x 64   word k in SRAM k mod 16,      nonzero raw bytes in raw order,
                              address k div 16              first byte in bits 7 to 0
mask     4       1,024 x 64   word m in SRAM m mod 4,       one bit per raw byte, set when the
                              address m div 4               byte is not zero
=======  ======  ===========  ============================  ===================================

The four words that the packer can complete in one cycle are consecutive, so
they always fall in four different image macros. The image holds 32,768 bytes
(16 x 256 x 8), half the raw maximum of 65,536 bytes (1,024 chains x 512 bits).
Packed bytes beyond it are dropped and ``OVERFLOW`` is set. The masks and the
CRC still cover the whole raw image, and ``IMAGE_BYTES`` counts all nonzero raw
byte. The mask memory holds all 65,536 mask bits of a full dump, 64 / W slice
masks to a word.

``IMAGE_HELD`` is set when the last word of a dump is written and is cleared by
firmware or by ``ccu_rst_n``. While it is set the image is not written. A
freeze that finds it set stops the domains and waits in ``WAIT_IMAGE`` until
firmware clears it or releases the freeze. The memories are read over APB only
while no dump is running.

6 Sequencer
===========

6.1 States
----------

The sequencer has the states listed below. Their codes are given in the
Jonquil-CCU interfaces document, section 3.2.

==============  =======================================  =============================================
State           Activity                                 Next state
==============  =======================================  =============================================
``IDLE``        watchdogs armed                          ``FREEZE`` on a trigger with ``DOM_ENABLE``
                                                         not zero
``FREEZE``      drain wave, then stop wave               ``WAIT_IMAGE`` when every enabled domain has
                                                         stopped, ``RELEASE`` on a release
``WAIT_IMAGE``  domains stopped, image held              ``UNLOAD`` once ``IMAGE_HELD`` is 0,
                                                         ``RELEASE`` on a release (image kept)
``UNLOAD``      strobes, captures, image writes          ``FROZEN`` after the last word, or
                                                         ``RELEASE`` after the last capture if a
                                                         release came during the unload
``FROZEN``      domains stopped, image held              ``RELEASE`` on a release
``RELEASE``     requests low, acknowledges falling       ``IDLE`` when every enabled acknowledge is
                                                         low, or after the release timeout
==============  =======================================  =============================================

6.2 Drain and stop waves
------------------------

Each domain passes through ``RUN``, ``DRAIN``, ``DRAINED``, ``STOP`` and
``STOPPED``. ``DEP[i]`` bit j is set when domain i depends on domain j. A
domain gets its drain request once every enabled domain that depends on it has
drained, and its stop request once it has drained itself and every enabled
domain that depends on it has stopped. A domain whose ``DOM_ENABLE`` bit is 0
is treated as drained and stopped, gets no request and has its acknowledges
ignored. It must be stopped by other means, because the unload strobes its
chains with the rest.

A domain may hold its drain acknowledge low until its traffic has cleared.
After ``DRAIN_TIMEOUT`` cycles the drain is forced and logged in
``DRAIN_FORCED``, and a stop acknowledge that has not come after
``STOP_TIMEOUT`` cycles is forced and logged in ``STOP_FORCED``. An acknowledge
is accepted only after its pin register has seen it low since its request rose.
This keeps an acknowledge that stayed high from an earlier freeze from
completing a new handshake at once, and the timeout then forces that step.

6.3 Dependency cycles
---------------------

When no wave can move, no acknowledge is awaited and enabled domains are still
waiting, the matrix holds a cycle. The sequencer then releases one waiting
domain from the dependency check and sets its ``SEQ_CYCLE`` bit. The chosen
domain is the lowest-numbered waiting domain j whose waiting dependents, direct
or indirect, are all depended on by j in turn. In graph terms, j lies in a
group of mutually dependent domains on which no other waiting domain depends.
The exact rule is in the Jonquil-CCU interfaces document, section 4.2. The
reachability among the waiting domains is built over several cycles, because
this is a fault case and its timing does not matter.

The rule keeps the stop order wherever the matrix allows it. With domains 0, 5
and 6 enabled and ``DEP[5][6]``, ``DEP[6][5]`` and ``DEP[5][0]`` set, domain 0
is not eligible because domains 5 and 6 depend on it and it depends on neither.
Domain 5 is chosen and stops first. Domains 6 and 0 are then asked to stop
together, 0 only after domain 5, which depends on it.

6.4 Release
-----------

A release drops all requests together and puts the sequencer in ``RELEASE``.
The sequencer returns to ``IDLE`` when all acknowledges of the enabled domains
are low. If that has not happened after ``STOP_TIMEOUT`` cycles, the domains
whose acknowledges are still high are logged in ``RELEASE_STUCK`` and the
sequencer returns to ``IDLE`` anyway. The release timeout is needed because the
watchdog counters are held at zero until the sequencer is idle, so a single
stuck acknowledge would otherwise disable hang detection for good.

6.5 Acknowledge pipeline and the four-cycle bound
-------------------------------------------------

From a stop acknowledge at one domain's pin to the next stop request at its
pin, the specification allows at most four cycles. The sequencer sits along the
north edge beside the handshake pins, and the path takes four rising edges of
``dbg_clk``, as listed below.

=====  ====================================================================
Edge   Action
=====  ====================================================================
1      the pin register samples the stop acknowledge high
2      the sequencer registers the domain as stopped
3      the sequencer registers the next request decision
4      the pin register of the released stop request rises
=====  ====================================================================

A testbench that samples both pins on ``dbg_clk_out`` therefore sees the
request four cycles after the acknowledge, at the limit of four. Every drain or
stop step, acknowledged or forced, is registered by the sequencer
(``DOM_STATE`` changes) and releases the requests that it allows at their pins
two edges later. The bound applies when the request is released by an
acknowledge. A forced step follows its timeout by at most three cycles, and a
release from a dependency cycle is not held to the bound.

7 Watchdogs
===========

The watchdog of domain i counts debug cycles since the last pulse on
``dom_progress[i]``. A pulse clears the count, and the count saturates at all
ones. When ``WDOG_EN[i]`` is set and the count reaches ``TIMEOUT[i]``, the
sticky ``HANG[i]`` is set and a freeze starts if the sequencer is idle. A
trigger while the sequencer is busy is logged in ``TRIG_MISSED`` and starts
nothing. The counts are held from the edge at which the sequencer leaves idle
until it is idle again, so released domains get a full timeout before they can
trigger. Each hang reaches the sequencer one cycle after its condition rises,
because the watchdog registers it. A hang that arrives in the first cycle after
idle therefore rose while the sequencer was idle, and it joins that freeze
without being logged as missed. The longest timeout is 2^32 - 1 cycles, about 3.9 s. The watchdogs sit
in the north band west of the sequencer, below the progress pins. The exact
rules are in the Jonquil-CCU interfaces document, section 4.1.

8 Port budgets
==============

Each budget is timed against the mean clock arrival at the block's registers,
at SS 0.63 V 100 C with 5% OCV. The part of the cycle left inside the block is
the path's cycles times the period, less the outside budget and the setup
uncertainty of 27 ps, as the table shows. The handshake ports are
``dom_drain_req`` and ``dom_stop_req`` (out) and ``dom_drain_ack`` and
``dom_stop_ack`` (in). ``dump_chain`` is timed on the four-cycle path from the
shift edge.

=====  ======================  =====  ============  ========================  ========
Edge   Ports                   Clock  Outside       Inside, derivation        Inside
=====  ======================  =====  ============  ========================  ========
north  handshake, in and out   dbg    590 ps        909 - 590 - 27            292 ps
north  ``dom_progress``        dbg    410 ps        909 - 410 - 27            472 ps
north  ``dbg_clk_out``         dbg    clock         within 45 ps of the mean
north  ``pll_ref_clk``         ref    clock         PLL ``REF`` pin only
south  ``dump_chain``          dbg    500 ps        4 x 909 - 500 - 27        3,109 ps
south  ``dump_strobe``         dbg    450 ps        909 - 450 - 27            432 ps
west   APB ports, ``irq``      apb    2.0 ns        5,000 - 2,000 - 27        2,973 ps
west   scan ports (shift)      scan   3.0 ns        10,000 - 3,000 - 27       6,973 ps
west   ``ccu_rst_n``           none   asynchronous  limit for crossings       909 ps
=====  ======================  =====  ============  ========================  ========

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs see 10 fF. The minimum
input and output delays are zero.

Two effects come out of the inside figure. The 5% OCV derate lengthens the
inside path, and a port register whose clock sits at the edge of the 45 ps
window about the mean loses up to 45 ps. On the handshake the worst case leaves
(292 - 45) / 1.05 = 235 ps of underated delay for the pin flop and its wire, so
a flop sits at each of these pins. The same sum gives 407 ps for
``dom_progress`` and 369 ps for ``dump_strobe``. Hold at the ports works the
other way. Because the minimum outside delays are zero, an input register whose
clock is 45 ps late needs about 45 + 8 = 53 ps of delay from the pin, beyond
its own hold time, and an output register whose clock is 45 ps early needs the
same from its clock to the pin. Port registers are therefore placed near the
mean arrival, and hold buffers at these pins are expected at FF.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 2:1 rectangle with its long side south, sized for 48%
utilization of the core by standard cells and macros. It was derived from the
first synthesis as shown below. Both sides of the core are rounded to 2.16 um
(eight rows, 45 M4 tracks), so that the rows, the M4 tracks and the SRAM pins
share one grid.

==========================  ===================================  ==============
Item                        Derivation                           Area (um2)
==========================  ===================================  ==============
standard cells              first synthesis                      5,540
SRAM                        20 x 16.72 x 42.0                    14,045
PLL                         24 x 20                              480
instances                   sum                                  20,065
core at 48% utilization     20,065 / 0.48                        41,802
core at 2:1                 289.1 x 144.6 um, rounded to         41,888
                            289.44 x 144.72 um
die                         core with 2.16 um on each side,      43,782
                            293.76 x 149.04 um
==========================  ===================================  ==============

The outline is fixed at RTL freeze, and the RTL was frozen at commit 073884b.
The synthesis of the frozen RTL gives 20,103 um2 of instances at the
floorplan, which fills the core to 48.0%. Sign-off holds the die area between
43,700 and 43,800 um2 as a goal.

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test. The revision field of release 1.1 (section 4.5) is such a
change, made after the freeze of 073884b. Its reason is that the constant
``ID`` of 1.0 leaves a metal-only release no wire to change. It adds the eight
wrappers and changes the value of ``ID``, and leaves every other function,
the outline and the pins as they were.

Release 2.0 is a new base with three RTL changes after the freeze, each made
for a failing test against the Jonquil-CCU interfaces document. They are
listed below. Release 2.0 also counts ``ID[15:8]`` up to 0x03, and leaves the
outline and the pins as they were.

===============================  ==========================================  ====================================
Unit                             Change                                      Reason
===============================  ==========================================  ====================================
``ccu_sequencer``                a hang that arrives in the first cycle      a hang condition that rose in the
                                 after ``IDLE`` is not logged as missed      last ``IDLE`` cycle set
                                                                             ``TRIG_MISSED[0]`` (section 7)
``ccu_pll_ctrl``                 a pin register drives the control pins      a ``CFG`` write in the 8 APB cycles
                                 and follows ``CFG`` only while the          after ``RESET`` was set changed the
                                 ``RESET`` pin is high                       pins of a running PLL
``ccu_clock_root``,              the lock filter sends each drop of lock     a drop of lock shorter than an APB
``ccu_pll_ctrl``                 that it sees to the APB side by a           period closed the gate but never
                                 four-phase handshake, which sets            set ``LOCK_LOST`` (section 2.2)
                                 ``LOCK_LOST``
===============================  ==========================================  ====================================

9.2 Arrangement
---------------

The floorplan follows the data flow from the south pins to the north pins. The
bands are listed from north to south below.

=================  ==========================================================================
Band               Contents
=================  ==========================================================================
north              watchdogs and ``ccu_regs`` in the west, sequencer beside the handshake pins,
                   PLL and its keep-out in the northeast corner
upper SRAM row     five SRAM pairs
clock channel      clock spine and leaf drivers
lower SRAM row     five SRAM pairs
south              APB front end in the west, compressor, packer, CRC and slice register in
                   the middle, capture flops along the pins
=================  ==========================================================================

The two SRAM rows take 2 x 42.0 = 84 um of the 148 um core height, which leaves
64 um for the north band, the clock channel and the south band. The upper row
must stay clear of the PLL keep-out. It either ends at least 29 um short of the
east side (24 um of PLL and 5 um of keep-out), or the north band is at least 25
um deep (20 um of PLL and 5 um of keep-out) where the row passes below the PLL.

In each SRAM pair the two macros face each other (``MY`` and ``R0``) across a
pin channel, which holds the write and read registers of both macros. Ten
macros take 10 x 16.72 = 167.2 um of a row, which leaves 128.8 um of the 296 um
for the five pin channels and the space beside the pairs. Signals cross the
SRAM rows on M5 to M7, because the macros block only M1 to M4.

The PLL (24 x 20 um) sits in the northeast corner. A placement blockage keeps
cells 5 um from it, and its abstract blocks M1 to M6 over its whole area. Its
signal pins are on its west side on M4, and its ``VDDA`` and ``VSS`` pins are
on M7. Signals use M1 to M7 only. M7 runs vertically and M6 horizontally, so
long horizontal runs of signals and clocks are on M6 or below.

The lock filter runs on the raw PLL output, which has no tree. Its registers
are therefore fenced in a region just west of the root cells beside the PLL,
so that the PLL output drives a short wire. Each tie-high load gets its own
tie cell, placed next to it, to avoid long tie nets across the die. The
sixteen tie cells of the revision field are left out of this repair and are
placed beside the ``apb_prdata`` pins (section 4.5).

9.3 Pins
--------

The pins are placed by side as shown below, and the east side carries none.

=====  ===========================================================  ======  ==================
Side   Ports                                                        Pins    Space for each pin
=====  ===========================================================  ======  ==================
north  ``dom_*`` (80), ``dbg_clk_out``, ``pll_ref_clk``             82      about 3 um
south  ``dump_chain``, ``dump_strobe``                              1,025   0.29 um
west   APB ports and ``irq`` (88), ``ccu_rst_n``, scan ports (35)   124     1.2 um
east   none                                                         0
=====  ===========================================================  ======  ==================

The 64 handshake pins sit above the sequencer, just west of the PLL keep-out,
with ``pll_ref_clk`` beside the keep-out and the progress pins further west.
The ``dump_chain`` pins are ordered so that the chains that share one slice bit
sit side by side (chains j, j + 8W, j + 16W and so on, or j, j + 256, j + 512
and j + 768 at W = 32), with j rising from west to east. Each slice mux then
takes its inputs from neighbouring pins. The order depends on W and is fixed
with it.

Every data port has a buffer at its pin, so the port sees one known load or
driver. The clock inputs feed their muxes directly, and ``dbg_clk_out`` is
driven from the clock tree.

9.4 Spare cells
---------------

From release 1.1 the block carries clusters of unused cells, so that a later
fix can be made by a change of the metal layers alone. The clusters are
created in global placement, after the scan chains are stitched, and every
spare is placed FIXED. A cluster contains the LVT cells listed below in four
rows, 2.21 x 1.08 um in all.

===========================  =====  ===========================================
Cell                         Count  Kind
===========================  =====  ===========================================
``INVx2``, ``INVx4``         2, 1   inverters of two strengths
``BUFx2``, ``BUFx4``         1, 1   buffers of two strengths
``NAND2x1``, ``NOR2x1``      2, 2   two-input NAND and NOR
``AND2x2``, ``OR2x2``        1, 1   two-input AND and OR
``XOR2x2``                   1      two-input XOR
``AOI21x1``, ``AOI22x1``     1, 1   AND-OR-invert
``OAI21x1``, ``OAI22x1``     1, 1   OR-AND-invert
``DFFHQNx1``                 1      plain D flop
``DFFASRHQNx1``              1      flop with asynchronous set and reset, the
                                    cell of the design's reset flops
``TIELOx1``                  1      the cluster's own tie cell
===========================  =====  ===========================================

The tie cell holds every input of its cluster low, the clock pins included,
and every other output is open. Cluster n has the instances
``spare_<n>_<role>`` (``spare_12_nand2_0``, for example) and the tie net
``spare_<n>_low``. The gates and the tie cell are dont_touch. The flops are
not, because a dont_touch flop stops the clock tree builder and would refuse
the clock connection of a later change. The spare flops are not scan flops
and are on no chain, so the scan and floorplan checks list them as unscanned
by design.

The clusters sit on a grid of 10 x 5 tiles of about 29 um, whose corners lie
within 20.5 um of their centres. Every tile that holds logic gets one cluster,
and the rest of a budget of 2.5% of the standard-cell area is shared out
among the tiles by the largest remainder of their logic area. A tile with
several clusters cuts its logic into strips of equal area from west to east,
with a cluster at the centroid of each strip. The cluster goes to the site
near that point where the logic is thinnest, clear of the ends of the rows,
the SRAM halos, the PLL keep-out, the lock filter fence, the clock channel
between the SRAM rows and the other clusters. Any logic cell left beyond the
reach given below gets a cluster beside it.

For the count by band, the north band is the core above the SRAM rows, the
south band the core below them, and the west band the core west of the rows
between the two. Global placement stops unless every logic cell lies within
25 um of a cluster centre, the north, west and south bands hold at least
three clusters each, and the spares take 2 to 3% of the standard-cell area
(every standard cell except the well taps, spares included). The third build
in the run record of the spare cells gave the figures listed below at global
placement.

========================================  ========================================
Item                                      Value
========================================  ========================================
clusters                                  69, 1,311 cells
spare area                                159.0 um2, 2.50% of the standard cells
utilization at global placement           50.28% with the spares, 49.90% without
logic cell to the nearest cluster centre  22.9 um at most, 7.6 um on average
clusters by band                          north 16, west 3, south 17, SRAM rows 33
========================================  ========================================

10 Clock tree
=============

The debug clock tree is held to the limits listed below.

===========================================  ==========================================
Item                                         Limit
===========================================  ==========================================
insertion delay from the PLL pin, at SS      350 ps
skew among registers                         80 ps
port registers and ``dbg_clk_out``           within 45 ps (5% of the period) of the mean
SRAM clock pins                              20 to 40 ps ahead of their registers' leaf
===========================================  ==========================================

The insertion delay is shared out as shown below, which leaves 10 ps in hand.

=========================================  ========
Part                                       Budget
=========================================  ========
root gate, test clock mux, root driver     90 ps
trunk, spine, ribs and leaf levels         250 ps
total                                      340 ps
=========================================  ========

The clock cells are SLVT. The root sits just west of the PLL keep-out. The tree
is a fishbone. The root drives an M6 run along the north band to the middle of
the block, where an M7 trunk turns down to the channel between the SRAM rows.
An M6 spine runs along that channel, and M7 ribs leave it to the north and
south at the five SRAM pin channels only, because ribs in the margins carried
too few registers and came out early. The trunk meets the spine at its middle
so that both halves of the spine are alike. The longest route, from the root to
the southwest corner, is about 405 um. The root run, the trunk and the spine
have a routing rule that doubles their spacing. The rule keeps the default
width, because a doubled width is an even multiple of the M4 minimum width,
which the design rules forbid at the via stacks of the trunk buffers. Each
clock gate is the leaf driver of its gated group and counts as a tree level.
The gated nets are listed in the tree build and balanced before timing repair.
Each SRAM pair has a separate leaf driver, sized for a load of about 67 fF
against about 25 fF on an ordinary leaf (estimates).

The SRAM clock pins are taken from the tree level that the timer measures 20 to
40 ps ahead of their write registers, to meet the SRAM hold requirement without
hold buffers. At FF the write registers give about 44 to 50 ps from clock to
QN, against 50 ps of SRAM hold plus 8 ps of uncertainty, which would leave all
1,480 SRAM inputs (20 x 74) 8 to 14 ps short. With the earlier clock the margin
becomes 6 to 32 ps. The write path pays 20 to 40 ps of its roughly 700 ps of
setup slack, and the read path gains the same. These figures rest on the
typical-only SRAM model and are estimates. The offset is intended and is
reported beside the skew.

In the ``shift`` mode ``scan_clk`` enters the debug tree at the test clock mux
beside the PLL and the APB tree at its own mux near the west edge. Chains and
data paths cross between the two trees, so the leg to the APB mux is delayed
by delay cells until both trees see ``scan_clk`` within 8 ps of each other. The
long leg to the debug mux has a repeater at least every 70 um.

A trial tree was built on the placed trial netlist before RTL freeze.

11 Power grid
=============

11.1 Bumps, supply pins and layers
----------------------------------

The block is fed from flip-chip bumps that the chip places over it. The bump
sites are 16 um on a 50 um pitch. ``VDD`` sites sit on a grid whose origin is
the centre of the PLL, and ``VSS`` sites on the same grid moved 25 um in x and
in y, so each rail has a bump every 50 um. The site at the PLL centre carries
``VDDA``. The frozen outline holds 17 ``VDD`` sites, 15 ``VSS`` sites and the
``VDDA`` site.

The block draws no bump pad, because a 16 um pad breaks the 2 um maximum width
of M9. Its ``VDD``, ``VSS`` and ``VDDA`` pins are its M9 supply straps. The
sites are listed for the chip in ``signoff/jonquil_ccu_bumps.toml``, which
``make bumps`` writes from the power grid together with the feed points for
sign-off. The grid uses the layers listed below.

==============  ============================================================
Layers          Use
==============  ============================================================
M1, M2          standard-cell rails
M4              SRAM supply pins, inside the macros
M5, M6          straps, with M5 straps over each SRAM joined to its M4 pins
M7, M8          mesh
M9              ``VDD`` and ``VSS`` straps in 16 um bands under the bump
                columns, three 3 um straps to a band and the ``VDD`` and
                ``VSS`` bands 25 um apart, which are the ``VDD`` and ``VSS``
                pins
M9              three 1.6 um ``VDDA`` straps over the PLL, which are the
                ``VDDA`` pin
M7              PLL ``VDDA`` and ``VSS`` pins
==============  ============================================================

``VDDA`` runs from the M9 straps over the PLL through M8 straps down to the PLL
pins and feeds nothing else. The core grid is kept out of the PLL corner on M7
to M9.

11.2 Static drop
----------------

The whole static drop budget belongs to this block, because it is one level.
Sign-off feeds each net at three points on every M9 strap under each of its
sites, so the drop in the bumps and the package is the chip's. The budgets at
SS (0.63 V) are listed below.

======  ======  ========  ================================================
Net     Limit   Drop      Current
======  ======  ========  ================================================
VDD     3%      18.9 mV   127 mA for the SRAMs (20 x 4 mW / 0.63 V), plus
                          the logic
VSS     3%      18.9 mV   the VDD and VDDA currents
VDDA    2%      12.6 mV   3 mA for the PLL
======  ======  ========  ================================================

``VDDA`` feeds a single load, so its budget is a resistance. The path from the
``VDDA`` site to the PLL pins must stay below 12.6 mV / 3 mA = 4.2 ohm. The
logic's share of the ``VDD`` current comes from the power check on the workload
activity. The drop is first checked at the floorplan with the real site list,
and ``VDDA`` is checked by a project script because its limit is tighter than
the sign-off limit of 3%.

12 Threshold voltages
=====================

The threshold-voltage flavours are used as shown below. The share of SLVT is
counted over the standard cells of the final netlist, taps and fillers aside.

=======  ============================================  ==============================
Flavour  Use                                           Limit
=======  ============================================  ==============================
SLVT     clock cells, paths that need it               at most 25% of cells
LVT      flops and most logic
RVT      hold buffers, preferred
=======  ============================================  ==============================

13 Scan
=======

The block has 16 scan chains of balanced length, from ``scan_in`` to
``scan_out``. After synthesis a script swaps the plain flops for ``SDFH``
flops. ``SDFH`` has only a QN output, so each stage inverts, and the shift
simulation expects the resulting pattern. Lock-up latches are placed where a
chain passes from one clock tree to another. The flops of the reset
synchronizers and the forced-low output flops of the requests, ``dump_strobe``
and ``irq`` are asynchronously reset and are not scanned. No chain ends on the
first stage of a synchronizer. The SRAMs and the PLL are not scanned.

14 Verification and sign-off
============================

14.1 Reference model and testbench
----------------------------------

The reference model is untimed SystemVerilog. From the register writes and the
chain contents it gives the stop order, the logs, the image, the masks,
``IMAGE_BYTES``, ``OVERFLOW`` and ``DUMP_CRC``. It also holds the value of
``ID`` field by field, and the testbench takes the value from it, so that the
two cannot disagree and neither reads the RTL's constant. The self-checking
top-level testbench is written from this specification and the interfaces
document, independently of the RTL. Its workload run is a full 512-capture dump
after a freeze of all sixteen domains, and it also gives the activity for the
power check. Other runs test each reset alone in mid-traffic with an access in
the first cycle after it ends, a PLL reset and relock while frozen, and the
cases of the Jonquil-CCU design review. The testbench prints the figures listed
below.

==================================  ===============================================  ==============
Figure                              Meaning                                          Limit
==================================  ===============================================  ==============
``dump_slices_per_kcycle``          1000 times the slices taken per debug cycle,     at least 1000
                                    from the first slice to the last, measured at
                                    the ports, printed only when the read-back
                                    image equals the model's
``stop_ack_to_req_cycles``          the largest count of debug cycles from a stop    at most 4
                                    acknowledge at its pin to the stop request that
                                    it releases at its pin
==================================  ===============================================  ==============

14.2 Protocol models
--------------------

The drain and stop protocol and the sequencer's pipeline are checked with two
Murphi models in ``formal/``. ``make model`` generates each verifier with
Rumur, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it on four threads
with a limit of five minutes. It then runs eight broken copies of the models,
each of which must fail on a named property. The target fails when a model
finds an error, cannot be built or runs out of time, or when a broken copy
passes. The checks run outside CI. The table below gives the scope and size of
each model.

==================  ==========================================================  ==========  ========
Model               Scope                                                       States      Run time
==================  ==========================================================  ==========  ========
``seq_protocol.m``  Three domains with four-phase drain and stop handshakes,    2,341,936   70 s
                    the sequencer's domain and global states, every
                    ``DOM_ENABLE`` and ``DEP`` combination (566), release at
                    any time
``seq_pipeline.m``  The sequencer cycle by cycle: pin registers, decision       4,081,819   45 s
                    stage, domain table, release and seen-low flags, and the
                    clock controllers' request and acknowledge registers
==================  ==========================================================  ==========  ========

In ``seq_protocol.m`` every request and acknowledge is a level that the far
side sees after any delay, in order. ``WAIT_IMAGE``, ``UNLOAD`` and ``FROZEN``
are one state, and a timeout may expire at any time while its request waits.
A clock controller answers at any time, drops its acknowledge as soon as it
sees its request low, and may hold an acknowledge high from before the freeze.
The sweep over all matrices uses wires without delay. One domain at a time has
delayed wires and stuck acknowledges on four matrices (none, chain, cycle, and
cycle with tail). In ``seq_pipeline.m`` every register of the block and of the
clock controllers takes its new value at the same edge. All matrices of two
domains are run with stuck acknowledges, and three domains without them on
five matrices (chain, cycle, cycle with tail, fan-in and fan-out).

Both models check the properties below.

- A drain request rises only after every enabled dependent has drained, and
  a stop request only after the domain has drained and every enabled
  dependent has stopped. A domain released by the cycle rule is excused only
  for the dependents that it depends on itself.
- An accepted acknowledge is the answer of a good controller to the present
  request.
- A disabled domain gets no request, a drain request is high while its stop
  request is high, and every request is low after a release.
- No acknowledge of a good controller rises while its request is low outside
  ``RELEASE``, and no accepted acknowledge falls before the release.
- The cycle rule always finds a domain when the waves are stuck.
- No state is stuck. ``FREEZE`` always reaches ``FROZEN`` unless released, and
  ``RELEASE`` always returns to ``IDLE``.

``seq_pipeline.m`` also checks that a stop request is at its pin no later than
the third edge after the edge that first samples the releasing acknowledge
high. The models fixed the rules below, which the RTL and the testbench
follow.

1. A request rises whatever the level of its acknowledge. A clock controller
   must hold each acknowledge low while its request is low.
2. An acknowledge is accepted only in a cycle after its pin register has been
   seen low while the request pin register was high.
3. ``RELEASE`` lasts at least four cycles, then returns to ``IDLE`` at the
   first cycle in which every acknowledge pin register of an enabled domain is
   low, or at the release timeout. A clock controller must register its
   request once and drive each acknowledge from a register.
4. When both waves are stuck, the cycle rule acts on the drain wave. A release
   by the cycle rule holds for one wave, and the stop wave makes its own
   choice and sets the ``SEQ_CYCLE`` bit again.
5. A domain whose own ``DEP`` bit is set is a cycle of one. ``DEP`` bits of a
   disabled domain are ignored.
6. A release takes priority over every other decision in its cycle, and an
   acceptance over a timeout that expires in the same cycle.

The models found the cases below. Each is a directed case in the testbench.

==========================================  =============================================  ==================
Case                                        Failure without the rule                       Testbench run
==========================================  =============================================  ==================
Release one cycle after a request is        a late acknowledge rises in ``IDLE`` and is    ``freeze_release``
decided, then a new trigger                 accepted as the drain of the next freeze
Domains 0, 5 and 6, ``DEP[5]`` = 0x0041,    domain 0 drains before domain 5, which         ``cycles``
``DEP[6]`` = 0x0020                         depends on it
Domains 0 to 2, ``DEP`` = 0x6, 0x5, 0x2     a stop-wave choice stops domain 0 before       ``cycles``
                                            domains 1 and 2 have drained
Domains 0 to 2, ``DEP`` = 0x2, 0x4, 0x1     without a stop-wave choice the freeze never    ``cycles``
                                            reaches ``WAIT_IMAGE``
Acknowledge high from before the freeze     accepted at once as a drain or stop            ``held_image``
==========================================  =============================================  ==================

The models leave out the 16-domain size, timeout counts and the window of
three cycles after a timeout, the logs beyond one freeze, the watchdogs, APB,
the unload and the resets. ``DOM_ENABLE`` and ``DEP`` are fixed for each run,
at most one acknowledge is stuck at a time, and the pipeline model's cycle
rule acts in the first stuck cycle, where the RTL takes up to 34 cycles.

14.3 Sign-off
-------------

Sign-off is ``signoff run signoff/jonquil_ccu.toml``. It times both modes at
the SS corner with maximum RC and the FF corner with minimum RC, on extracted
parasitics with 5% OCV, and covers the testbench on RTL and netlists,
equivalence, crossings, layout, power, static drop, DRC and LVS. The block is
one level, so its timing is already flat.

``make signoff`` builds the block from a clean checkout. After detailed
routing the ``route_cut`` stage routes again every net with a V1 cut nearer
than 23 nm to a V1 cut inside a cell pin (the kit's V1.S.2 corner rule, which
the technology LEF that the router reads gives as 18 nm), with a V1
obstruction round the pin cuts and every other net held. A net routed again
gets a guide box over its pins, or, where its pins span more than 40 um, its
old guides and a box round each pin. The router's check then runs in a fresh
session, and the nets of every new marker, between nets or on one net, are
routed again, in at most three rounds. New markers on one net left after the
third round are listed and left to sign-off. It then runs
the ECO stage, which repairs timing on the routed database. Threshold-voltage
swaps come first, since they move no cell and no wire. Where they fall short,
the stage adds or resizes cells and routes their nets again with every other
net held, and ``eco_route.tcl`` then runs the router's check in a fresh
session on boxes round those nets, on the finish stage's database and on the
new one. The nets of every marker between two nets that the first check did
not find, and of every V1 cut beside a pin cut, are routed again, in at most
three rounds of a session each. The flow then writes the
views, runs the sign-off command on the ECO stage's output and then runs the
project's own checks. Sign-off times each mode from its own constraint file,
which holds ``test_mode`` and ``scan_en`` by case analysis. The flow repairs
timing from one merged file instead, which holds the functional and the shift
constraints together, leaves ``test_mode`` and ``scan_en`` free and makes
``scan_clk`` exclusive with the functional clocks. Hold between the clock
trees in the ``shift`` mode is repaired in this way.

The targets that the command does not measure are checked by the project's own
scripts, as listed below. Each one reads the ECO stage's output where it reads
a database.

=================================================  =============================================
Target                                             Check
=================================================  =============================================
insertion, skew, SRAM offset, ``dbg_clk_out``      clock report (``make clock_report_final``)
``VDDA`` drop within 2%                            ``checks/vdda_drop.py`` on sign-off's drop
                                                   files
SLVT share within 25%                              ``checks/vt_share.tcl``
shift through every chain, held outputs            ``checks/scan_shift.sh``
no control output unknown after reset              ``checks/reset_xcheck.sh``, four-state RTL
                                                   simulation in Icarus
floorplan and scan targets                         ``make check_floorplan`` on the placed design
                                                   in CI, ``make check_routed``
=================================================  =============================================

The floorplan and scan targets are the utilization, the keep-outs, the pin
sides, the macro orientation, the chains, the routing layers and the revision
cells.

Results are kept in the run records.

15 Base fingerprint
===================

A base release is the layout on which later metal-only releases are made, so
it must be rebuilt exactly from its own sources. Every stage runs at 8 threads
whatever ``NUM_CORES`` is set to, because a multi-threaded step such as
detailed routing can give another layout at another thread count, and the
count is part of every stage's digest. The ECO stage reads the parasitics
that the finish stage wrote, never those of a sign-off run.

``make fingerprint`` writes the placement of the ECO stage's output as text
(``build/jonquil_ccu/6_eco.fingerprint``, by ``flow/scripts/fingerprint.py``).
Its lines are listed below. Coordinates are in database units, 1,000 to the
micron.

==========  ====================================================================
Line        Holds
==========  ====================================================================
design      block name
units       database units to the micron
die, core   lower-left and upper-right corners
cells       number of instances, fill, taps and spare cells included
pins        number of block pins and an md5 over each pin's name, direction,
            layer, shape and placement status
macro       one line for each SRAM and for the PLL, with the master, place,
            orientation and placement status
master      one line for each master, with its instance count
row         one line for each placement row, with its index, y, cell count and
            an md5 over its cells in x order (name, master, x, y, orientation
            and placement status of each)
==========  ====================================================================

A cell that is off the row grid or not placed is hashed into a row line of
its own, named by its y or ``unplaced``. The fingerprint of the ECO database
has about 720 lines and is written in under 20 seconds.

The release run of a base release writes the fingerprint, which is committed
with its generator as ``flow/base/jonquil_ccu.fingerprint``. A metal-only
release rebuilds the base and runs ``make check_fingerprint``, which writes
the fingerprint again and compares it with that file entry by entry, leaving
out the comment lines at the top. The check fails unless every entry is
equal. It names each entry that differs, up to 20, and its last line names
the first. It also fails when the reference is missing or holds a line that
it cannot read. The committed reference is that of release 2.0, written from
its release build. The reference of 1.1 is kept at commit 618e0a6.
