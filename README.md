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

![Routed block: SRAM pairs in two rows, PLL in the northeast corner](runs/jonquil_ccu_layout.png)

The block is **not signed off**. One full `make signoff` has run from a clean
checkout to GDS and through the whole sign-off command in both modes at SS, TT
and FF (runs/signoff_first.rst). Its verdict was SIGNOFF FAIL: 20 checks
passed, and slack (shift-mode hold), electrical, clocks (the lock filter's
clock slew), drc (the 16 um bump pads on M9 and the trunk rule on M4) and
record failed. A second run of the same database with `--record` wrote
`runs/signoff.csv`, sign-off's record of the main figures, and gave 23
passes with the same four misses. Each miss is in `signoff/pending` with its figure and cause. The ECO
stage on the routed database has not completed.

The RTL is frozen at commit 073884b. The frozen outline is a die of 293.76 x
149.04 um and a core of 289.44 x 144.72 um, which the synthesis of that RTL
(20,103 um2 of instances with the SRAMs and the PLL) fills to 48.0% at the
floorplan. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test.

The figures below come from that `make signoff` (stages with the inputs of
e82e262, own checks at a74ee5c, clock report at d0a0972) unless the run
column names another.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained dump throughput | 1000 slices per kcycle | 1000 | sign-off bench (workload) |
| Stop acknowledge to next stop request | at most 4 cycles | 3 | sign-off bench (workload) |
| Cells | about 50,000 | 40,762 after synthesis, 43,062 placed | sign-off size, placement |
| Outline | about 2:1, long side south, 48% | die 293.76 x 149.04 um, core 289.44 x 144.72 um, 48.0% at the floorplan, 51.0% final | `make floorplan`, sign-off placement |
| Setup, func, 909 ps, 5% OCV | WNS >= 0 | +0.9 ps SS, +98.3 ps TT, +151.5 ps FF | sign-off slack |
| Hold, func | WNS >= 0 | +11.6 ps SS, +3.5 ps TT, **-7.4 ps FF** (5 port registers) | sign-off slack |
| Setup, shift, 10 ns | WNS >= 0 | +4,439 ps SS | sign-off slack |
| Hold, shift | WNS >= 0 | **-323 ps SS, -276 ps TT, -251 ps FF** | sign-off slack |
| Debug clock insertion from `u_pll/CLKOUT` at SS | 350 ps | 307.9 ps | `make clock_report_final` |
| Skew among registers at SS | 80 ps | 31.4 ps | `make clock_report_final` |
| Port registers from the mean arrival | 45 ps | -9.2 to +14.5 ps; `dbg_clk_out` 0.4 ps; sign-off port skew 14.7 ps | `make clock_report_final`, sign-off clocks |
| SRAM clock ahead of its write registers | 20 to 40 ps | **19.0 to 40.2 ps** | `make clock_report_final` |
| Lock filter clock slew | 60 ps (sign-off) | **383 ps** | sign-off clocks |
| Static drop, VDD and VSS | 3% | 1.26% and 2.20% | sign-off ir |
| Static drop, VDDA | 2% | 0.50% (3.2 mV) | `checks/vdda_drop.py` on sign-off's ir files |
| SLVT share of cells | at most 25% | 11.9% | `checks/vt_share.tcl` |
| Signal layers | M1 to M7 | met: sign-off routing, `check_routed` | sign-off routing |
| Router violations | 0 | 0 | sign-off routing |
| DRC | no class beyond a stock block's | **M4.W.3 (4), M9.W.5 (19)** | sign-off drc |
| LVS | clean | pass | sign-off lvs |
| Scan chains | 16, balanced, shift through every chain | 16 chains of 503 and 504, 25 lock-up latches, all shift | `checks/scan_shift.sh` |
| Control outputs after reset, four-state | no X | pass | `checks/reset_xcheck.sh` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 99.7% and 99.3% | sign-off coverage |
| Power at SS on the workload | (reported) | 165.5 mW | sign-off power |

The SRAM paths rest on the SRAMs' typical-only timing view, so their slacks
are estimates.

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
| `make eco` | timing and placement repair on the routed database (not completing yet) |
| `make views` | hand-off views of the final database: GDS, LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout, then the full sign-off run and the project's own checks (about 3.5 hours on 8 threads) |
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
met), coverage and mutants, the logic checks of sign-off on the final
database (size, equiv, rtl, structure, crossings), the flow to a routed,
filled and streamed database with no router violation, LVS, the power grid,
IR drop on every supply, the clock tree's insertion, skew and port window, and
the own checks of scan shift, four-state reset, SLVT share, utilization and
VDDA drop.

Open, each in `signoff/pending`:

- Hold in shift mode and removal of `ccu_rst_n` in shift mode. The flow's SDC
  holds `scan_en` and `test_mode` by case analysis, so no stage repairs shift
  paths between clock trees. The next flow run must repair with both modes.
- Slew on the asynchronous set and reset nets behind the test muxes (up to
  0.73 ns), and 45 ports without an input or output buffer.
- The lock filter, placed 230 um from the PLL: clock slew of 383 ps and a 55 fF
  load on `u_pll/CLKOUT`. It needs a placement region by the PLL.
- DRC: the trunk rule's doubled M4 width (M4.W.3) and the 16 um bump pads on
  M9 (M9.W.5, 2 um maximum width).
- Func hold at FF (-7.4 ps on five port registers), left for the ECO stage,
  whose incremental route has not completed.
- SRAM clock offset 19.0 to 40.2 ps against 20 to 40 ps.
- The locked `cells = 100000`, which sign-off reads as the planned size and so
  allows 150,000 cells against the specification's about 50,000.
- One mutant survives (`mask_fill` in the packer, whose hold path is taken only
  between dumps and is cleared at every dump start), within the bars.
