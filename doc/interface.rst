.. ============================================================================
.. interface.rst   Jonquil-CCU ports, registers and access rules
.. ============================================================================

======================
Jonquil-CCU interfaces
======================

1 Ports
=======

Every signal port of ``jonquil_ccu`` is listed below. Directions are seen from
the block. The clock column names the clock that times the port in the ``func``
mode. In the ``shift`` mode every port is timed against ``scan_clk``.

============================  =====  =====  =====  ==========================================
Port                          Dir    Width  Edge   Clock and function
============================  =====  =====  =====  ==========================================
``dom_progress``              in     16     north  dbg, one-cycle progress pulse per domain
``dom_drain_req``             out    16     north  dbg, drain request, level
``dom_drain_ack``             in     16     north  dbg, drain acknowledge, level
``dom_stop_req``              out    16     north  dbg, stop request, level
``dom_stop_ack``              in     16     north  dbg, stop acknowledge, level
``dbg_clk_out``               out    1      north  debug clock for the domain clock controllers
``pll_ref_clk``               in     1      north  100 MHz PLL reference
``dump_chain``                in     1024   south  dbg, debug chain outputs, four-cycle path
``dump_strobe``               out    1      south  dbg, shifts every chain by one bit
``apb_pclk``                  in     1      west   APB clock, 200 MHz
``apb_presetn``               in     1      west   APB warm reset, active low
``apb_psel``                  in     1      west   APB select
``apb_penable``               in     1      west   APB enable
``apb_pwrite``                in     1      west   APB write
``apb_paddr``                 in     16     west   APB byte address
``apb_pwdata``                in     32     west   APB write data
``apb_prdata``                out    32     west   APB read data
``apb_pready``                out    1      west   APB ready
``apb_pslverr``               out    1      west   APB error response
``irq``                       out    1      west   apb, interrupt, active high, level
``ccu_rst_n``                 in     1      west   cold reset, asynchronous, active low
``scan_clk``                  in     1      west   scan clock, 100 MHz
``scan_en``                   in     1      west   scan shift enable
``test_mode``                 in     1      west   test mode
``scan_in``                   in     16     west   scan chain inputs
``scan_out``                  out    16     west   scan chain outputs
============================  =====  =====  =====  ==========================================

``dbg_clk_out`` is the debug clock taken after the root gate and the test
clock mux and balanced to the mean arrival at the block's registers. The
north and south port budgets are counted from that edge, so the clock
controllers and the chain logic must clock their interface flops from it.

The supply pins ``VDD``, ``VSS`` and ``VDDA`` are the block's M9 supply straps,
and the block draws no bump pads. The straps, the bump sites that the chip
places over them and the outline are given in the Jonquil-CCU specification,
sections 9.1 and 11.1.

1.1 Domain handshake
--------------------

Each domain has a four-phase drain handshake and a four-phase stop handshake.
Every request and acknowledge is registered at its pin inside the block.

- A request stays high until the release, and then falls together with every
  other request. The block raises a request whatever the state of its
  acknowledge.
- The domain raises an acknowledge only while its request is high, and lowers
  it only after its request has fallen. Its clock controller must register
  each request once and drive each acknowledge from a register, so that an
  answer reaches the pin at most two cycles after the request changes.
- A request can be high for a single cycle when a release meets it. The
  controller must treat it as withdrawn.
- An acknowledge is accepted only after it has been seen low at its pin
  register at or after the cycle in which its request rose. An acknowledge
  that is already high when its request rises is therefore not accepted until
  it has fallen and risen again.
- ``dom_drain_req[j]`` stays high while ``dom_stop_req[j]`` is high.
- A domain whose ``DOM_ENABLE`` bit is 0 gets no request, and its acknowledges
  are ignored at every step.

A stop acknowledge is sampled by its pin register at one edge. At the next
edge the sequencer registers the domain as stopped, at the edge after that it
registers the next request decision, and at the fourth edge the request's pin
register rises. A stop request that a stop acknowledge releases therefore rises
at its pin at the third rising edge of ``dbg_clk`` after the edge that first
samples the acknowledge high at its pin. That is four cycles from acknowledge
pin to request pin, which the specification allows.

1.2 Dump interface
------------------

Every chain shows its bit 0 before any shift. ``dump_strobe`` is high for one
debug cycle at a time, and the chain logic shifts every chain by one bit at the
rising edge of ``dbg_clk`` that samples it high (the shift edge). The block
takes a capture of all 1,024 chains at the fourth rising edge after a shift
edge, which gives the chain outputs four cycles less the port budget to settle.
The block never samples ``dump_chain`` at the first, second or third edge after
a shift edge for a capture. Capture 0 is taken before the first strobe.

Capture 0 is taken at most 8 cycles after the unload can start, which is when
the last domain's step is registered or when ``IMAGE_HELD`` is cleared in
``WAIT_IMAGE``. A dump of ``UNLOAD_LEN`` captures issues exactly
``UNLOAD_LEN`` - 1 strobes.
Strobes are issued every ``128 / COMPRESS_BYTES`` cycles (4 at 32 bytes), so
the compressor takes one slice in every cycle of the dump.

1.3 APB
-------

The APB port is an APB3 slave with wait states (``apb_pready``) and error
responses (``apb_pslverr``). ``apb_paddr[1:0]`` is ignored. There is no
``PSTRB`` or ``PPROT``. Read data is zero on every write and on every error
response. An access to a register in the APB clock domain completes in its
access phase without wait states. An access to a register or memory in the
debug domain is carried across by a four-phase request and acknowledge and takes
several wait states.

2 Address map
=============

The port decodes a 64 KiB space as shown below.

=====================  ========================================================
Range                  Contents
=====================  ========================================================
0x0000 to 0x00FF       APB-domain registers (section 3.1)
0x0100 to 0x0FFF       debug-domain registers (section 3.2)
0x1000 to 0x3FFF       unmapped, ends with ``PSLVERR``
0x4000 to 0x5FFF       mask memory, 1,024 words of 64 bits, word m at 0x4000 + 8m
0x6000 to 0x7FFF       unmapped, ends with ``PSLVERR``
0x8000 to 0xFFFF       image memory, 4,096 words of 64 bits, word k at 0x8000 + 8k
=====================  ========================================================

A 64-bit memory word reads as two 32-bit words, bits 31 to 0 at the word's
address and bits 63 to 32 at the address plus 4. Each 32-bit read reads the
macro again. An offset inside the register ranges that the tables below do not
name ends with ``PSLVERR``. A write to a read-only register is ignored and ends
without error.

3 Registers
===========

3.1 APB-domain registers
------------------------

These registers are answered by the APB front end at once, whatever the state
of the debug domain.

======  ===============  ======  ===========  ===================================================
Offset  Name             Access  Reset        Fields
======  ===============  ======  ===========  ===================================================
0x000   ``ID``           RO      0x4A430300   [31:16] ``BLOCK``, [15:8] ``BASE``, [7:0] ``METAL``
0x004   ``PLL_CTRL``     RW      0x00010000   [16] ``RESET``, [11:0] ``CFG``
0x008   ``PLL_STATUS``   RO/W1C  0x00000000   [0] ``LOCK``, [1] ``LOCK_LOST`` (W1C), [2] ``DBG_UP``
0x00C   ``IRQ_STATUS``   RO      0x00000000   [4:0] interrupt causes, table in section 5
0x010   ``IRQ_ENABLE``   RW      0x00000000   [4:0] one enable per cause
======  ===============  ======  ===========  ===================================================

The fields of ``ID`` are listed below. ``METAL`` is 0 on every new base and
counts the metal-only releases made on it.

=========  ==========  ======  ====================================================
Bits       Field       Value   Meaning
=========  ==========  ======  ====================================================
[31:16]    ``BLOCK``   0x4A43  block code of Jonquil-CCU
[15:8]     ``BASE``    0x03    base release, 0x01 in release 1.0, 0x02 in 1.1, 0x03 in 2.0
[7:0]      ``METAL``   0x00    metal-only release on the current base
=========  ==========  ======  ====================================================

``PLL_CTRL`` is reset by ``ccu_rst_n`` only. ``RESET`` drives the PLL's
``RESET`` pin and ``CFG`` its twelve control pins. The rules for writing it are:

- Every ``PLL_CTRL`` write while ``ccu_rst_n`` is asserted, and in the first
  two APB cycles after it is released, ends with ``PSLVERR`` and changes
  nothing. The reset reaches ``PLL_CTRL`` through a synchronizer on
  ``apb_pclk``.
- ``CFG`` is written only when the stored ``RESET`` is 1 and the write leaves
  ``RESET`` at 1. A write that clears ``RESET`` leaves ``CFG`` unchanged, and
  a write while the stored ``RESET`` is 0 changes ``CFG`` in no case.
- A write that sets ``RESET`` first closes the debug clock's root gate. The
  PLL's ``RESET`` pin rises 8 APB cycles later, so that the debug clock has
  stopped cleanly before the PLL output can misbehave.
- The control pins change only while the PLL's ``RESET`` pin is high. A
  ``CFG`` that is stored while the pin is still low reaches the control pins
  in the APB cycle after the pin rises. If ``RESET`` is cleared before the pin
  has risen, the pins keep their previous value until the next PLL reset, and
  ``PLL_CTRL`` reads the stored ``CFG``.
- A write that clears ``RESET`` lowers the pin at once. The root gate opens
  only after ``LOCK`` has been seen high for 16 cycles of the PLL output, as
  after a cold reset.

``LOCK`` is the PLL's lock flag synchronized to ``apb_pclk``. ``LOCK_LOST``
is set when ``LOCK`` falls while the stored ``RESET`` is 0, and when the lock
filter sees the PLL's lock flag fall while it has not seen ``RESET``, however
short the drop. Every loss of lock that closes the root gate while ``RESET``
is 0 therefore sets it, within 10 APB cycles. It stays set until
firmware writes 1 to it or ``apb_presetn`` is asserted. ``ccu_rst_n`` leaves it
unchanged. ``DBG_UP`` is 1 while the debug domain is out of reset
and its clock is running (the root gate is open), as seen by the APB front end.

3.2 Debug-domain registers
--------------------------

These registers live in the debug domain and are reset by ``ccu_rst_n`` only.
``apb_presetn`` leaves them unchanged.

======  ===================  ======  ===========  ===============================================
Offset  Name                 Access  Reset        Fields
======  ===================  ======  ===========  ===============================================
0x100   ``CTRL``             WO      0x00000000   [0] ``TRIGGER``, [1] ``RELEASE``, reads 0
0x104   ``STATUS``           RO      0x00000000   [2:0] ``STATE``
0x108   ``DOM_ENABLE``       RW      0x00000000   [15:0] one bit per domain
0x10C   ``WDOG_EN``          RW      0x00000000   [15:0] one bit per domain
0x110   ``HANG``             W1C     0x00000000   [15:0] sticky watchdog timeout
0x114   ``TRIG_MISSED``      W1C     0x00000000   [0] watchdog, [1] firmware
0x118   ``DRAIN_FORCED``     W1C     0x00000000   [15:0] drain acknowledge timed out
0x11C   ``STOP_FORCED``      W1C     0x00000000   [15:0] stop acknowledge timed out
0x120   ``SEQ_CYCLE``        W1C     0x00000000   [15:0] released from a dependency cycle
0x124   ``RELEASE_STUCK``    W1C     0x00000000   [15:0] acknowledge still high at release timeout
0x128   ``DRAIN_TIMEOUT``    RW      0x00001000   [19:0] cycles
0x12C   ``STOP_TIMEOUT``     RW      0x00001000   [19:0] cycles
0x130   ``UNLOAD_LEN``       RW      0x00000200   [9:0] captures, 1 to 512
0x134   ``DUMP_STATUS``      RO/W1C  0x00000000   [0] ``IMAGE_HELD`` (W1C), [1] ``OVERFLOW``, [2] ``BUSY``
0x138   ``IMAGE_BYTES``      RO      0x00000000   [16:0] packed bytes of the last dump
0x13C   ``DUMP_CRC``         RO      0x00000000   [31:0] CRC-32 of the last dump's raw image
0x140   ``DOM_STATE_LO``     RO      0x00000000   domain i (0 to 7) at bits 4i+2 to 4i
0x144   ``DOM_STATE_HI``     RO      0x00000000   domain i (8 to 15) at bits 4(i-8)+2 to 4(i-8)
0x200   ``DEP[i]``           RW      0x00000000   at 0x200 + 4i, [15:0] bit j set when domain i depends on domain j
0x300   ``TIMEOUT[i]``       RW      0xFFFFFFFF   at 0x300 + 4i, [31:0] watchdog timeout in cycles
0x400   ``WDOG_COUNT[i]``    RO      0x00000000   at 0x400 + 4i, [31:0] watchdog counter
======  ===================  ======  ===========  ===============================================

Bits that the table does not name read 0 and ignore writes.

``STATE`` is the sequencer state: 0 ``IDLE``, 1 ``FREEZE`` (drain and stop
waves), 2 ``WAIT_IMAGE`` (domains stopped, unload waiting for ``IMAGE_HELD``
to clear), 3 ``UNLOAD``, 4 ``FROZEN`` (dump done, domains still stopped),
5 ``RELEASE`` (requests dropped, waiting for acknowledges to fall).

A domain's state in ``DOM_STATE`` is 0 ``RUN``, 1 ``DRAIN``, 2 ``DRAINED``,
3 ``STOP``, 4 ``STOPPED``. During a freeze a disabled domain reads ``STOPPED``.
In ``IDLE`` and ``RELEASE`` every domain reads ``RUN``.

``BUSY`` is 1 from the start of an unload until its last word is written.
``BUSY`` falls, and ``IMAGE_HELD`` is set, at most 20 debug cycles after the
last capture.
``OVERFLOW``, ``IMAGE_BYTES`` and ``DUMP_CRC`` are cleared when an unload
starts and hold their values after it ends.

A write of ``UNLOAD_LEN`` whose bits [9:0] are outside 1 to 512 ends with ``PSLVERR`` and leaves
the register unchanged.

4 Function seen at the ports
============================

4.1 Watchdogs
-------------

The watchdog of domain i holds a 32-bit count of debug cycles since the last
pulse on ``dom_progress[i]``. A pulse clears it, and it saturates at all ones.
Its hang condition is ``WDOG_EN[i]`` and a count of at least ``TIMEOUT[i]``.
With pulses S cycles apart the count reaches S - 1, so the domain hangs only if
S - 1 is at least ``TIMEOUT[i]``. When the condition rises, ``HANG[i]`` is set. If the sequencer is ``IDLE``
and ``DOM_ENABLE`` is not zero, a freeze starts. If the sequencer is busy,
``TRIG_MISSED[0]`` is set and nothing starts. With ``DOM_ENABLE`` at zero only
``HANG`` is set.

The counts are held from the edge at which ``STATE`` leaves ``IDLE``. A hang
condition that rises before that edge sets ``HANG``, joins that freeze and is
not logged as missed. Every count stays at zero until the sequencer is
``IDLE`` again, so released domains get a full timeout before they can
trigger.

4.2 Freeze
----------

A freeze starts on a watchdog trigger or on a write of 1 to
``CTRL.TRIGGER``. A firmware trigger while ``DOM_ENABLE`` is zero ends with
``PSLVERR`` and starts nothing. A firmware trigger while the sequencer is not
``IDLE`` sets ``TRIG_MISSED[1]``, starts nothing and ends without error.

``DOM_ENABLE`` marks the domains that are present and running. A disabled
domain is treated as drained and stopped, and must be stopped by other means
because the unload strobes its chains with the rest.

Domain i depends on domain j when ``DEP[i]`` bit j is set. A domain is
asked to drain once every enabled domain that depends on it has drained, and to
stop once it has drained itself and every enabled domain that depends on it has
stopped. A domain is drained when its drain acknowledge is accepted or when
``DRAIN_TIMEOUT`` cycles have passed since its drain request rose, and the
second case sets ``DRAIN_FORCED``. A domain is stopped when its stop
acknowledge is accepted or when ``STOP_TIMEOUT`` cycles have passed since its
stop request rose, and the second case sets ``STOP_FORCED``. A forced step
is registered between T and T + 3 cycles after the request rose at its pin,
where T is ``DRAIN_TIMEOUT`` or ``STOP_TIMEOUT``.

When no wave can move, no acknowledge is awaited and enabled domains are
still waiting, the matrix holds a cycle. The sequencer then chooses the
lowest-numbered waiting domain j such that every waiting domain that depends on
j, directly or through other waiting domains, is also depended on by j,
directly or through other waiting domains. Domain j is released from the
dependency check for the rest of that wave, and its ``SEQ_CYCLE`` bit is set.
Such a domain always exists when the waves are stuck. The same choice is made
in the drain wave and in the stop wave, and the drain wave is judged first when
both are stuck. A domain that depends on itself forms a cycle of one. ``DEP``
bits that name a disabled domain are ignored by both waves and by the choice. At most
40 cycles pass from the last step of the stuck wave to the chosen domain's
request at its pin.

When every enabled domain has stopped, the sequencer goes to ``WAIT_IMAGE``
and then to ``UNLOAD`` once ``IMAGE_HELD`` is 0.

4.3 Dump
--------

The unload takes ``UNLOAD_LEN`` captures. A slice is 8W bits
(W = ``COMPRESS_BYTES``), and capture c gives 1024/(8W) slices, slice q
holding chains 8Wq to 8Wq+8W-1. Byte b of a slice holds bits 8b+7 to 8b.
The raw image is the sequence of those bytes in capture, slice and byte order,
so raw byte r holds chains 8(r mod 128) to 8(r mod 128)+7 of capture r div 128,
chain 8(r mod 128)+n at bit n.

- Mask: raw byte r has mask bit r, set when the byte is not zero. Mask bit r
  is bit r mod 64 of mask word r div 64. Mask word m is stored in mask SRAM
  m mod 4 at address m div 4.
- Image: the nonzero raw bytes in raw order, packed into 64-bit words with the
  first byte in bits 7 to 0. Image word k is stored in image SRAM k mod 16 at
  address k div 16. The last partial word is padded with zero bytes. Bytes
  beyond the 32,768th are dropped and ``OVERFLOW`` is set.
- ``IMAGE_BYTES`` counts every nonzero raw byte, dropped ones too.
- ``DUMP_CRC`` is the reflected CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7,
  initial value and final XOR all ones) over all raw bytes in raw order.

Mask and image words beyond the last dump's length keep older contents. When
the last word is written, ``IMAGE_HELD`` is set and the sequencer goes to
``FROZEN``.

4.4 Release
-----------

A write of 1 to ``CTRL.RELEASE`` drops every request together and puts the
sequencer in ``RELEASE``. In ``IDLE`` it does nothing. During ``UNLOAD`` it
takes effect after the last capture, and the dump completes normally. In
``WAIT_IMAGE`` it drops the freeze without an unload, and the held image is
kept. In ``FREEZE`` it ends the freeze.

In ``RELEASE`` the sequencer waits until every acknowledge of every enabled
domain is low, and then returns to ``IDLE``. T + 1 to T + 4 cycles after the
requests fall (T = ``STOP_TIMEOUT``), the domains whose acknowledges are still
high are logged in ``RELEASE_STUCK`` and the sequencer returns to ``IDLE``
anyway. ``RELEASE``
lasts at least four cycles, so that an acknowledge that answers a request
taken just before the release has reached its pin and fallen again before the
next freeze can start. After a
release during ``UNLOAD``, ``STATE`` stays ``RELEASE`` until the dump has
completed as well, so a new freeze never meets a busy datapath.

A ``DRAIN_TIMEOUT`` or ``STOP_TIMEOUT`` of 0 forces each step within three
cycles of its request.

4.5 Access rules and conflicts
------------------------------

The table below gives the outcome wherever two requests meet on one register,
memory or resource.

==============================================================  ==============================================
Case                                                            Outcome
==============================================================  ==============================================
Image or mask read while ``BUSY`` is 1                          ``PSLVERR``, read data 0, dump unaffected
Any write to the image or mask memory                           ``PSLVERR``, memory unchanged
Write to ``DOM_ENABLE``, ``DEP``, ``DRAIN_TIMEOUT``,            ``PSLVERR``, register unchanged
``STOP_TIMEOUT`` or ``UNLOAD_LEN`` while ``STATE`` is not IDLE
Firmware trigger while not ``IDLE``                             ``TRIG_MISSED[1]`` set, no error
Firmware trigger with ``DOM_ENABLE`` zero                       ``PSLVERR``, nothing starts
Watchdog trigger and firmware trigger in the same cycle         one freeze, neither is logged as missed
``TRIGGER`` and ``RELEASE`` in one write                        ``RELEASE`` is applied first, then ``TRIGGER``
                                                                is judged against the resulting state. With
                                                                ``DOM_ENABLE`` zero the release is applied
                                                                and the write ends with ``PSLVERR``
Configuration write in the cycle that a watchdog starts         ``PSLVERR``, register unchanged, as if the
a freeze                                                        freeze had started first
W1C write in the same cycle as a hardware set of that bit       the bit stays set
Write to ``HANG`` and a new hang of that domain together        the bit stays set
Release during ``UNLOAD``                                       after the last capture, dump completes
Acknowledge and timeout of one step in the same cycle           accepted, not logged as forced
Release and a forced step in the same cycle                     the release applies, the log bit may or may not
                                                                be set
==============================================================  ==============================================

4.6 Resets
----------

Each reset can act alone. The table below gives what each one does.

==================  ==============================================================================
Reset               Effect
==================  ==============================================================================
``ccu_rst_n``       Clears ``PLL_CTRL`` (the PLL is held in reset), every debug-domain register,
                    log and output, and the lock filter. The requests and ``dump_strobe`` go low
                    at once, with no clock. The APB front end and ``IRQ_ENABLE`` are kept, and
                    ``irq`` follows the causes, of which 0 to 3 read 0 while the debug domain
                    is in reset.
                    The image and mask memories keep their contents but ``IMAGE_HELD`` is cleared.
``apb_presetn``     Clears the APB front end, ``IRQ_ENABLE``, ``irq`` and ``LOCK_LOST``.
                    The debug domain, ``PLL_CTRL`` and every result are kept.
==================  ==============================================================================

While the debug domain is in reset or its clock is stopped, an access to a
debug-domain register or to a memory ends at once with ``PSLVERR`` and read
data zero. An access already waiting on the debug domain ends with ``PSLVERR``
when either condition appears, and in any case after 64 APB cycles of waiting.
The front end then drops its request and issues no new one until the
acknowledge has returned low. A write that ends this way may or may not have
taken effect. The debug side accepts a request only after it has seen the
request low since its own reset ended.

When ``apb_presetn`` is asserted in the middle of a debug-domain access, the
access is abandoned. A write in flight may or may not take effect, and no other
register changes. A ``PLL_CTRL`` write in flight when ``apb_presetn`` is
asserted may or may not take effect. The first access after ``apb_presetn`` is released
completes normally, with wait states until the abandoned handshake has
returned to idle.

After ``ccu_rst_n`` is released, APB-domain registers can be read in the
first APB cycle, and ``PLL_CTRL`` can be written from the third. APB cycles
are counted from the first rising edge of ``apb_pclk`` that samples the
release, and a write is judged in the cycle of its access phase. Debug-domain accesses end with ``PSLVERR`` until firmware has
cleared ``PLL_CTRL.RESET`` and the PLL has locked and the root gate has opened
(``DBG_UP`` is 1). The first access after ``DBG_UP`` rises completes normally.

4.7 Test mode
-------------

While ``test_mode`` is 1, ``dom_drain_req``, ``dom_stop_req``,
``dump_strobe`` and ``irq`` are held at 0, the PLL ``RESET`` pin at 1 and its
control pins at 0. ``test_mode`` and ``scan_en`` change only while both
``ccu_rst_n`` and ``apb_presetn`` are asserted.

5 Interrupt
===========

``irq`` is the OR of the enabled causes, registered on ``apb_pclk``. Each cause
is a level, taken from a flag that firmware clears at its source.
``IRQ_STATUS`` shows every cause, enabled or not.

====  ===============  =================================================================
Bit   Cause            Level
====  ===============  =================================================================
0     ``HANG``         ``HANG`` is not zero
1     ``DUMP_DONE``    ``IMAGE_HELD`` is 1
2     ``TRIG_MISSED``  ``TRIG_MISSED`` is not zero
3     ``SEQ_FAULT``    any of ``DRAIN_FORCED``, ``STOP_FORCED``, ``SEQ_CYCLE``,
                       ``RELEASE_STUCK`` is not zero
4     ``LOCK_LOST``    ``PLL_STATUS.LOCK_LOST`` is 1
====  ===============  =================================================================

Causes 0 to 3 come from the debug domain through synchronizers, so ``irq``
follows them by two to four APB cycles, and they read 0 while the debug
domain is in reset.
