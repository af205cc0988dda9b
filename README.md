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

![Routed block of the second closure run: SRAM pairs in two rows, PLL in the northeast corner](runs/jonquil_ccu_layout.png)

The block is **not signed off**. The latest figures come from the second
closure run: `make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record` in a
clean clone with an empty build folder, started at 27d5271 and continued in
the same clone at 1812b3e and 6457d2b, each time from the ECO stage, whose
script alone had changed (runs/closure.rst, section 10). Every stage before
the ECO ran with the inputs of 27d5271, which are those of 6457d2b, so the
database is the one that `make signoff` builds at 6457d2b. Sign-off read the
ECO database. Its verdict was SIGNOFF FAIL with 23 checks passed. Slack and
electrical failed only because their pending rows no longer had a miss under
them (every item passed), so those rows are removed. Routing (42 markers in
sign-off's routing check) and drc (4 markers in two rules beyond a stock
block's) are open in `signoff/pending`; the closure run, with the earlier ECO
stage, had left 6 routing markers and no drc marker. A second `signoff run`
of the same database, with the pending rows of 665ee80 (the rows of this
commit) and its own output folder, gave SIGNOFF OPEN with 26 checks passed,
routing and drc open. The project's clock report misses the SRAM clock
offset by 0.04 ps on one SRAM.

The RTL is frozen at commit 073884b. The planned size is 41,000 cells, and the
frozen outline is a die of 293.76 x 149.04 um (43,782 um2) and a core of
289.44 x 144.72 um, filled to 48.0% at the floorplan.

The figures below come from the second closure run (database of 6457d2b)
unless the run column names another.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained dump throughput | 1000 slices per kcycle | 1000 | sign-off bench (workload) |
| Stop acknowledge to next stop request | at most 4 cycles | 3 | sign-off bench (workload) |
| Cells | 41,000 planned, sign-off allows 61,500 | 40,762 after synthesis, 45,749 in the ECO database without fill and taps | sign-off size, ECO database |
| Outline | die area 43,700 to 43,800 um2 | 43,782 um2; 51.1% utilization final (cells and macros over the core) | sign-off goals, ECO database |
| Setup, func, 909 ps, 5% OCV | WNS >= 0 | +17.0 ps SS, +108.0 ps TT, +155.1 ps FF | sign-off slack |
| Hold, func | WNS >= 0 | +19.1 ps SS, +11.9 ps TT, +4.9 ps FF | sign-off slack |
| Setup, shift, 10 ns | WNS >= 0 | +4,707.5 ps SS, +4,780.4 ps TT, +4,777.5 ps FF | sign-off slack |
| Hold, shift | WNS >= 0 | +5.4 ps SS, +11.9 ps TT, +4.8 ps FF | sign-off slack |
| Debug clock insertion from `u_pll/CLKOUT` at SS | 350 ps | 288.5 ps mean, 307.1 ps latest | `make clock_report_final` |
| Skew among registers at SS | 80 ps | 37.3 ps | `make clock_report_final` |
| Port registers from the mean arrival | 45 ps | -14.2 to +12.9 ps; `dbg_clk_out` -4.0 ps | `make clock_report_final`, sign-off clocks |
| SRAM clock ahead of its write registers | 20 to 40 ps | **19.96 to 35.4 ps** (image SRAM 9 at 19.96) | `make clock_report_final` |
| Clock slew, port skew | sign-off's limits | met | sign-off clocks |
| Slew, capacitance, fanout, port buffers | Liberty limits | met, every port buffered | sign-off electrical |
| Static drop, VDD and VSS | 3% | 1.24% and 2.19% | sign-off ir |
| Static drop, VDDA | 2% | 0.56% (3.5 mV) | `checks/vdda_drop.py` on sign-off's ir files |
| SLVT share of cells | at most 25% | 11.4% | `checks/vt_share.tcl` |
| Signal layers | M1 to M7 | met | sign-off routing, `check_routed` |
| Router violations | 0 | **42** markers in sign-off's routing check; the router itself reported 0 | sign-off routing |
| DRC | no class beyond a stock block's | **4** markers in M2.S.6 and M4.S.2 | sign-off drc |
| LVS | clean | pass | sign-off lvs |
| Scan chains | 16, balanced, shift through every chain | 16 chains of 503 and 504, 51 lock-up latches, all shift | `checks/scan_shift.sh` |
| Control outputs after reset, four-state | no X | pass | `checks/reset_xcheck.sh` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | pass | sign-off coverage |
| Power at SS on the workload | (reported) | 165.3 mW | sign-off power |

The SRAM paths rest on the SRAMs' typical-only timing view, so their slacks
are estimates. `runs/signoff.csv` holds sign-off's record of the second
closure run.

## Using the repository

The tools that the project needs are those of the ASAP7 OpenROAD-flow-scripts
installation (OpenROAD, Yosys with `read_slang`, KLayout), Verilator, Icarus
Verilog, rumur for the protocol models, and `signoff`, the sign-off command
that judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

The test command, which CI runs, is

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage and
mutants), the flow from synthesis through global placement with the
floorplan and scan check, sign-off's early check of constraints and taps on the
placed database, the four-state reset check and the SLVT share.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global_place`, `place` | flow stages, each saving a database in `build/jonquil_ccu/` |
| `make cts`, `route`, `finish` | clock tree, global and detailed routing, fill, final database and GDS |
| `make eco` | timing and electrical repair on the routed database with an incremental route; its output is what sign-off reads |
| `make views` | hand-off views of the ECO database: GDS, LEF, Liberty at SS, TT and FF (one session each), netlists with and without physical cells, SPEF, standalone SDC of each mode at each corner, PLL views, and their checks |
| `make views_compare` | the models' port slacks against a sign-off run's, as a text table |
| `make signoff` | everything from a clean checkout, then the full sign-off run and the project's own checks (about 4 hours on 8 threads in the second closure run); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the own checks alone: reset four-state, SLVT share, scan shift, clock report, floorplan and scan check, VDDA drop |
| `make model` | the Murphi models of the drain and stop protocol (outside CI) |

`build/` should be a link to a folder outside the checkout. A stage runs
again when the content of its inputs changes; `flow/flow.mk` is an input of
every stage.

## Documents

- `doc/specification.rst`: the plan, floorplan, clocking, power grid, budgets and the frozen outline.
- `doc/interface.rst`: ports, registers and every access rule, the basis of the testbench.
- `doc/design_review.rst`: the review of the plan and of later cases, with the run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs, a record of each run that decided something, and `signoff.csv`, written by `signoff run --record`.

## Open items

Closed: the frozen RTL with its reference model and testbench (both figures
met), coverage and mutants, the logic checks (size, equiv, rtl, structure,
crossings), setup and hold in both modes at every corner, the electrical
limits with a buffer at every port, the clock checks of sign-off (tree, slew
and port skew) and the tree's insertion, skew and port window, LVS, the power
grid, IR drop on every supply, the hand-off views with their checks, and the
own checks of scan shift, four-state reset, SLVT share, floorplan and VDDA
drop.

Open, each in `signoff/pending` (runs/closure.rst, section 10):

- Routing: 42 markers in sign-off's routing check of the ECO database, each
  between two nets. The ECO stage of 6457d2b routes 1,413 nets again (46
  before it added every small net on the cells of a routed net), its router
  reports 0 violations, and its own check beside those nets, run while the
  other nets are held as special wiring, found none of them (it found and
  cleared 2 others). The closure run, with the earlier ECO stage, left 6.
- DRC: 4 markers in M2.S.6 and M4.S.2, rules beyond a stock block's; one
  of them lies at a corner-spacing marker of the routing check. The closure
  run had none.
- SRAM clock offset 19.96 to 35.4 ps against 20 to 40 ps (image SRAM 9). The
  tree stage put that pair at 25.4 to 26.6 ps, and routing moved it down by
  about 5 ps; in the closure run routing had moved another pair up by 5 ps.
- The ECO stage's check round once stopped the router with DRT-0218 on pins
  that lay inside the net's guides; the stage now undoes such a round, and
  the cause is not known.
- One mutant survives, within the bars: bit 0 of the packer's `mask_fill`
  inverted on its hold path, which is taken only in cycles without a mask.
  Within a dump a capture comes every four cycles and gives four slices, so
  a mask arrives in every cycle from the first slice to the last, and each
  dump start clears the count. Only a change of `test_mode` during a dump
  stops the strobes, and the interface allows that only while both resets
  are asserted. By this reasoning no legal stimulus tells the mutant from the
  design; no formal proof of that was run.
