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

The block is **not signed off**, and the RTL on main has not been laid
out yet. Main holds a revision of the RTL, the constraints and the flow
that mends cases in which the block lost or refused edges, failed to
lock or fitted its first profile over the loop's pull-in
(`doc/design_review.rst`, section Revision after layout):

- A joined lane leaves the merge on its second empty core cycle, and the
  record that a stopped lane held in its pin flops is dropped, so a lane
  three windows ahead loses nothing when another stops and any stop
  length is safe.
- A restart no longer stalls batch issue, the segment division takes at
  most 6 cycles, and a batch is no longer closed before the last window
  emitted for it has arrived.
- `FREQ_INIT` resets to the centre of a 0.5% down-spread from 4.8 Gb/s,
  inside the loop's derived pull-in range, and the span of a restart is
  not fitted.
- In shift, hold of `scan_en` into the `rx_clkN` and `hclk` flops is
  checked again, and the flow's crossing hold waivers name clocks, since
  the scan swap emptied the pin lists into a waiver of every hold path
  from core_clk.
- The core_clk tree hangs the SRAM clock buffers one level lower
  (`runs/tree_sram.rst`), for the 4 ps of skew that run r11 missed.

The bench, its mutants and its coverage pass on the revision, with a
check for every mended case that fails on the RTL before it. Trial runs
of the revision through the tree and global routing (`runs/revision_trial.rst`)
show no overflow and +38 ps of setup after global routing, once the
segment tracker's room after a jump was registered. Sign-off's
`rtl` check now stands as a `tool:` row: it fails only once the scan
chains are stitched, and passes on the same database with every scan
input back on D (`runs/rtl_stitch.rst`), which `make own-checks` runs in
its place.

**Release 1.0** stays the latest release: commit 0d99733, RTL 90858af,
hand-off views of run release, not signed off (`runs/release.rst`). Run
r11 is the latest layout, of the RTL before this revision with the
synthesis measures of `runs/equivalence.rst` (`runs/r11.rst`).

The layout figures below are run r11's and belong to the RTL before the
revision. Timing figures rest on the SRAMs' typical-only Liberty files
and are estimates.

| Target | Limit | Revised RTL (main) | Run r11 (RTL before the revision) |
|---|---|---|---|
| Sustained throughput (workload run) | at least 2.4 values/ns | 2.4010 | 2.4008 |
| Capacity (all rx clocks at 1.111 ns) | at least 2.65 values/ns | 2.6991 | 2.6983 |
| Bench runs, mutants, coverage | 12 of 12; signoff's bars | pass (mutants 30 of 30 and 18 of 20, lines 99.0%, branches 98.0%) | pass |
| Cells | ceiling 144,000 synthesized | 137,749 (run rev3) | 134,000 |
| Die area | 51,310 to 51,325 um2 | not laid out | 51,317 um2 (284.526 x 180.36 um) |
| SLVT share, final utilization | at most 25%, 70% | not laid out | 17.95%; 55.49% |
| core_clk insertion, SS / FF | 350 ps | not laid out | 313.5 / 223.0 ps |
| core_clk skew, SS / FF | 80 ps | not laid out (48.6 / 39.8 ps at the tree, run skewR) | **84.2** / 63.6 ps (fails at SS) |
| rx_clk insertion, capture-flop skew, SS / FF | 150 ps, 20 ps | not laid out | at most 122.1 / 71.3 ps; at most 2.5 ps |
| Lane pin window, both modes, SS and FF | met | not laid out | worst +369.5 ps setup, +241.9 ps hold |
| Global routing overflow | none | not laid out | none (M2 52.3% used) |
| Detailed routing markers | none | not laid out | 0 after 6 passes (2 h 54 min, 46.1 GB) |
| Setup and hold, both modes, SS and FF (extracted) | met | not laid out | met (worst setup +19.3 ps, hold +4.1 ps) |
| Slew, capacitance, clock slew | limits, 60 ps at TT | not laid out | no pin over |
| Supply grid, wells | in one piece, taps within 30 um | not laid out | passes |
| Static IR drop | 2.5% per rail | not laid out | 1.45% (VDD, 10.1 mV), 1.66% (VSS, 11.6 mV) |
| DRC | no class beyond a stock block's | not laid out | none beyond a stock block's (the deck ran on 111 of the die's 551 windows) |
| LVS shorts and opens, router's check of the final wires | none | not laid out | none |
| RTL equivalence | proved | not laid out | `rtl` fails on 705 of 16,636 registers, a fault of the command (`runs/rtl_stitch.rst`); `equiv` passes |
| Power (bench workload, TT) | none | not laid out | 134.3 mW |
| Whole sign-off run | SIGNOFF PASS | not run | `SIGNOFF FAIL`: 26 checks pass, `rtl` fails |

## RTL freeze

The RTL was frozen at commit 90858af with SLOTS = 3 and laid out up to
run r11. The revision above changes it, each change with a failing
bench check named in its commit. Its synthesis has 137,749 cells and
25,577 um2 of area (run rev3; 134,000 cells and 25,220 um2 before the
revision), 8,707 um2 of it in the 18 SRAMs. The
outline stays as derived in the specification (section Floorplan): die
284.526 x 180.36 um, core 280.206 x 176.04 um from (2.16, 2.16), 1.59:1.
That was 50.9% utilization for run close's synthesized netlist and
53.2% once the scan swap had made every flop a scan flop. Run r11's
floorplan reports 26,563 um2 of cells, 54%. An RTL change needs a reason
from a report, a review or a failing test, named in its commit. SLOTS =
5 is outside the range that works (specification, section Sizing).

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
(`tests/reset_sim`). In place of sign-off's `rtl` check, which pairs
registers wrongly once the chains are stitched, they also run that check
on a copy of the final database with every scan input back on D
(`scan_unstitch.tcl`, `rtl_result.py`).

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
leaves:

- The revised RTL is not laid out. The next work is `make signoff` from
  a clean checkout, with the tree of `runs/tree_sram.rst`; shift hold of
  `scan_en` into the `rx_clkN` and `hclk` flops is measured there first.
- Sign-off's `rtl` check pairs registers wrongly once the scan chains
  are stitched (706 of 16,636 registers on a stitched placement, 705 on
  run r11's final database), though only SI pins change, which no flop
  reads with `scan_en` low. The same database with every SI pin back on
  D passes (`runs/rtl_stitch.rst`). The row is a `tool:` row, and
  `make own-checks` runs the check on such a copy of the final database
  (`scripts/own/scan_unstitch.tcl`, `scripts/own/rtl_result.py`).
- core_clk skew at SS was 84.2 ps against 80 ps in run r11 (own check
  `clock_tree`). The SRAM feed is moved down a level, which gives 48.6
  ps at the tree; the routed figure is not measured yet.
- The lane offset across a restart holds three windows at any phase
  only at 900 MHz, with no margin (specification, Merge and acceptance;
  integration notes, Lowest core clock). A lane that lags the others by
  more than about half a window loses up to its lag plus one window
  after a stop (interface, Lane states).
- The edge queue still refuses a window if a segment division of four
  digits, or a second division before the backlog has drained, meets a
  full-rate burst. Both need window skips of the sampler in quick
  succession (specification, Sizing, Edge queue). The estimator can
  still be busy at a span end after an edge gap of nearly a span, so
  that profile applies a span late.
- The loop's pull-in range is 0.40% at 0.4 transitions a UI and SLOTS =
  3, so the reset `FREQ_INIT` at the centre of a 0.5% spread leaves
  0.15% of margin, less with sparser data or SLOTS = 4
  (`runs/loop_lock.rst`).
- The ECO's second stage (cells added and moved, local reroute) has not
  been seen to finish: the router's incremental mode costs a pass over
  the whole block. Its first stage (threshold-voltage swaps, replayed on
  the routed database) is in `make final` and found nothing to repair in
  close2, close3, release or r11.
- Hold was met with +4.1 ps at FF in run r11. A top that times the
  block flat may read hold inside it a few ps worse than the block
  alone, so the integration notes ask for flat hold timing across it.
- The worst static drop lies in the pin channels of the south row,
  where the macros' M7 straps do not reach.
- The 706 clock nets that reach registers ran 98% on M2 and M3 in run
  release: the global router keeps only the nets between clock buffers
  to the clock layer range (`runs/release.rst`).
- The integration notes carry release 1.0's layout figures, and a few
  still name run base, where a figure was not measured again.
- SLOTS works at 3 and 4, not at 5 (specification, section Sizing).
- The cell count is 2.9 times the planned 48,000, under the ceiling.
