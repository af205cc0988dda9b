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

![Layout of the 2.0 database](runs/jonquil_ccu_layout.png)

Floorplan of the 2.0 database (`make layout_picture`): image SRAMs blue and
mask SRAMs teal in two rows, the PLL and its 5 um keep-out in the northeast
corner, cell density per 2.16 um bin, the debug clock's root, trunk, spine
and ribs, and the pins by interface. The congestion map of global routing is
`runs/jonquil_ccu_congestion.png`.

## Release 2.0

Release 2.0 is a new base on the outline, pins, macro places, clocks and
targets of 1.1, with three RTL changes after the freeze
(doc/specification.rst, section 9.1; design review, rows 30 to 32):

- A hang whose condition rises in the last cycle in which the sequencer is
  `IDLE` joins that freeze and is no longer logged in `TRIG_MISSED`.
- The PLL's control pins follow `CFG` only while its `RESET` pin is high.
- Every drop of lock that the lock filter sees sets `LOCK_LOST`, however
  short.

`ID` reads 0x4A430300. The route_cut stage gives long nets guides around
their pins and routes the nets of new one-net markers again, which the 2.0
routing called for (runs/release_2_0.rst, section 3).

- Build of the figures below: `make eco views NUM_CORES=8 THREADS=8` in
  clone A from an empty build folder, synthesis through detailed routing at
  c369231 and route_cut through the views at 7b949e9 (the later commits of
  the route_cut stage only change that stage's script), then the sign-off
  run with `--record` and `make checks` of the `make signoff` recipe at
  b95a580, whose stage inputs are the same (runs/runs.rst, row 59).
  Verdict: `SIGNOFF PASS jonquil_ccu: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`, and every own check passed.
- DRC windows: the default draw and seeds 51 and 13 of sign-off's drc
  passed and judged 187 of the 450 windows, and `make drc_rest` ran the
  kit's deck on the other 263 with 0 findings beyond the stock classes (28
  ACTIVE.LUP.1 markers beyond the window halo not judged). Its first run,
  with the default draw alone, failed on 11 GATE.S.1 markers in one window,
  a stock class that the default draw had not met; seeds 51 and 13 draw that
  window and passed with them (runs/release_2_0.rst, section 7).
- Release check: `signoff run signoff/jonquil_ccu.toml --release` on that
  database, in clone A at b95a580 with the lock folder beside it: `SIGNOFF
  PASS jonquil_ccu: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults` (row 61).
- Base fingerprint: `flow/base/jonquil_ccu.fingerprint` is now that of the
  2.0 ECO database, written once in clone A and not repeated in a second
  clone.
- To build release 2.0: `git checkout b95a580 && make signoff NUM_CORES=8
  THREADS=8`. On 8 threads of a 15-core machine, synthesis through detailed
  routing took about 50 minutes, route_cut through the views 73 minutes, and
  sign-off with the own checks 23 minutes.

The figures below come from that build unless the run column names another.
The SRAM paths rest on the SRAMs' typical-only timing view, so their slacks
are estimates.

| Target (specification) | Limit | 2.0 measured | Run |
|---|---|---|---|
| Sustained dump throughput | 1000 slices per kcycle | 1000 | sign-off bench (workload) |
| Stop acknowledge to next stop request, pin to pin | at most 4 cycles | 4 | sign-off bench (workload) |
| Cells | sign-off allows 61,500 | 40,900 after synthesis; 47,449 placed with spares, 46,138 without, fill and taps not counted | sign-off size, `make cell_counts` |
| Outline | die area 43,700 to 43,800 um2 | 43,782 um2; 51.90% utilization with spares, 51.52% without | sign-off goals, `make cell_counts` |
| Setup, func, 909 ps, 5% OCV | WNS >= 0 | +14.4 ps SS, +106.9 ps TT, +154.4 ps FF | sign-off slack |
| Hold, func | WNS >= 0 | +21.2 ps SS, +13.4 ps TT, +6.1 ps FF | sign-off slack |
| Setup, shift, 10 ns | WNS >= 0 | +4,698.5 ps SS, +4,792.1 ps TT, +4,789.3 ps FF | sign-off slack |
| Hold, shift | WNS >= 0 | +15.9 ps SS, +7.9 ps TT, +2.9 ps FF | sign-off slack |
| Debug clock insertion from `u_pll/CLKOUT` at SS | 350 ps | 287.7 ps mean, 308.9 ps latest | `make clock_report_final` |
| Skew among registers at SS | 80 ps | 35.6 ps | `make clock_report_final` |
| Port registers from the mean arrival | 45 ps | -8.9 to +11.5 ps; `dbg_clk_out` -6.9 ps | `make clock_report_final`, sign-off clocks |
| SRAM clock ahead of its write registers | 20 to 40 ps | 23.7 to 36.6 ps, after the ECO stage swapped six SRAM pair drivers to SLVT | `make clock_report_final`, ECO log |
| Clock slew, port skew, electrical limits | sign-off's limits | met | sign-off clocks, electrical |
| Static drop, VDD and VSS | 3% | 1.31% and 2.18% | sign-off ir |
| Static drop, VDDA | 2% | 0.56% (3.5 mV) | `checks/vdda_drop.py` |
| SLVT share of cells | at most 25% | 10.32% (4,876 of 47,251) | `checks/vt_share.tcl` |
| Router violations | 0 | 0 | sign-off routing |
| DRC | no class beyond a stock block's | 3 draws passed (187 windows); 0 findings in the other 263 windows | sign-off drc, `make drc_rest` |
| V1 cuts within 23 nm of a pin's own cut | none | 0 over the whole die (141,989 routed V1 cuts) | `make cut_query` |
| LVS | clean | pass | sign-off lvs |
| Crossings, equivalence, gate-level bench | pass | pass, with the lock-loss handshake listed | sign-off crossings, equiv, gatesim |
| Scan chains | 16, balanced, shift through every chain | 16 chains of 503 and 504, 31 lock-up latches, all shift; 138 spare flops unscanned by design | `checks/scan_shift.sh`, `check_routed` |
| Control outputs after reset, four-state | no X | pass | `checks/reset_xcheck.sh` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 99.7% and 99.3% | sign-off coverage |
| Power at SS on the workload | (reported) | 165.3 mW | sign-off power |

`runs/signoff.csv` holds sign-off's record of the 2.0 build.

## Earlier releases

Release 1.0 (build of 95306ce, RTL frozen at 073884b) and release 1.1
(618e0a6, the first base with spare cells and a revision field) were each
signed off with `SIGNOFF PASS` and passed the release check. Their builds,
figures and target tables are in runs/release_1_0.rst (section 7) and
runs/release_1_1.rst (section 9), and sign-off's records in
`runs/release_1_0_signoff.csv` and `runs/release_1_1_signoff.csv`. Both
printed 3 for `stop_ack_to_req_cycles`, counted from the block's pin
register. Counted from pin to pin, as the specification defines the figure
(91c03e7), the same sequencer gives 4. 2.0 supersedes 1.1 as the base for
metal-only changes, and the 1.1 fingerprint stays at 618e0a6.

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

Closed for release 2.0: the three logic faults with their bench cases, the
revision field at 0x4A430300, the stop-acknowledge figure counted at the pins
(4, at the limit), the documents' statements and gaps on the acknowledge
pipeline and the access rules, and, for the 2.0
layout, setup and hold in both modes at every corner, the electrical and
clock checks, routing, DRC in three sign-off draws and the kit deck on every
other window, LVS, the power grid and IR drop on every supply, crossings
with the new lock-loss handshake, equivalence, the gate-level bench,
coverage and mutants, the hand-off views with their checks, and the own
checks. `signoff/pending` has no row.

Still open or thin:

- DRC coverage by sign-off: sign-off's drc judges 90 of the 450 windows of
  10 um in a draw, weighted to the logic bands, and on 1.0 the window lists of
  53 seeds showed that 102 windows, over the SRAM columns and in the die's
  corners, are drawn by no seed. The windows that sign-off did not judge are
  judged by the flow's own `make drc_rest`, which runs the kit's deck on each
  window (1.0: 244 windows, 2.0: 263 windows). Sign-off itself has not judged
  every window of any release, and the item stays open against it.
- 1.1 was not built again this session: its GDS had only the default draw
  (90 of 450 windows) and no `make drc_rest`, and 2.0 supersedes it as the
  base. A rebuild of 618e0a6 from an empty build folder was started and
  stopped in detailed routing to give the memory to the 2.0 build.
- route_cut leaves new one-net markers of the router's check after its third
  round to sign-off (four on 2.0, on M3 of two nets). Sign-off's routing
  check passed, and its seed-51 draw judged both windows with stock markers
  only (runs/release_2_0.rst, sections 3 and 7).
- The ECO stage still trims SRAM pair drivers by threshold swaps, because
  routing takes a few ps off the offsets that the tree stage sets. On 2.0 it swapped six of the ten.
- The 5 ps gap between the ECO stage's hold measure and sign-off's on scan-in
  paths at FF is not explained.
- 2.0 has no second clone rebuilt from an empty build folder, so its
  fingerprint (`flow/base/jonquil_ccu.fingerprint`) has been written once and
  not repeated.
- The metal-only change planned with `RELEASE_DONE` (design review, rows 28
  and 29) is not made; on the 2.0 base it would read `ID` 0x4A430301.
- The control-mutant survivor in `ccu_pack` stays counted by sign-off (19 of
  20); `make proof` shows it equivalent under an assumption about unload
  starts that the sequencer guarantees but the proof does not prove.
- 422 of the 1,480 SRAM inputs were reached through a hold buffer in the 1.0
  netlist, against the plan's aim of none (design review, row 8). They were not counted on 2.0.
