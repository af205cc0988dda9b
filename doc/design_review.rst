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
fix that is now in the specification and the interfaces document, and what
covers it as the repository stands.

The last column uses the names below.

==================  ==========================================================
Name                Meaning
==================  ==========================================================
``bench: x``        testbench run ``+test=x``, part of sign-off's bench check
``model: x``        Murphi model ``formal/x.m`` of ``make model``, with its
                    broken copies that must fail
``check: x``        the project's own script ``checks/x``
``flow: x``         the make target ``x`` of the flow
``sign-off: x``     the check ``x`` of the sign-off command
==================  ==========================================================

Every bench run passed in the bench check of the signed-off run of 1.0, run 35
of the Run summary (``make signoff`` at commit 4730345 from an empty build
folder, record Closure of sign-off misses, section 11). That run read the
database of the ECO stage, with the supply pins on the M9 straps and the
merged constraint file in the flow. A figure in the last column comes from
that run unless the row names another. A row that is open or only partly
covered says so. The V1 cut markers that further DRC draws found on the same
database after 1.0 are covered in the record Release 1.0 and its V1 cuts, not
in this table.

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
     - ``bench: freeze_release``. Covered.
   * - 2
     - A debug-domain access in flight when ``ccu_rst_n`` fell or lock was lost
       never received its acknowledge, so the APB bus hung. The hung bus then
       blocked the ``PLL_CTRL`` write that would have recovered the PLL.
     - high
     - A waiting access ends with ``PSLVERR`` when the debug domain enters
       reset or loses its clock, and after 64 APB cycles in any case. The
       request is not reissued until the acknowledge is low, and the debug side
       takes a request only after seeing it low since its own reset.
     - ``bench: resets``, and ``bench: registers`` for the ``PLL_CTRL``
       writes during ``ccu_rst_n``. Covered.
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
     - ``bench: unload_release``, ``bench: registers``, and
       ``model: seq_protocol`` over every ``DOM_ENABLE`` and ``DEP`` of
       three domains. Covered.
   * - 4
     - In the ``shift`` mode the unscanned output flops took shifting data, so
       the drain, stop, strobe and PLL control pins toggled. Leaving the mode
       with only ``ccu_rst_n`` asserted left scan data in the APB front end,
       which could run as an access.
     - medium
     - While ``test_mode`` is 1 the requests, ``dump_strobe`` and ``irq`` are
       held at 0, the PLL ``RESET`` pin at 1 and its control pins at 0. The
       mode changes only while both resets are asserted.
     - ``bench: test_mode``. ``check: reset_xcheck.sh`` after a mode change
       with both resets asserted. ``check: scan_shift.sh`` (with
       ``scan_shift_tb.sv`` and ``scan_chains.py``), which watches the four
       output groups and the PLL pins while every chain shifts, and fails on
       ``tests/cases/scan_shift_swap.txt`` and ``scan_shift_clock.txt``. It
       passed on the ECO netlist, with 16 chains of 503 and 504 flops and 51
       lock-up latches. Covered.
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
     - ``bench: pll_frozen``, ``bench: registers``. Covered.
   * - 6
     - The plan gave 2,048 mask words. A full dump has 65,536 mask bits, which
       is 1,024 words of 64 bits, matching four 256-word macros and the 8 KiB
       window.
     - medium
     - 1,024 mask words, word m in mask SRAM m mod 4 at address m div 4, read
       at 0x4000 + 8m.
     - ``bench: workload``, which reads every mask word and compares it with
       the model. Covered.
   * - 7
     - The chain convention was not defined. If a chain shows bit 0 before any
       shift and every capture follows a strobe, all 1,024 bit-0 values are
       lost and the image still looks consistent.
     - medium
     - Capture 0 is taken before the first strobe, and a dump of L captures
       issues L - 1 strobes. The testbench chain model follows the same
       convention with a known bit 0.
     - ``bench: workload``, with distinct bit-0 values in the chain model and
       the testbench assertion that no capture falls earlier than four cycles
       after a strobe. Covered.
   * - 8
     - With each SRAM clock pin on its write registers' leaf, the registers'
       clock-to-QN of 44 to 50 ps at FF falls short of 50 ps of SRAM hold plus
       8 ps of uncertainty by 8 to 14 ps on all 1,480 SRAM inputs. That means
       about 1,500 to 3,000 hold buffers that the plan did not budget.
     - medium
     - The SRAM clock pins are taken from the parent of their registers' leaf
       driver, 20 to 40 ps earlier. The offset is reported beside the skew.
     - ``flow: cts_trial`` and ``flow: clock_report_final``, which put the
       SRAM clocks 25.4 to 35.4 ps ahead of their writers. The tree stage left
       one pair 16.5 to 19.4 ps ahead by the ECO stage's measure, and the ECO
       stage moved that pair's driver to SLVT (record Closure of sign-off
       misses, section 11). ``sign-off: slack`` gave +6.1 ps of hold at the
       worst SRAM pin at FF. In the ECO netlist 422 of the 1,480 SRAM inputs
       are still reached through one of its 2,791 hold buffers (the tree
       stage's log reports 2,732 inserted). They were counted by a script
       that is not in the repository, which follows each SRAM input net back
       through buffers, inverters and hold buffers, at most four stages, and
       notes whether a hold buffer is among them. Partly covered.
   * - 9
     - Every domain was asked to drain at once. A domain that others depend on
       could close to new traffic before its dependents had drained, so their
       drains timed out on every freeze.
     - medium
     - The drain wave follows the dependency matrix like the stop wave.
     - ``bench: order``, ``model: seq_protocol``. Covered.
   * - 10
     - With ``VDD`` and ``VSS`` alternating on one 50 um grid, each rail had
       about 9 bumps for an estimated 115 mW (80 mW of it in the SRAMs). The
       estimated static drop was 4.5 to 6% against the limit of 3%.
     - high
     - Each rail has its own 50 um grid of bump sites, the two offset by
       25 um in x and y. Sign-off feeds each net at the M9 straps under its
       16 um sites, and the drop is checked at the floorplan.
     - ``flow: ir_floorplan`` at the floorplan with the site list.
       ``sign-off: ir``, which fed each net at the M9 straps under its sites,
       gave 1.23% on ``VDD`` and 2.19% on ``VSS``. ``check: vdda_drop.py``,
       which fails on ``tests/cases/vdda_drop_over``, gave 0.56% on
       ``VDDA``. Covered.
   * - 11
     - The insertion delay from the PLL in the northeast corner to the far
       southwest flops was estimated at 395 to 425 ps against 350 ps. A long
       horizontal trunk on M7 is not possible, because M7 runs vertically.
     - high
     - The insertion is shared out as 90 ps for the root gate, mux and driver
       and 250 ps for the tree. The clock cells are SLVT, and the tree is a
       fishbone with an M7 trunk, an M6 spine between the SRAM rows and M7
       ribs. A trial tree is built before RTL freeze.
     - ``flow: cts_trial`` (473.9 ps in the trial tree, record Debug clock
       tree, trial to routed) and ``flow: clock_report_final``, which gave
       306.6 ps at the latest register and 286.4 ps on average. Covered.
   * - 12
     - Gated branches below a hand-built trunk are not balanced by the tree
       builder, and an SRAM leaf carries about 67 fF against about 25 fF on an
       ordinary leaf (estimates). Both put the 80 ps skew and the 45 ps port
       window at risk.
     - medium
     - Each clock gate is the leaf driver of its group, and each SRAM pair has
       its own sized leaf driver. The gated nets are listed in the tree build
       and balanced before timing repair.
     - ``flow: cts_trial`` and ``flow: clock_report_final``, which gave a
       skew of 38.0 ps and port registers -13.2 to +13.7 ps from the mean.
       ``sign-off: clocks`` passed, with a port skew of 14.1 ps on the debug
       clock at SS. Covered.
   * - 13
     - The stage that computed the byte flags and the 32 prefix offsets after
       the 148 um wire from the south pins needed an estimated 865 to 945 ps,
       against 882 ps (909 ps less the setup uncertainty).
     - medium
     - The nonzero flags are computed before the slice register, which sits
       beside the compressor, and the offsets are split over two stages.
     - ``flow: place`` (setup WNS +22.9 ps at placement, run 2 of the Run
       summary) and ``sign-off: slack``, with a setup WNS of +13.8 ps at SS.
       The worst endpoint inside the compressor had +145.2 ps of setup at SS
       (``second_count[2]``, from ``first_zeros[0]``) in sign-off's list of
       endpoints. Covered.

2 Cases found later
===================

The cases below were found against the plan after the review, rows 21 to 24
by the first full sign-off run. Each fix is now in the specification or the
interfaces document.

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
     - ``bench: held_image``, ``model: seq_protocol``. Covered.
   * - 15
     - A firmware PLL reset left the root gate open. The lock filter runs on
       the PLL output, which stops in reset, so it never saw the lock fall, and
       a runt pulse and the first unlocked cycles after the restart could reach
       the debug registers.
     - high
     - A write that sets ``RESET`` closes the gate first, and the PLL ``RESET``
       pin rises 8 APB cycles later. The lock synchronizer and the filter are
       held cleared while the pin is high.
     - ``bench: pll_frozen``, and the testbench's monitors of the gate close
       and of short clock phases, which act in every bench run. Covered.
   * - 16
     - The cycle rule released the lowest-numbered waiting domain. With
       domains 0, 5 and 6 and ``DEP[5][6]``, ``DEP[6][5]`` and ``DEP[5][0]``
       set, domain 0 was released and stopped before domain 5, which depends
       on it.
     - medium
     - The rule of the Jonquil-CCU interfaces document, section 4.2, chooses
       the lowest-numbered waiting domain whose waiting dependents all lie in
       its own cycle. Here domain 5 stops first, then 6, then 0.
     - ``bench: cycles``, ``model: seq_pipeline``, and
       ``model: seq_protocol`` with its broken copy ``protocol_lowest``.
       Covered.
   * - 17
     - The debug clock did not leave the block, although the north and south
       ports are synchronous to it. The domain clock controllers and the chain
       logic had no edge to time their budgets from.
     - high
     - The ``dbg_clk_out`` port carries the debug clock after the root gate
       and the test clock mux, balanced to the mean register arrival. The north
       and south budgets count from its edge.
     - ``bench: workload``, which samples the ports on ``dbg_clk_out``, and
       ``flow: clock_report_final``, which put the ``dbg_clk_out`` driver
       output -5.7 ps from the mean. Covered.
   * - 18
     - A second hang could start an unload over an image that firmware had
       not finished reading.
     - high
     - ``IMAGE_HELD`` is set at the end of each dump and cleared by firmware. A
       freeze that finds it set stops the domains and waits in ``WAIT_IMAGE``,
       and a release there drops the freeze and keeps the image.
     - ``bench: held_image``. Covered.
   * - 19
     - The release returned to ``IDLE`` as soon as every acknowledge pin read
       low. A request that reached its pin in the cycle before the release
       could still be answered after that, and a slow controller's late
       acknowledge was then accepted as the drain of the next freeze.
     - medium
     - ``RELEASE`` lasts at least four cycles, and a clock controller must
       register each request once and drive each acknowledge from a register.
     - ``model: seq_protocol`` with its broken copy ``protocol_no_hold``,
       ``model: seq_pipeline`` with ``pipeline_short_release``, and
       ``bench: freeze_release`` (record Release hold from the model check).
       Covered.
   * - 20
     - Ribs at a fixed pitch over the whole spine put two ribs in the margins
       beside the SRAM columns. Each held about 100 registers and arrived 50
       ps ahead of the others, and the buffers that balanced them delayed
       every rib.
     - low
     - Ribs leave the spine at the five SRAM pin channels only (Jonquil-CCU
       specification, section 10).
     - ``flow: cts`` (tree run 3, record Debug clock tree, trial to routed)
       and ``flow: clock_report_final``, which gave a skew of 38.0 ps.
       Covered.
   * - 21
     - Every bump site landed a 16 um pad on M9, whose maximum width is 2 um.
       The first full sign-off run reported 19 M9.W.5 markers.
     - high
     - The block draws no pads. Its supply pins are the M9 straps, 3 um wide
       in bands under the ``VDD`` and ``VSS`` bump columns and 1.6 um wide
       over the PLL for ``VDDA``. The sites are listed for the chip in the
       bump file, and sign-off feeds the straps under each site (Jonquil-CCU
       specification, section 11.1).
     - ``sign-off: drc`` passed with 258 rules and no marker beyond a stock
       block's, on the 90 of the die's 450 windows that it drew.
       ``sign-off: ir`` passed with the straps as supply pins (row 10).
       Covered.
   * - 22
     - The clock trunk rule doubled width and spacing. On M4 the doubled
       width is an even multiple of the minimum width, which the rules forbid
       at the trunk buffer's via stack. The first full sign-off run reported
       4 M4.W.3 markers.
     - medium
     - The trunk rule doubles spacing only.
     - ``sign-off: drc`` passed on the windows of row 21. Covered.
   * - 23
     - The lock filter runs on the raw PLL output with no tree, but the plan
       did not fix its place. Its 11 registers were placed about 230 um from
       the PLL, and the first full sign-off run measured 383 ps of clock slew
       against 60 ps and a load of 55 fF on ``u_pll/CLKOUT`` against 30 fF.
     - high
     - The lock filter registers are fenced beside the PLL's root cells.
     - ``sign-off: clocks`` and ``sign-off: electrical`` passed. The worst
       clock pin slew was 27.7 ps at TT against 60 ps, and no pin was over
       its capacitance limit. Neither check lists the lock filter's slew or
       the load on ``u_pll/CLKOUT`` apart. Covered.
   * - 24
     - The flow repaired timing with the functional constraints alone, which
       hold ``scan_en`` and ``test_mode`` by case analysis, so no stage
       repaired the shift paths between the clock trees. The first full
       sign-off run missed shift hold by 323 ps at SS.
     - high
     - The flow repairs with one merged constraint file, in which
       ``test_mode`` and ``scan_en`` are free and ``scan_clk`` is exclusive
       with the functional clocks. ``scan_clk`` is delayed on its way into the
       APB tree's mux, so that both trees see it at the same time in the
       ``shift`` mode. Sign-off still reads the two mode files.
     - ``sign-off: slack`` in the ``shift`` mode, with hold of +4.2, +7.5
       and +1.7 ps at SS, TT and FF. Covered.

3 Review of releases 1.1 and 1.2
================================

The plan for the spare cells, the revision field and the metal-only change
of release 1.2 (Jonquil-CCU specification, sections 4.5, 9.4 and 15) was
checked in the same way against the requirements and the 1.0 design. The
rows below are the cases that failed under that plan as first written. The
``RELEASE_DONE`` flag and the metal-only change itself belong to release
1.2, which is not yet implemented, so the rows that rest on them are open.

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 28 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - ``RELEASE_DONE`` kept in a spare flop without a reset stayed 1
       through ``ccu_rst_n``, while the root gate was closed and no debug
       edge came. Interrupt cause 5 and ``irq`` stayed high, and firmware
       could not clear the flag, since every debug access ends with
       ``PSLVERR`` until ``DBG_UP``. Power-up and scan shift left it random.
     - high
     - The flag is a debug-domain register reset by ``ccu_rst_n``, and cause
       5 takes the path of causes 0 to 4. Every spare cluster holds a flop
       with asynchronous set and reset.
     - Release 1.1: every one of the 69 clusters holds a
       ``DFFASRHQNx1_ASAP7_75t_L`` (record Spare cells). The bench tests of
       the flag belong to release 1.2, not yet implemented. Open.
   * - 26
     - The metal-only change was checked against a base rebuilt with other
       settings. Global placement depends on the thread count, and the ECO
       stage took parasitics from a sign-off folder outside the build, so a
       rebuilt base could differ from the released one while ``frozen``
       still passed against it.
     - high
     - The flow's stages run at a thread count of 8 that the command line
       cannot change, and the thread count is a key of every stage's digest.
       The ECO stage reads the finish stage's parasitics only. The release
       commits a text fingerprint of every instance's master, place and
       orientation, and ``make check_fingerprint`` compares a rebuilt base
       with it.
     - ``flow: check_fingerprint``, which fails on a copy with one cell moved
       by one site (record Base fingerprint). Two clones of release 1.1 gave
       equal fingerprints of the ECO database, 722 entries (runs table,
       row 55). Covered.
   * - 27
     - Spare scan flops failed the project's scan checks, which require every
       ``SDFH`` on a chain with its enable from ``scan_en``, and spares made
       before stitching would have been stitched.
     - medium
     - Spares are made after the chains are stitched, from plain and
       asynchronous-reset flops, and the scan and floorplan checks list
       ``spare_*`` as unscanned by design while still failing on any other
       flop off a chain.
     - ``flow: check_floorplan`` (in CI) and ``check: scan_shift.sh``, each
       seen to fail on a copy with one scan flop off its chain and on a spare
       flop renamed (record Spare cells).
   * - 28
     - The claim that every older test passes on 1.2 was false: the tests
       that read ``ID``, write all ones to ``IRQ_ENABLE`` or read
       ``DUMP_STATUS`` after a release expect the 1.1 values.
     - medium
     - Older tests pass with only the expectations of ``ID``,
       ``IRQ_ENABLE[5]``, ``IRQ_STATUS[5]`` and ``DUMP_STATUS[3]`` updated.
       The testbench and the reference model take ``ID`` from one place (the
       model).
     - ``bench: registers`` reads ``ID`` from the model and fails when
       ``ID[7:0]`` changes in the RTL alone (record Revision field). The
       1.2 expectations are not yet written. Open.
   * - 29
     - dont_touch spare flops stop the clock tree builder (ODB-0370) and would
       refuse the clock connection of the 1.2 change.
     - medium
     - Spare gates and tie cells are dont_touch. Spare flops are placed FIXED
       only.
     - ``flow: cts`` of release 1.1 completed with the 138 spare flops in
       place, and the release build signed off with them (runs table, row
       53). The 1.2 clock connection is not yet made. Partly covered.

4 Faults found after release 1.1
================================

The three cases below were found on the RTL of release 1.1 with inputs that
the interfaces document allows. Each fix is an RTL change after the freeze,
made in release 2.0 (specification, section 9.1).

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 28 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - A hang condition that rose in the last cycle in which the sequencer
       was ``IDLE`` reached the sequencer one cycle later, registered by the
       watchdog, and set ``TRIG_MISSED[0]`` and cause 2. Two watchdogs whose
       conditions rose one cycle apart, or a firmware trigger meeting a
       watchdog's rise, logged a missed trigger for a single freeze.
     - medium
     - A hang that reaches the sequencer in the first cycle after ``IDLE``
       joins that freeze and is not logged as missed. The counts are held
       from the edge at which ``STATE`` leaves ``IDLE``.
     - ``bench: held_image`` (two watchdogs at TIMEOUT 50 and 51 and at 50
       and 52, and a firmware trigger swept over five cycles about the
       watchdog's rise), seen to fail on the 1.1 RTL. Covered.
   * - 31
     - A ``CFG`` write in the 8 APB cycles after ``RESET`` was set changed the
       PLL's control pins while its ``RESET`` pin was still low and the PLL
       was locked, outside the PLL's data sheet.
     - medium
     - A pin register drives the control pins and follows ``CFG`` only while
       the ``RESET`` pin is high.
     - ``bench: pll_frozen`` (two writes back to back), and a check in every
       run that the control pins change only while ``RESET`` is high, seen to
       fail on the 1.1 RTL. Covered.
   * - 32
     - A drop of the PLL's lock flag shorter than an APB period closed the
       root gate and stopped the debug clock, but the APB side's own
       synchronizer missed it, so ``LOCK_LOST``, cause 4 and ``irq`` stayed 0.
     - high
     - The lock filter sends every drop that it sees while no PLL reset is
       announced to the APB side as a four-phase request, which sets
       ``LOCK_LOST``.
     - ``bench: interrupts`` (a 3 ns drop, 1 ns after an ``apb_pclk`` edge),
       seen to fail on the 1.1 RTL; the crossing is listed for sign-off's
       crossings check. Covered.
