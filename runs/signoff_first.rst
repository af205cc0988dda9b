.. ============================================================================
.. signoff_first.rst   First full sign-off run on the routed block
.. ============================================================================

================================
First full sign-off run
================================

1 Run
=====

``make signoff`` ran in a clean clone of the repository with an empty build
folder, from synthesis of the frozen RTL to the final database, GDS, the
three timing views and the whole sign-off command in both modes at SS, TT and
FF. It was started at 073884b and restarted in the same clone four times
after fixes to stages that had not yet run (fill cells, the ECO stage, the
sign-off inputs, the place of one make target). Each restart reused only the
stages whose inputs were unchanged by content, so every stage ran with the
inputs of e82e262, and the own checks with those of a74ee5c. The ECO stage did not complete (section 4), so sign-off
read the final database of the finish stage.

The verdict was SIGNOFF FAIL: 20 checks passed, and drc, slack, clocks,
electrical and record failed. The rtl, structure and crossings checks failed
only on their pending rows, which no longer had a miss, and those rows are now
removed.

2 Results
=========

The passing checks are size, design, bench, coverage, mutants, gatesim,
equiv, placement, macros, grid, routing, lvs, parasitics, corners, power, ir,
sdc, constrained, exceptions and goals. The figures of the run are listed
below.

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
setup WNS, func, SS / TT / FF              +0.9 / +98.3 / +151.5 ps
hold WNS, func, SS / TT / FF               +11.6 / +3.5 / -7.4 ps (5 endpoints)
setup WNS, shift, SS                       +4,439 ps
hold WNS, shift, SS / TT / FF              -323 / -276 / -251 ps
port registers from the mean, dbg_clk      14.7 ps at SS (limit 45.5)
placed cells, utilisation                  43,062, 51.0%
wire length, vias                          491,743 um, 508,799
router violations                          0
power at SS on the workload                165.5 mW
static drop VDD / VSS / VDDA               7.9 mV (1.26%) / 13.8 mV (2.20%) / 3.2 mV (0.50%)
=========================================  ==========================================

The misses are listed below with their cause.

=============  ========================================================  ================================================
Check          Miss                                                      Cause
=============  ========================================================  ================================================
slack          hold in shift mode, up to -323 ps, 60 to 740 endpoints;   The flow's SDC holds ``scan_en`` and
               output hold on scan_out and APB outputs, -215 ps;         ``test_mode`` by case analysis, so no stage
               removal of ``ccu_rst_n`` at the debug reset, -65 ps       repaired shift paths between clock trees
slack          hold in func at FF, -7.4 ps on 5 port registers            no repair after routing (ECO stage open)
               (``dom_stop_ack`` inputs)
electrical     slew up to 0.73 ns on 71 pins, mostly asynchronous        reset nets after the test muxes had no repair
               set and reset pins of the lock filter and APB registers   while ``test_mode`` was held constant
electrical     ``u_pll/CLKOUT`` load 55 fF against 30 fF                 the 11 lock filter registers were placed
clocks         clock slew 383 ps at the lock filter (limit 60 ps)        about 230 um from the PLL, on a net with no tree
electrical     45 ports reach logic with no buffer                       no port buffers inserted at the floorplan
drc            M4.W.3, 4 markers at (147.5, 136.9)                       the trunk rule doubles the M4 width at the
                                                                         trunk buffer's via stack, an even multiple
drc            M9.W.5, 19 markers                                        the 16 um bump pads drawn on M9 exceed its
                                                                         2 um maximum width
record         no runs/signoff.csv                                       the first run; a second run of the same
                                                                         database with ``--record`` wrote it
=============  ========================================================  ================================================

A second run on the same database with ``--record`` wrote ``runs/signoff.csv``
and gave 23 passes, with drc, slack, clocks and electrical failing as before.
With the rows now in ``signoff/pending``, a run of those four checks and
record on the same database (c00003f) gave OPEN for the four and a pass for
record.

3 Own checks
============

The project's checks ran after sign-off in the same ``make signoff``. Their
figures are in the README and in ``signoff/pending`` while they miss.

4 ECO stage
===========

The first ECO attempt aborted inside ``get_property`` on a timing path after
``repair_timing`` had changed the netlist. The second added 553 hold buffers
and 3 delay cells and moved the lock filter beside the root gate, and its
incremental detailed route then reported 1,094,902 violations at 60% of its
first pass (27.5 GB), so it was stopped. That session had extracted
parasitics before editing, and extraction drops the router's patches in
memory. A third attempt read the finish stage's SPEF instead and stood at 313
to 601 violations at 40 to 60% of its first pass when it was stopped to keep
memory for the sign-off run. So the ECO stage has not completed, and its
change to read SPEF has not run to the end.
