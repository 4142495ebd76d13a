# Chipinge-SSCA

Chipinge-SSCA is a spread-spectrum clock tracking analyzer for one channel
of a serial-data oscilloscope, as an ASAP7 block. Four source-synchronous
lanes bring the data's edge timestamps in on their forwarded clocks. The
core merges them back into time order, tracks the recovered clock with a
third-order loop, subtracts the SSC profile that it estimates over 128
segments of the SSC period, and sends one corrected time-interval-error
(TIE) value for every accepted edge on a 128-bit valid/ready stream. An
AHB-Lite slave sets it up and reads its counters and its edge and TIE
records. The core runs at 900 MHz at SS (0.63 V, 100 C) and holds 18 SRAM
macros.

![Routed layout of run r11](runs/r11.png)

## Status

The block is **not signed off**. Main's flow now synthesizes the RTL
with its registers kept as written (no FSM recoding, no merged
registers, small arrays as registers), and sign-off's `rtl` check,
which release 1.0 left open on two `tool:` rows, passes on the
floorplan database of that netlist (`runs/equivalence.rst`). Run r11 is `make signoff` of that netlist
from a clean checkout of commit 3edc44b (`runs/r11.rst`). Its whole sign-off run ends
`SIGNOFF FAIL`: 26 checks pass, and `rtl`, which passed on the
floorplan database of the same netlist (run rtlA), fails on the final
database on 705 of 16,636 registers. It leaves 54 RTL and 28 netlist
registers unpaired, in the edge queue's ring positions and flags, the
repack's settle state and a few sign bits, and the rest read those. It
passes on the database before global placement and fails on the one
after it, whose hook stitches the scan chains. Why the stitching breaks
the pairing is not yet found, so the row in `signoff/pending` is a
miss, not a fault of the command.
Of our own checks, every one passes but the core_clk tree: its skew at
SS is 84.2 ps against the specification's 80 ps, between an SRAM clock
pin (229.3 ps) and the latest register (313.5 ps). Release 1.0's tree
gave 68.2 ps on the netlist before the change. The miss stands in
`signoff/pending` and is the next work, so no new release was declared.

**Release 1.0** stays the latest release: commit 0d99733, RTL frozen at
90858af, hand-off views of run release, not signed off (`runs/release.rst`).

The figures below come from run r11 (flow at 3edc44b, checks and
hand-off at 0f2bc15, which changes no file that the flow reads) and,
for comparison, from run release. Timing figures rest on the SRAMs'
typical-only Liberty files and are estimates.

| Target | Limit | Run r11 | Run release (release 1.0) |
|---|---|---|---|
| Sustained throughput (workload run) | at least 2.4 values/ns | 2.4008 | 2.4008 |
| Capacity (all rx clocks at 1.111 ns) | at least 2.65 values/ns | 2.6983 | 2.6983 |
| Bench runs, mutants, coverage | 12 of 12; signoff's bars | pass | pass |
| Cells | ceiling 144,000 synthesized | 134,000 | 133,032 |
| Die area | 51,310 to 51,325 um2 | 51,317 um2 (284.526 x 180.36 um) | same |
| SLVT share, final utilization | at most 25%, 70% | 17.95%; 55.49% | 17.7%; 55.1% |
| core_clk insertion, SS / FF | 350 ps | 313.5 / 223.0 ps | 301.6 / 217.3 ps |
| core_clk skew, SS / FF | 80 ps | **84.2** / 63.6 ps (fails at SS) | 68.2 / 53.5 ps |
| rx_clk insertion, capture-flop skew, SS / FF | 150 ps, 20 ps | at most 122.1 / 71.3 ps; at most 2.5 ps | at most 121.1 / 69.8 ps; at most 2.4 ps |
| Lane pin window, both modes, SS and FF | met | worst +369.5 ps setup, +241.9 ps hold | +367.7, +247.1 |
| Global routing overflow | none | none (M2 52.3% used) | none (M2 51.7%) |
| Detailed routing markers | none | 0 after 6 passes (2 h 54 min, 46.1 GB) | 0 after 4 iterations (2 h 28 min, 46.3 GB) |
| Setup and hold, both modes, SS and FF (extracted) | met | met (worst setup +19.3 ps, hold +4.1 ps) | met (+30.8 ps, +2.1 ps) |
| Slew, capacitance, clock slew | limits, 60 ps at TT | no pin over | no pin over |
| Supply grid, wells | in one piece, taps within 30 um | passes | passes |
| Static IR drop | 2.5% per rail | 1.45% (VDD, 10.1 mV), 1.66% (VSS, 11.6 mV) | 1.55%, 1.76% |
| DRC | no class beyond a stock block's | none beyond a stock block's (the deck ran on 111 of the die's 551 windows) | the same |
| LVS shorts and opens, router's check of the final wires | none | none | none |
| RTL equivalence | proved | `rtl` fails on 705 of 16,636 registers (passes on the floorplan database, run rtlA); `equiv` passes | `rtl` open on 4,228 of 16,483 (`tool:`); module proof 66 of 66 |
| Power (bench workload, TT) | none | 134.3 mW | 134.1 mW |
| Whole sign-off run | SIGNOFF PASS | `SIGNOFF FAIL`: 26 checks pass, `rtl` fails | `SIGNOFF OPEN`: 27 pass, `rtl` open |

## RTL freeze

The RTL is frozen at commit 90858af with SLOTS = 3. Its synthesis has
134,000 cells and 25,220 um2 of area (run r11; 133,032 cells and 25,077
um2 before the synthesis measures), 8,707 um2 of it in the 18 SRAMs. The outline stays as derived in the specification (section
Floorplan): die 284.526 x 180.36 um, core 280.206 x 176.04 um from
(2.16, 2.16), 1.59:1. That was 50.9% utilization for run close's
synthesized netlist and 53.2% once the scan swap had made every flop a
scan flop. Run r11's floorplan reports 26,563 um2 of cells, 54%.
An RTL change needs a reason from a report, a review or a failing test,
named in its commit. SLOTS = 5 is outside the range that works
(specification, section Sizing).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top module `ssca`, one module a file |
| `sim/` | Our own simulation models of the three SRAM macros |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases` |
| `tests/` | Model unit tests, the generated case files, scan shift, reset and SLOTS runs |
| `constraints/` | SDC for the modes `func` and `shift`, and for the flow |
| `flow/` | ORFS configuration, synthesis wrapper, floorplan generator, grid, scan, clock tree, ECO and hand-off scripts |
| `scripts/` | Placement checks, pin order, and our own checks of the final database |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, design review, integration notes and pin order |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (version 1.6d) installed on the
machine, which is the project's sign-off: only `SIGNOFF PASS` signs the
block off. It also uses OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3.11 and, for
`make own-checks`, Icarus Verilog 13 (the four-state reset simulation
needs its handling of the cells' timing-check signals).

Detailed routing of the whole block peaked at 46.3 GB on 8 threads in
run release (46.1 GB in r11 and close3, 45.6 GB in run close, 44 GB on
10 threads in run base). The memory grows with the routed share of the first
iteration, not with the thread count. A machine of 47 GB therefore needs
swap besides: `make route` stops at once with a message when memory and
swap together are under 56 GB. We added a 32 GB swap file outside the
checkout for it; it was empty each time we looked during the routing of
close2, close3, release and r11. On such a machine `make signoff` from a
clean checkout took 4 h 46 min (run release), 3 h 52 min of it to the GDS;
run r11 took 4 h 30 min to the GDS.
The ECO's second stage (`ECO_REROUTE=1`) needs as much memory again,
since the router's first iteration walks the whole block.

## Commands

The test command, which CI runs on every landing:

    signoff run signoff/ssca.toml --only lock,design,bench,mutants,coverage

It is also `make test`. Other targets:

| Target | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place` | Flow stages (ORFS, results in `build/flow`) |
| `make check-place` | Placement, then the constraint and floorplan checks |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `route` | Clock tree and routing |
| `make eco` | The scripted ECO on the routed database (`flow/eco.tcl`): threshold-voltage swaps, replayed on a fresh read of the routed database (`flow/eco_apply.tcl`); with `ECO_REROUTE=1` also cells added and moved, with a local reroute |
| `make final` | The final database with GDS, from the ECO's result |
| `make signoff` | The whole flow to GDS, `signoff run` whole with our own checks beside it; fails if any fails |
| `make own-checks` | Our own checks on the final database (below) |
| `make handoff` | Hand-off views of the final database in `build/handoff` |

`build/` is a link to a folder outside the checkout, made by hand, so
that a clean checkout starts empty.

Our own checks cover what `signoff` does not measure: core_clk insertion
and skew (`scripts/own/clock_tree.tcl`), each lane's 24 capture flops
against the pin window in both modes at SS and FF with capture skew and
rx_clk insertion (`lane_capture.tcl`, `lane_table.py`), the rows and
pins of the final database (`check_floorplan.py`), SLVT share and
utilization (`cell_usage.py`), a scan shift through all 16 chains
(`tests/scan_shift`) and a four-state reset simulation
(`tests/reset_sim`).

## Hand-off views

`make handoff` writes the GDS, the final netlist, an abstract LEF, SPEF
at SS and FF, Liberty models and stand-alone SDC for each mode at SS and
FF, and the lane reports: each lane's capture flops against the pin
window in both modes at SS and FF, with capture-flop skew and rx_clk
insertion. Every timing view that involves the SRAMs rests on their
typical-only Liberty files, so its figures are estimates. The platform has one set of extraction rules,
so the FF SPEF is the same extraction as the SS one.

## Open items

Each open item stands in `signoff/pending` with its figure. What main
leaves after run r11:

- Sign-off's `rtl` check fails on run r11's final database (705 of
  16,636 registers, above). It breaks at the scan stitching after
  global placement (`runs/r11.rst`); the next step is to find why.
- core_clk skew at SS is 84.2 ps against 80 ps (own check `clock_tree`),
  from an SRAM clock pin at 229.3 ps to a register at 313.5 ps. The new
  netlist's tree was not tuned yet. Setup and hold pass at sign-off with
  it.
- The ECO's second stage (cells added and moved, local reroute) has not
  been seen to finish: the router's incremental mode costs a pass over
  the whole block. Its first stage (threshold-voltage swaps, replayed on
  the routed database) is in `make final` and found nothing to repair in
  close2, close3, release or r11.
- Hold is met with +4.1 ps at FF in run r11 (+2.1 ps in release 1.0).
  A top that times the block flat may read hold inside it a few ps
  worse than the block alone, so the integration notes ask for flat hold
  timing across it.
- The worst static drop lies in the pin channels of the south row,
  where the macros' M7 straps do not reach.
- The 706 clock nets that reach registers run 98% on M2 and M3 in run
  release: the global router keeps only the nets between clock buffers
  to the clock layer range (`runs/release.rst`). Insertion and clock
  slew pass, so it is left as it is.
- A few notes in the integration notes still name run base (the first
  full pass), where a figure was not measured again. The integration
  notes carry release 1.0's figures, since run r11 is not a release.
- SLOTS works at 3 and 4, not at 5 (specification, section Sizing).
- The cell count is 2.8 times the planned 48,000, under the ceiling.
