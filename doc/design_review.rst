.. ============================================================================
.. design_review.rst   Jonquil-CCU design review
.. ============================================================================

=========================
Jonquil-CCU design review
=========================

1 Review of the plan
====================

Before design work the plan was checked against the customer's requirements by
working concrete cases through it and recomputing its budgets. Each row below
is a case that failed under the plan as first written, with its severity, the
fix that is now in the specification and the interfaces document, and the run
that covers it. A ``bench`` name is a run of the testbench, a ``model`` name a
Murphi model of ``make model``, a ``check`` one of the project's own scripts
and a ``flow`` name a stage of the flow. Flow rows name a stage whose result is
recorded in ``runs/``, and ``signoff`` rows wait for the first full sign-off
run, which has not been made.

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 28 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The watchdogs kept counting through a freeze. The dump and its read-back
       (10,240 APB reads of 32 bits) take several hundred thousand debug
       cycles, longer than the programmed timeouts, so the release started a
       second freeze at once and its dump overwrote the first.
     - high
     - Every count is held at zero from the start of a freeze until the
       sequencer is idle. A timeout starts a freeze only from ``IDLE``, and a
       trigger while busy sets ``TRIG_MISSED``.
     - ``bench: freeze_release``
   * - 2
     - A debug-domain access in flight when ``ccu_rst_n`` fell or lock was lost
       never received its acknowledge, so the APB bus hung. The hung bus then
       blocked the ``PLL_CTRL`` write that would have recovered the PLL.
     - high
     - A waiting access ends with ``PSLVERR`` when the debug domain enters
       reset or loses its clock, and after 64 APB cycles in any case. The
       request is not reissued until the acknowledge is low, and the debug side
       takes a request only after seeing it low since its own reset.
     - ``bench: resets``
   * - 3
     - A release during the unload restarted domains while their chains were
       still being shifted. A freeze with no domain selected strobed running
       domains. A partial stop mask let a domain stop while a domain outside
       the mask that depends on it still ran.
     - high
     - ``DOM_ENABLE`` marks the domains that are present and running, and a
       disabled domain must be stopped by other means. A release during
       ``UNLOAD`` takes effect after the last capture. A firmware trigger with
       ``DOM_ENABLE`` at zero ends with ``PSLVERR``.
     - ``bench: unload_release``, ``bench: registers``
   * - 4
     - In the ``shift`` mode the unscanned output flops took shifting data, so
       the drain, stop, strobe and PLL control pins toggled. Leaving the mode
       with only ``ccu_rst_n`` asserted left scan data in the APB front end,
       which could run as an access.
     - medium
     - While ``test_mode`` is 1 the requests, ``dump_strobe`` and ``irq`` are
       held at 0, the PLL ``RESET`` pin at 1 and its control pins at 0. The
       mode changes only while both resets are asserted.
     - ``bench: test_mode``, ``check: four-state reset``, scan shift simulation (not yet written)
   * - 5
     - ``PLL_CTRL.RESET`` reset the whole debug domain, so recovering the PLL
       while frozen dropped every request and cleared the results and logs. A
       single write could change the control bits while leaving reset, and a
       write during ``ccu_rst_n`` was lost without an error.
     - high
     - A lock gate at the clock root stops the debug domain during a PLL reset
       and keeps its state. Only ``ccu_rst_n`` resets the debug domain. The
       control bits are written only while the stored ``RESET`` is 1 and not in
       the write that clears it, and ``PLL_CTRL`` writes end with ``PSLVERR``
       during ``ccu_rst_n``.
     - ``bench: pll_frozen``, ``bench: registers``
   * - 6
     - The plan gave 2,048 mask words. A full dump has 65,536 mask bits, which
       is 1,024 words of 64 bits, matching four 256-word macros and the 8 KiB
       window.
     - medium
     - 1,024 mask words, word m in mask SRAM m mod 4 at address m div 4, read
       at 0x4000 + 8m.
     - ``bench: workload``
   * - 7
     - The chain convention was not defined. If a chain shows bit 0 before any
       shift and every capture follows a strobe, all 1,024 bit-0 values are
       lost and the image still looks consistent.
     - medium
     - Capture 0 is taken before the first strobe, and a dump of L captures
       issues L - 1 strobes. The testbench chain model follows the same
       convention with a known bit 0.
     - ``bench: workload``
   * - 8
     - With each SRAM clock pin on its write registers' leaf, the registers'
       clock-to-QN of 44 to 50 ps at FF falls short of 50 ps of SRAM hold plus
       8 ps of uncertainty by 8 to 14 ps on all 1,480 SRAM inputs. That means
       about 1,500 to 3,000 hold buffers that the plan did not budget.
     - medium
     - The SRAM clock pins are taken from the parent of their registers' leaf
       driver, 20 to 40 ps earlier. The offset is reported beside the skew.
     - ``flow: trial tree``, ``signoff timing``
   * - 9
     - Every domain was asked to drain at once. A domain that others depend on
       could close to new traffic before its dependents had drained, so their
       drains timed out on every freeze.
     - medium
     - The drain wave follows the dependency matrix like the stop wave.
     - ``bench: order``, ``model: seq_protocol``
   * - 10
     - With ``VDD`` and ``VSS`` alternating on one 50 um grid, each rail had
       about 9 bumps for an estimated 115 mW (80 mW of it in the SRAMs). The
       estimated static drop was 4.5 to 6% against the limit of 3%.
     - high
     - Each rail has its own 50 um grid, the two offset by 25 um in x and y.
       Sign-off feeds each net under its 16 um pads, and the drop is checked at
       the floorplan.
     - ``flow: placement``, ``signoff ir``, ``flow: VDDA drop``
   * - 11
     - The insertion delay from the PLL in the northeast corner to the far
       southwest flops was estimated at 395 to 425 ps against 350 ps. A long
       horizontal trunk on M7 is not possible, because M7 runs vertically.
     - high
     - The insertion is shared out as 90 ps for the root gate, mux and driver
       and 250 ps for the tree. The clock cells are SLVT, and the tree is a
       fishbone with an M7 trunk, an M6 spine between the SRAM rows and M7
       ribs. A trial tree is built before RTL freeze.
     - ``flow: trial tree``, ``flow: clock report``
   * - 12
     - Gated branches below a hand-built trunk are not balanced by the tree
       builder, and an SRAM leaf carries about 67 fF against about 25 fF on an
       ordinary leaf (estimates). Both put the 80 ps skew and the 45 ps port
       window at risk.
     - medium
     - Each clock gate is the leaf driver of its group, and each SRAM pair has
       its own sized leaf driver. The gated nets are listed in the tree build
       and balanced before timing repair.
     - ``flow: trial tree``, ``signoff clocks``
   * - 13
     - The stage that computed the byte flags and the 32 prefix offsets after
       the 148 um wire from the south pins needed an estimated 865 to 945 ps,
       against 882 ps (909 ps less the setup uncertainty).
     - medium
     - The nonzero flags are computed before the slice register, which sits
       beside the compressor, and the offsets are split over two stages.
     - ``flow: placement``

2 Cases found later
===================

The cases below were found against the plan after the review. Each is now
settled in the specification and the interfaces document.

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 28 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A release had no time limit. One acknowledge stuck high kept the
       sequencer in ``RELEASE``, and since the watchdog counts are held at zero
       until ``IDLE``, hang detection was disabled for good.
     - high
     - The release ends after ``STOP_TIMEOUT`` cycles and logs the stuck
       domains in ``RELEASE_STUCK``. Acknowledges of disabled domains are
       ignored, and an acknowledge is accepted only after it has been seen low,
       so a stuck one cannot complete the next handshake.
     - ``bench: held_image``, ``model: seq_protocol``
   * - 15
     - A firmware PLL reset left the root gate open. The lock filter runs on
       the PLL output, which stops in reset, so it never saw the lock fall, and
       a runt pulse and the first unlocked cycles after the restart could reach
       the debug registers.
     - high
     - A write that sets ``RESET`` closes the gate first, and the PLL ``RESET``
       pin rises 8 APB cycles later. The lock synchronizer and the filter are
       held cleared while the pin is high.
     - ``bench: pll_frozen`` and the root-gate timing check in every run
   * - 16
     - The cycle rule released the lowest-numbered waiting domain. With
       domains 0, 5 and 6 and ``DEP[5][6]``, ``DEP[6][5]`` and ``DEP[5][0]``
       set, domain 0 was released and stopped before domain 5, which depends
       on it.
     - medium
     - The rule of the Jonquil-CCU interfaces document, section 4.2, chooses
       the lowest-numbered waiting domain whose waiting dependents all lie in
       its own cycle. Here domain 5 stops first, then 6, then 0.
     - ``bench: cycles``, ``model: seq_pipeline``
   * - 17
     - The debug clock did not leave the block, although the north and south
       ports are synchronous to it. The domain clock controllers and the chain
       logic had no edge to time their budgets from.
     - high
     - The ``dbg_clk_out`` port carries the debug clock after the root gate
       and the test clock mux, balanced to the mean register arrival. The north
       and south budgets count from its edge.
     - ``bench: workload``, ``flow: clock report``
   * - 18
     - A second hang could start an unload over an image that firmware had
       not finished reading.
     - high
     - ``IMAGE_HELD`` is set at the end of each dump and cleared by firmware. A
       freeze that finds it set stops the domains and waits in ``WAIT_IMAGE``,
       and a release there drops the freeze and keeps the image.
     - ``bench: held_image``
   * - 19
     - The release returned to ``IDLE`` as soon as every acknowledge pin read
       low. A request that reached its pin in the cycle before the release
       could still be answered after that, and a slow controller's late
       acknowledge was then accepted as the drain of the next freeze.
     - medium
     - ``RELEASE`` lasts at least four cycles, and a clock controller must
       register each request once and drive each acknowledge from a register.
     - ``model: seq_protocol``, ``bench: freeze_release``
   * - 20
     - Ribs at a fixed pitch over the whole spine put two ribs in the margins
       beside the SRAM columns. Each held about 100 registers and arrived 50
       ps ahead of the others, and the buffers that balanced them delayed
       every rib.
     - low
     - Ribs leave the spine at the five SRAM pin channels only (Jonquil-CCU
       specification, section 10).
     - ``flow: clock tree``
