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

![Routed block of the threshold-voltage ECO run: SRAM pairs in two rows, PLL in the northeast corner](runs/jonquil_ccu_layout.png)

The block is **signed off**: `make signoff NUM_CORES=8 THREADS=8
SIGNOFF_FLAGS=--record` at 4730345, in a clean clone with an empty build
folder, gave `SIGNOFF PASS jonquil_ccu: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record`, and every own check passed
(runs/closure.rst, section 11; runs/runs.rst, row 35). A run of the same
commit that reused the second closure run's stages up to the final database
gave the same verdict and the same figures. Lock was not applicable in the
clones because they have no lock folder beside them; `signoff lock` in the
working checkout passes.

The RTL is frozen at commit 073884b. The planned size is 41,000 cells, and the
frozen outline is a die of 293.76 x 149.04 um (43,782 um2) and a core of
289.44 x 144.72 um, filled to 48.0% at the floorplan.

The figures below come from that run (ECO database of 4730345) unless the
run column names another.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained dump throughput | 1000 slices per kcycle | 1000 | sign-off bench (workload) |
| Stop acknowledge to next stop request | at most 4 cycles | 3 | sign-off bench (workload) |
| Cells | 41,000 planned, sign-off allows 61,500 | 40,762 after synthesis, 45,739 placed in the ECO database without fill and taps | sign-off size and placement |
| Outline | die area 43,700 to 43,800 um2 | 43,782 um2; 51.5% utilization final (cells, SRAMs and PLL over the core) | sign-off goals and placement |
| Setup, func, 909 ps, 5% OCV | WNS >= 0 | +13.8 ps SS, +112.6 ps TT, +157.2 ps FF | sign-off slack |
| Hold, func | WNS >= 0 | +16.6 ps SS, +9.3 ps TT, +5.4 ps FF | sign-off slack |
| Setup, shift, 10 ns | WNS >= 0 | +4,706.6 ps SS, +4,781.5 ps TT, +4,778.5 ps FF | sign-off slack |
| Hold, shift | WNS >= 0 | +4.2 ps SS, +7.5 ps TT, +1.7 ps FF | sign-off slack |
| Debug clock insertion from `u_pll/CLKOUT` at SS | 350 ps | 286.4 ps mean, 306.6 ps latest | `make clock_report_final` |
| Skew among registers at SS | 80 ps | 38.0 ps | `make clock_report_final` |
| Port registers from the mean arrival | 45 ps | -13.2 to +13.7 ps; `dbg_clk_out` -5.7 ps | `make clock_report_final`, sign-off clocks |
| SRAM clock ahead of its write registers | 20 to 40 ps | 25.4 to 35.4 ps | `make clock_report_final` |
| Clock slew, port skew | sign-off's limits | met | sign-off clocks |
| Slew, capacitance, fanout, port buffers | Liberty limits | met, every port buffered | sign-off electrical |
| Static drop, VDD and VSS | 3% | 1.23% and 2.19% | sign-off ir |
| Static drop, VDDA | 2% | 0.56% (3.5 mV) | `checks/vdda_drop.py` on sign-off's ir files |
| SLVT share of cells | at most 25% | 11.4% | `checks/vt_share.tcl` |
| Signal layers | M1 to M7 | met | sign-off routing, `check_routed` |
| Router violations | 0 | 0 in sign-off's routing check | sign-off routing |
| DRC | no class beyond a stock block's | 0 markers (258 rules) | sign-off drc |
| LVS | clean | pass | sign-off lvs |
| Scan chains | 16, balanced, shift through every chain | 16 chains of 503 and 504, 51 lock-up latches, all shift | `checks/scan_shift.sh` |
| Control outputs after reset, four-state | no X | pass | `checks/reset_xcheck.sh` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | pass | sign-off coverage |
| Power at SS on the workload | (reported) | 165.3 mW | sign-off power |

The SRAM paths rest on the SRAMs' typical-only timing view, so their slacks
are estimates. `runs/signoff.csv` holds sign-off's record of this run.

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
| `make eco` | repair on the routed database: threshold-voltage swaps first, which move no cell and no wire, and buffers with an incremental route only where swaps fall short; its output is what sign-off reads |
| `make views` | hand-off views of the ECO database: GDS, LEF, Liberty at SS, TT and FF (one session each), netlists with and without physical cells, SPEF, standalone SDC of each mode at each corner, PLL views, and their checks |
| `make views_compare` | the models' port slacks against a sign-off run's, as a text table |
| `make signoff` | everything from a clean checkout, then the full sign-off run and the project's own checks (about 3 hours 10 minutes on 8 threads in the run of 4730345 from an empty build folder); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
and port skew) and the tree's insertion, skew, port window and SRAM clock
offsets, routing and DRC, LVS, the power grid, IR drop on every supply, the
hand-off views with their checks, and the own checks of scan shift,
four-state reset, SLVT share, floorplan and VDDA drop. `signoff/pending` has
no row.

Still open or thin:

- Hold in shift mode at FF is +1.7 ps, on the scan-in port path scan_in[13]
  to u_regs.timeout[217]. Both of its cells are already RVT, so the swaps
  cannot give it more; sign-off reads it 1.8 ps worse than the flow does.
- The tree stage chooses each SRAM pair driver on a measure that mixes the
  scan and debug clocks and both corners (runs/closure.rst, section 11), so
  one pair came out 16.5 to 19.4 ps ahead by the ECO stage's measure and the
  ECO stage moved its driver from LVT to SLVT. The tree stage itself was not
  changed, since that needs a run from the tree on.
- The buffer path of the ECO stage, used only when swaps fall short, routes
  nets again around new cells; on the second closure run it left 42 routing
  and 4 DRC markers, and its check round once stopped the router with
  DRT-0218 for a cause that is not known. It did not run in the signed-off
  run.
- One mutant survives, within the bars: bit 0 of the packer's `mask_fill`
  inverted on its hold path, which is taken only in cycles without a mask.
  Within a dump a capture comes every four cycles and gives four slices, so
  a mask arrives in every cycle from the first slice to the last, and each
  dump start clears the count. Only a change of `test_mode` during a dump
  stops the strobes, and the interface allows that only while both resets
  are asserted. By this reasoning no legal stimulus tells the mutant from the
  design; no formal proof of that was run.
