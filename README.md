# Jonquil-CCU

Jonquil-CCU is the hang-detect and crash-capture controller of a server
processor's debug partition, implemented as one flat ASAP7 block at 1.1 GHz.
Sixteen watchdogs count debug cycles since each domain's last progress pulse.
On a hang, or on a firmware trigger, a sequencer drains and stops the domains
in the order of a programmed dependency matrix. The unload unit then shifts all
1,024 debug chains together, a zero-suppression compressor packs each 256-bit
slice, and the packed image, its byte masks and a CRC-32 are kept in twenty
256x64 SRAMs for firmware to read over APB. The debug clock comes from a PLL
inside the block (a black box whose views are in `views/`).

![Floorplan of the signed-off 1.0 database](runs/jonquil_ccu_layout.png)

Floorplan of the signed-off 1.0 database (`make layout_picture`): image SRAMs
blue and mask SRAMs teal in two rows, the PLL and its 5 um keep-out in the
northeast corner, cell density per 2.16 um bin, the debug clock's root,
trunk, spine and ribs, and the pins by interface. The congestion map of
global routing is `runs/jonquil_ccu_congestion.png`.

## Release 1.0

Release 1.0 is the design of 4730345, signed off in the runs of its records,
with one change to the flow: the `route_cut` stage after detailed routing,
which routes again every net whose V1 cut lies nearer than 23 nm to a V1 cut
inside a cell pin. Further draws of sign-off's DRC on the database of
4730345 had found such a pair that the sampled windows of its sign-off run
had not judged (runs/release_1_0.rst).

- Build of the figures below: `make signoff NUM_CORES=8 THREADS=8
  SIGNOFF_FLAGS=--record` at **95306ce**, in the clone of the run of
  4730345, whose stages up to detailed routing have the same inputs and were
  reused; route_cut, fill, the ECO stage, the views, sign-off and the own
  checks ran again (runs/runs.rst, row 41). Verdict: `SIGNOFF PASS jonquil_ccu: 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record` (lock is not applicable only
  because that clone has no lock folder beside it), and
  every own check passed.
- Release check: `signoff run signoff/jonquil_ccu.toml --release` on that
  database, in a checkout of 95306ce with the lock folder beside it:
  `SIGNOFF PASS jonquil_ccu: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults` (row 43). The same check on the database of 4730345,
  in a checkout of 3e139c0, gave `SIGNOFF PASS jonquil_ccu: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults` (row 42).
- 67df3ac corrects the route_cut stage's check of its later rounds, which in
  95306ce ran on no box (runs/release_1_0.rst, section 5); the same check
  made by hand on the database of 95306ce passed. A build at 67df3ac has not
  been run.
- To build release 1.0: `git checkout 95306ce && make signoff NUM_CORES=8
  THREADS=8`. The clean build of 4730345 took 3 hours 10 minutes on 8
  threads of a 15-core machine with other runs beside it (row 35); the build
  of 95306ce, which reused the stages up to detailed routing, took
  1 hour 40 minutes with other runs beside it.

The RTL of 1.0 is frozen at commit 073884b. The frozen outline is a die of
293.76 x 149.04 um (43,782 um2) and a core of 289.44 x 144.72 um, filled to
48.0% at the floorplan. The figures below come from the build of 95306ce
unless the run column names another. The SRAM paths rest on the SRAMs'
typical-only timing view, so their slacks are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained dump throughput | 1000 slices per kcycle | 1000 | sign-off bench (workload) |
| Stop acknowledge to next stop request | at most 4 cycles | 3 | sign-off bench (workload) |
| Cells | 41,000 planned, sign-off allows 61,500 | 40,762 after synthesis, 45,739 placed in the ECO database without fill and taps | sign-off size and placement |
| Outline | die area 43,700 to 43,800 um2 | 43,782 um2; 51.5% utilization final (cells, SRAMs and PLL over the core) | sign-off goals and placement |
| Setup, func, 909 ps, 5% OCV | WNS >= 0 | +13.6 ps SS, +109.8 ps TT, +156.8 ps FF | sign-off slack |
| Hold, func | WNS >= 0 | +17.1 ps SS, +9.7 ps TT, +5.4 ps FF | sign-off slack |
| Setup, shift, 10 ns | WNS >= 0 | +4,707.1 ps SS, +4,780.9 ps TT, +4,777.9 ps FF | sign-off slack |
| Hold, shift | WNS >= 0 | +4.3 ps SS, +7.6 ps TT, +1.4 ps FF | sign-off slack |
| Debug clock insertion from `u_pll/CLKOUT` at SS | 350 ps | 287.1 ps mean, 307.2 ps latest | `make clock_report_final` |
| Skew among registers at SS | 80 ps | 38.0 ps | `make clock_report_final` |
| Port registers from the mean arrival | 45 ps | -13.3 to +13.6 ps; `dbg_clk_out` -5.6 ps | `make clock_report_final`, sign-off clocks |
| SRAM clock ahead of its write registers | 20 to 40 ps | 25.4 to 35.3 ps | `make clock_report_final` |
| Clock slew, port skew | sign-off's limits | met | sign-off clocks |
| Slew, capacitance, fanout, port buffers | Liberty limits | met, every port buffered | sign-off electrical |
| Static drop, VDD and VSS | 3% | 1.23% and 2.19% | sign-off ir |
| Static drop, VDDA | 2% | 0.56% (3.5 mV) | `checks/vdda_drop.py` on sign-off's ir files |
| SLVT share of cells | at most 25% | 11.36% (5,184 of 45,646) | `checks/vt_share.tcl` |
| Signal layers | M1 to M7 | met | sign-off routing, `check_routed` |
| Router violations | 0 | 0 in sign-off's routing check | sign-off routing |
| DRC | no class beyond a stock block's | 0 markers in each of five draws, which judged 206 of the 450 windows; the other 244 windows gave 0 findings in the kit deck | sign-off drc, `make drc_rest`, runs/release_1_0.rst |
| V1 cuts within 23 nm of a pin's own cut | none | 0 over the whole die (99 before the route_cut stage) | route_cut stage query |
| LVS | clean | pass | sign-off lvs |
| Scan chains | 16, balanced, shift through every chain | 16 chains of 503 and 504, 51 lock-up latches, all shift | `checks/scan_shift.sh` |
| Control outputs after reset, four-state | no X | pass | `checks/reset_xcheck.sh` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor is proved equivalent (`make proof`) | sign-off mutants |
| Line and branch coverage | 90% | 99.7% and 99.3% | sign-off coverage |
| Power at SS on the workload | (reported) | 165.3 mW | sign-off power |

`runs/release_1_0_signoff.csv` holds sign-off's record of the build of 95306ce.

## Release 1.1

Release 1.1 is a new base for metal-only changes, on the outline, pins,
macro places, clocks and targets of 1.0. It adds a revision field whose
`ID[7:0]` comes from eight tie-cell pairs (`ID` reads 0x4A430200; an RTL
change after the freeze, doc/specification.rst, section 4.5), 69 spare-cell
clusters placed after scan stitching (runs/spare_cells.rst), a tree stage
that chooses the SRAM pair drivers on the debug clock at SS alone, a base
fingerprint of the ECO database with the flow's thread count pinned at 8,
and a route check of the ECO stage's buffer path in fresh sessions
(`eco_route.tcl`), which the first 1.1 sign-off called for
(runs/release_1_1.rst, section 5).

- Build of the figures below: `make signoff NUM_CORES=8 THREADS=8
  SIGNOFF_FLAGS=--record` at **618e0a6** in clone A, reusing its stages
  through fill, which ran from an empty build folder at c1f0e41 with the same
  inputs (runs/runs.rst, row 53). Verdict: `SIGNOFF PASS jonquil_ccu: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
  and every own check passed.
- Base repeat: clone B rebuilt the base from an empty build folder, and
  `flow/scripts/fingerprint_check.py` gave `FINGERPRINT MATCH 722 entries
  equal the base`. The fingerprint is committed as
  `flow/base/jonquil_ccu.fingerprint` (`make check_fingerprint`).
- Release check: `signoff run signoff/jonquil_ccu.toml --release` on that
  database, in clone A with the lock folder beside it: `SIGNOFF PASS
  jonquil_ccu: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults` (row 54).
- To build release 1.1: `git checkout 618e0a6 && make signoff NUM_CORES=8
  THREADS=8`. The stages from synthesis through fill took 1 hour 23 minutes
  in clone A on 8 threads of a 15-core machine, the ECO stage with its route
  check 34 minutes, and the views, sign-off and own checks 27 minutes, with
  clone B beside it.

| Target (specification) | Limit | 1.1 measured | Run |
|---|---|---|---|
| Sustained dump throughput | 1000 slices per kcycle | 1000 | sign-off bench (workload) |
| Stop acknowledge to next stop request | at most 4 cycles | 3 | sign-off bench (workload) |
| Cells | sign-off allows 61,500 | 40,315 after synthesis; 47,131 placed with spares, 45,820 without, fill and taps not counted | sign-off size, `make cell_counts` |
| Outline | die area 43,700 to 43,800 um2 | 43,782 um2; 52.07% utilization with spares, 51.69% without | sign-off goals, `make cell_counts` |
| Setup, func, 909 ps, 5% OCV | WNS >= 0 | +8.9 ps SS, +96.9 ps TT, +147.0 ps FF | sign-off slack |
| Hold, func | WNS >= 0 | +19.9 ps SS, +13.7 ps TT, +5.1 ps FF | sign-off slack |
| Setup, shift, 10 ns | WNS >= 0 | +4,718.9 ps SS, +4,781.6 ps TT, +4,777.3 ps FF | sign-off slack |
| Hold, shift | WNS >= 0 | +13.3 ps SS, +11.1 ps TT, +1.1 ps FF | sign-off slack |
| Debug clock insertion at SS | 350 ps | 289.5 ps mean, 302.5 ps latest | `make clock_report_final` |
| Skew among registers at SS | 80 ps | 28.3 ps | `make clock_report_final` |
| Port registers from the mean arrival | 45 ps | -10.9 to +10.6 ps; `dbg_clk_out` -4.6 ps | `make clock_report_final` |
| SRAM clock ahead of its write registers | 20 to 40 ps | 21.2 to 34.1 ps (21.4 to 32.1 ps after the tree) | `make clock_report_final`, tree log |
| Clock slew, port skew, electrical limits | sign-off's limits | met | sign-off clocks, electrical |
| Static drop, VDD and VSS | 3% | 1.38% and 2.19% | sign-off ir |
| Static drop, VDDA | 2% | 0.56% (3.5 mV) | `checks/vdda_drop.py` |
| SLVT share of cells | at most 25% | 10.61% (4,981 of 46,953) | `checks/vt_share.tcl` |
| Router violations | 0 | 0 | sign-off routing |
| DRC | no class beyond a stock block's | 0 markers in the default draw, 90 of 450 windows; the other 360 not judged | sign-off drc |
| V1 cuts within 23 nm of a pin's own cut | none | 0 over the whole die | `make cut_query` |
| LVS | clean | pass | sign-off lvs |
| Scan chains | 16, balanced, shift through every chain | 16 chains of 503 and 504, 36 lock-up latches, all shift; 138 spare flops unscanned by design | `checks/scan_shift.sh`, `check_routed` |
| Control outputs after reset, four-state | no X | pass | `checks/reset_xcheck.sh` |
| Mutants, coverage | as 1.0 | 30 of 30, 19 of 20; 99.7% lines, 99.3% branches | sign-off mutants, coverage |
| Power at SS on the workload | (reported) | 165.2 mW | sign-off power |

Spare cells: 69 clusters of 19 cells, 1,311 cells and 159.0 um2 (2.49% of
the standard-cell area without taps), every logic cell within 22.1 um of a
cluster (7.7 um mean), in the north (16), west (3) and south (17) bands and
between the SRAM rows (33) (runs/spare_cells.rst). `runs/signoff.csv` holds
sign-off's record of the 1.1 build, and `runs/release_1_0_signoff.csv` that
of 1.0.

Against 1.0, func hold at FF is +5.1 ps against +5.4 ps and shift hold at FF
+1.1 ps against +1.4 ps (+1.7 ps in the 1.0 release check). Both are worse,
by 0.3 ps, on scan-in and port paths that the ECO stage reads some 5 ps
better than sign-off does, so its hold target did not take them
(runs/release_1_1.rst, section 6).

## Using the repository

The tools that the project needs are those of the ASAP7 OpenROAD-flow-scripts
installation (OpenROAD, Yosys with `read_slang`, KLayout), Verilator, Icarus
Verilog, SymbiYosys, rumur for the protocol models, and `signoff`, the
sign-off command that judges every level. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

The test command, which CI runs, is

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage and
mutants), the flow from synthesis through global placement with the
floorplan and scan check, sign-off's early check of constraints and taps on the
placed database, the four-state reset check, the SLVT share, the proofs of
the surviving mutant, and `make drc_rest_case`, which must see the flow's own
window DRC fail on a case with one M2 width error.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global_place`, `place` | flow stages, each saving a database in `build/jonquil_ccu/` |
| `make cts`, `route`, `finish` | clock tree, global and detailed routing with the `route_cut` stage, fill, final database and GDS |
| `make eco` | repair on the routed database: threshold-voltage swaps first, which move no cell and no wire, and buffers with an incremental route only where swaps fall short; its output is what sign-off reads |
| `make views` | the hand-off views of the ECO database in `build/jonquil_ccu/views/`: `jonquil_ccu.gds`, the abstract `jonquil_ccu.lef`, Liberty `jonquil_ccu_SS.lib`, `_TT.lib` and `_FF.lib` (one session each), the netlists `jonquil_ccu.v` and `jonquil_ccu_physical.v`, SPEF at each corner, standalone SDC of each mode at each corner, and the PLL views, with their checks |
| `make signoff` | everything from a clean checkout, then the full sign-off run and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the own checks alone: reset four-state, SLVT share, scan shift, clock report, floorplan and scan check, VDDA drop |
| `make views_compare` | the models' port slacks against a sign-off run's, as a text table |
| `make fingerprint`, `check_fingerprint` | the base fingerprint of a stage's database, and its comparison with the committed base |
| `make drc_rest` | the kit's DRC deck on every window of a GDS that no passed sign-off drc draw judged (`DRC_REST_GDS`, `DRC_RUNS`) |
| `make cell_counts` | cell counts, areas and utilization of the ECO database, with and without the spare cells |
| `make cut_query` | the route_cut stage's search for V1 cuts beside a pin's own cut, on the database of `CUT_STAGE` (6_eco by default) |
| `make layout_picture`, `congestion_map` | the floorplan picture and the global-route congestion map in `runs/` |
| `make model`, `make proof` | the Murphi models of the drain and stop protocol (outside CI), and the SymbiYosys proofs of the packer's surviving mutant |

`build/` should be a link to a folder outside the checkout. A stage runs
again when the content of its inputs changes; `flow/flow.mk` is an input of
every stage, and the flow's stages run at 8 threads whatever `NUM_CORES` is
given.

## Documents

- `doc/specification.rst`: the plan, floorplan, clocking, power grid, budgets and the frozen outline.
- `doc/interface.rst`: ports, registers and every access rule, the basis of the testbench.
- `doc/design_review.rst`: the review of the plan and of later cases, with the run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs, a record of each run that decided something, and `signoff.csv`, written by `signoff run --record`.

## Open items

Closed for release 1.0: the frozen RTL with its reference model and
testbench (both figures met), coverage and mutants with the survivor proved
equivalent, the logic checks, setup and hold in both modes at every corner,
the electrical limits, the clock checks and the tree's insertion, skew, port
window and SRAM clock offsets, routing, DRC in every draw made, LVS, the
power grid, IR drop on every supply, the hand-off views with their checks,
the own checks, and the V1 cut pairs, of which the stage's query finds none
left on the die. `signoff/pending` has no row.

Still open or thin:

- DRC coverage by sign-off: sign-off's drc judges 90 of the 450 windows of
  10 um in a draw, weighted to the logic bands. Five draws on the 1.0 release
  database judged 206 windows with no marker beyond a stock block's, and the
  window lists of 48 further seeds showed that 102 windows, over the SRAM
  columns and in the die's corners, are drawn by none of them. The other 244
  windows were judged by the flow's own `make drc_rest`, which runs the kit's
  deck on each window, with 0 findings beyond the classes that sign-off's
  stock blocks carry and 22 ACTIVE.LUP.1 markers beyond the window halo left
  unjudged (runs/drc_rest.rst). Sign-off has therefore not judged every
  window, and the item stays open against it.
- The route_cut stage of 95306ce checked its second round on no box; the
  same check by hand on its database passed, and 67df3ac corrects the stage.
  No build at 67df3ac has been run.
- Hold in shift mode at FF is +1.4 ps, on the scan-in port path to
  u_regs.timeout[217]; both of its cells are already RVT.
- 422 of the 1,480 SRAM inputs are still reached through a hold buffer in the
  1.0 netlist, against the plan's aim of none (design review, row 8).
- The buffer path of the ECO stage, not used by 1.0, routed again inside one
  session after a check. Since 618e0a6 each route of its check runs in a
  session of its own (release 1.1).
- The mutant survivor stays counted by sign-off (19 of 20 control mutants);
  the proof assumes what the sequencer guarantees about unload starts
  instead of proving it.

Open for release 1.1:

- DRC coverage: the default draw judged 90 of the 450 windows of the 1.1
  GDS, with 0 markers. No further draw and no `make drc_rest` ran on it, so
  360 windows are unjudged.
- No single `make signoff` at 618e0a6 from an empty build folder: the stages
  through fill ran at c1f0e41, whose inputs to them are the same.
- The ECO stage still trims SRAM pair drivers (three swaps to SLVT), because
  routing takes 4 to 9 ps off the offsets that the tree stage sets.
- Func and shift hold at FF are each 0.3 ps worse than in 1.0, and the
  5 ps gap between the ECO stage's measure and sign-off's on scan-in paths is
  not explained.
- The layout picture is still that of 1.0.
- The design review rows that rest on the `RELEASE_DONE` flag of 1.2 are not
  implemented.
