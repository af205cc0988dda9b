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

![Routed block of the closure run: SRAM pairs in two rows, PLL in the northeast corner](runs/jonquil_ccu_layout.png)

This is release 1.0 of the block, and the block is **not signed off**. The
release comes from the closure run: `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout with an empty build folder, started at c5e1d64 and
continued in the same clone at a3ddc0a after two fixes: the ECO script,
updated before the ECO stage ran, and the abstract check, which had stopped
the build at the views. The ECO stage and the views then ran again, so every
stage ran with the inputs of a3ddc0a (runs/closure.rst). Sign-off read the ECO database. Its
verdict was SIGNOFF FAIL with 22 checks passed: slack (hold in shift mode at
FF, -5.1 ps) and electrical (two tie nets) were open under their pending rows,
routing failed on six corner-spacing markers, and drc and clocks failed only
because their pending rows no longer had a miss under them, so those rows are
now removed. With the pending list of this commit the open items are slack,
electrical and routing, and the project's clock report misses the SRAM clock
offset by 1.7 ps. Each miss is in `signoff/pending` with its figure and cause.
A separate `signoff run --release` of the same database (own output folder,
with the pending list of a3ddc0a) gave SIGNOFF FAIL with 23 passed, record
among them: routing, slack and electrical failed as open items under the
release bars, and drc and clocks again on their stale pending rows.

The RTL is frozen at commit 073884b. The planned size is 41,000 cells, and the
frozen outline is a die of 293.76 x 149.04 um (43,782 um2) and a core of
289.44 x 144.72 um, filled to 48.0% at the floorplan.

The figures below come from the closure run (commit a3ddc0a) unless the run
column names another.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained dump throughput | 1000 slices per kcycle | 1000 | sign-off bench (workload) |
| Stop acknowledge to next stop request | at most 4 cycles | 3 | sign-off bench (workload) |
| Cells | 41,000 planned, sign-off allows 61,500 | 40,762 after synthesis, 45,726 placed (36,521 without buffers and ties) | sign-off size, placement |
| Outline | die area 43,700 to 43,800 um2 | 43,782 um2; 51.5% utilization final | sign-off goals, placement |
| Setup, func, 909 ps, 5% OCV | WNS >= 0 | +27.9 ps SS, +111.1 ps TT, +155.6 ps FF | sign-off slack |
| Hold, func | WNS >= 0 | +13.6 ps SS, +7.6 ps TT, +4.1 ps FF | sign-off slack |
| Setup, shift, 10 ns | WNS >= 0 | +4,685 ps SS, +4,797 ps TT, +4,793 ps FF | sign-off slack |
| Hold, shift | WNS >= 0 | +4.1 ps SS, +6.0 ps TT, **-5.1 ps FF** (7 endpoints) | sign-off slack |
| Debug clock insertion from `u_pll/CLKOUT` at SS | 350 ps | 300.7 ps | `make clock_report_final` |
| Skew among registers at SS | 80 ps | 31.7 ps | `make clock_report_final` |
| Port registers from the mean arrival | 45 ps | -12.1 to +13.2 ps; `dbg_clk_out` -3.7 ps; sign-off port skew 13.5 ps | `make clock_report_final`, sign-off clocks |
| SRAM clock ahead of its write registers | 20 to 40 ps | **27.1 to 41.7 ps** | `make clock_report_final` |
| Clock slew | 60 ps (sign-off) | 26.4 ps | sign-off clocks |
| Slew, capacitance, fanout, port buffers | Liberty limits | **2 pins at 0.52 ns** (lock filter set pins), every port buffered | sign-off electrical |
| Static drop, VDD and VSS | 3% | 1.23% and 2.19% | sign-off ir |
| Static drop, VDDA | 2% | 0.56% (3.5 mV) | `checks/vdda_drop.py` on sign-off's ir files |
| SLVT share of cells | at most 25% | 11.4% | `checks/vt_share.tcl` |
| Signal layers | M1 to M7 | met | sign-off routing, `check_routed` |
| Router violations | 0 | **6** corner-spacing markers in sign-off's check | sign-off routing |
| DRC | no class beyond a stock block's | met | sign-off drc |
| LVS | clean | pass | sign-off lvs |
| Scan chains | 16, balanced, shift through every chain | 16 chains of 503 and 504, 51 lock-up latches, all shift | `checks/scan_shift.sh` |
| Control outputs after reset, four-state | no X | pass | `checks/reset_xcheck.sh` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 99.7% and 99.3% | sign-off coverage |
| Power at SS on the workload | (reported) | 165.3 mW | sign-off power |

The SRAM paths rest on the SRAMs' typical-only timing view, so their slacks
are estimates. `runs/signoff.csv` holds sign-off's record of the closure run.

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
| `make signoff` | everything from a clean checkout, then the full sign-off run and the project's own checks (about 3.5 hours on 8 threads); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
crossings), setup in both modes at every corner, hold in functional mode at
every corner and in shift mode at SS and TT, the clock checks of sign-off
(tree, slew and port skew) and the tree's insertion, skew and port window,
DRC and LVS, the power grid, IR drop on every supply, the ECO stage, the
hand-off views with their checks, and the own checks of scan shift,
four-state reset, SLVT share, floorplan and VDDA drop.

Open, each in `signoff/pending`:

- Hold in shift mode at FF, -5.1 ps on seven endpoints at the pin registers
  of the domain acknowledges. Their clock arrives about 50 ps after the
  register that carries the mean scan_clk arrival, and the ECO stage kept
  10 ps of functional setup on those paths, so it added no more delay.
- Slew of 0.52 and 0.42 ns on the set pins of two lock filter registers. The
  registers are moved into their fence after global placement, and their tie
  cells stay where the placer had put them.
- Six corner-spacing markers on M2 and M4 in sign-off's routing check of the
  ECO database, most likely where its incremental route ran beside held nets.
  The router reported none.
- SRAM clock offset 27.1 to 41.7 ps against 20 to 40 ps (image SRAMs 4 and 6).
  The tree stage placed the pairs at 28.1 to 36.2 ps on estimated wires, and
  routing moved one pair by up to 5 ps.
- One mutant survives (`mask_fill` in the packer, whose hold path is taken only
  between dumps and is cleared at every dump start), within the bars.
- A weakness of the flow, not a sign-off miss: the port buffer of an output
  port whose net also feeds logic drives that logic too, which put a BUFx2 in
  a CRC path (-61 ps at global route, repaired by sizing).
