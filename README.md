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

![Routed layout of run r13](runs/r13.png)

## Status

The block is **signed off**. Run r13 (`runs/r13.rst`) laid out the RTL
on main from a clean checkout to GDS, and its whole sign-off run ends
`SIGNOFF PASS` with 27 checks passed and nothing in `signoff/pending`.
Every own check passes too (`make own-checks`). Run r14
(`runs/r14.rst`) laid out the same RTL and flow with the detailed router
on jemalloc, with run r13's markers per pass, layout picture and
figures: `make signoff` ends `SIGNOFF PASS` with 29 checks passed, and
the own checks pass.

**Release 1.0** stays the latest release: commit 0d99733, RTL 90858af,
hand-off views of run release, not signed off (`runs/release.rst`).
Run r13's views are not released yet.

Timing figures rest on the SRAMs' typical-only Liberty files and are
estimates.

| Target | Limit | Run r13 |
|---|---|---|
| Sustained throughput (workload run) | at least 2.4 values/ns | 2.4010 |
| Capacity (all rx clocks at 1.111 ns) | at least 2.65 values/ns | 2.6991 |
| Bench runs, mutants, coverage | 12 of 12; signoff's bars | pass (mutants 30 of 30 and 18 of 20, lines 99.0%, branches 97.9%) |
| Cells | ceiling 144,000 synthesized, buffers and ties aside | 127,600 (137,750 with them) |
| Die area | 51,310 to 51,325 um2 | 51,317 um2 (284.526 x 180.36 um) |
| SLVT share, final utilization | at most 25%, 70% | 19.78%; 56.55% |
| core_clk insertion, SS / FF | 350 ps | 303.9 / 212.2 ps |
| core_clk skew, SS / FF | 80 ps | 54.8 / 42.7 ps |
| rx_clk insertion, capture-flop skew, SS / FF | 150 ps, 20 ps | at most 119.7 / 69.6 ps; at most 2.0 ps |
| Lane pin window, both modes, SS and FF | met | worst +374.5 ps setup, +243.7 ps hold |
| Global routing overflow | none | none (M2 54.4% used) |
| Detailed routing markers | none | none after 5 passes (1 h 48 min, 47.0 GB; run r14 on jemalloc: 3 h 17 min, 40.9 GB) |
| Setup and hold, both modes, SS and FF (extracted) | met | met (worst setup +26.4 ps at SS, hold +4.9 ps at FF) |
| Shift hold of `scan_en` at every SE pin, FF | met | met (no hold path in mode shift under +4.9 ps at FF) |
| Slew, capacitance, clock slew | limits, 60 ps at TT | no pin over (clock slew 34.1 ps) |
| Supply grid, wells | in one piece, taps within 30 um | passes (taps within 12.4 um) |
| Static IR drop | 2.5% per rail | 1.47% (VDD, 10.3 mV), 1.70% (VSS, 11.9 mV) |
| DRC | no class beyond a stock block's | none beyond a stock block's (the deck ran on 111 of the die's 551 windows) |
| LVS shorts and opens, router's check of the final wires | none | none |
| RTL equivalence | proved | `rtl` and `equiv` pass (59 of 16,652 register next states in `rtl` rest on random runs) |
| Power (bench workload, TT) | none | 135.5 mW (estimate) |
| Whole sign-off run | SIGNOFF PASS | `SIGNOFF PASS`: 27 checks pass |

## RTL freeze

The RTL was frozen at commit 90858af with SLOTS = 3 and laid out up to
run r11. The revision above changes it, each change with a failing
bench check named in its commit, and runs r12 and r13 laid it out. Its
synthesis has 137,750 cells and 25,582 um2 of area (134,000 cells and
25,220 um2 before the revision), 8,707 um2 of it in the 18 SRAMs. The outline
stays as derived in the specification (section Floorplan): die
284.526 x 180.36 um, core 280.206 x 176.04 um from (2.16, 2.16), 1.59:1.
That was 50.9% utilization for run close's synthesized netlist and
53.2% once the scan swap had made every flop a scan flop; run r13's
floorplan reports 54.2%. An RTL change needs a reason from a report, a
review or a failing test, named in its commit. SLOTS = 5 is outside the
range that works (specification, section Sizing).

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

The detailed router runs on jemalloc, from Debian's package
`libjemalloc2`, which `flow/config.mk` preloads for the router and the
ECO's sessions; `flow/route_allocator.tcl` stops routing if it is not
loaded. The router keeps each finished clip's work until its whole batch
of clips is written back, and jemalloc gives that memory back to the
system after each batch. In run r14 detailed routing peaked at 40.9 GB
on 8 threads, with no swap used. On the C library's allocator the same
routing grew to 47.0 GB in run r13, since freed memory stayed with the
process, so a machine of 47 GB could not route the block without swap.
`make route` stops at once with a message when the library is missing
or memory and swap together are under 45 GB. Run r14's stages took
about 4 h 50 min on 8 threads without synthesis, 3 h 17 min of it in detailed
routing, and `make signoff` from the routed database 1 h 19 min.
Routing again the nets of a router's marker (`flow/route_markers.tcl`,
outside the build) and the ECO's reroute (`ECO_REROUTE=1`) start the
detailed router on the whole block, with about as much memory as the
route step.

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
| `make eco` | The scripted ECO on the routed database (`flow/eco.sh`, `flow/eco.tcl`): threshold-voltage swaps, replayed on a fresh read of the routed database (`flow/eco_apply.tcl`); with `ECO_REROUTE=1`, when the margins are not met, also sizing and hold cells, whose nets `flow/eco_route.tcl` routes again in a process of its own, and the figures after it (`flow/eco_after.tcl`) |
| `make eco-trial` | The ECO with its second stage on a copy of the routed database (variant `eco_trial`), asking for 40 ps of setup margin (`ECO_TRIAL_MARGIN`) |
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

`flow/route_markers.tcl` routes again each net that detailed routing
left with a marker, on the routed database. It is outside the build and
ran as a stage of it at commit 1928617 (`runs/r12.rst`).

## Hand-off views

`make handoff` writes the GDS, the final netlist, an abstract LEF, SPEF
at SS and FF, Liberty models and stand-alone SDC for each mode at SS and
FF, and the lane reports: each lane's capture flops against the pin
window in both modes at SS and FF, with capture-flop skew and rx_clk
insertion. Every timing view that involves the SRAMs rests on their
typical-only Liberty files, so its figures are estimates. The platform has one set of extraction rules,
so the FF SPEF is the same extraction as the SS one.

## Open items

`signoff/pending` is empty. What main leaves:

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
- The ECO's second stage (`ECO_REROUTE=1`) ran to the end once, in
  `make eco-trial` on a copy of run r14's routed database with 40 ps of
  setup margin asked (`runs/r14.rst`): 117 cells added, sized or moved, 272
  nets routed again with no marker left, setup from +26.4 to +33.8 ps
  and hold from +4.9 to +8.4 ps after extraction, 6.2 ps short of the
  margin asked. It repairs setup by sizing, pin and threshold swaps and
  hold by hold cells only: on a routed block the resizer builds its
  buffer trees from global routes that reach only part of some nets'
  pins (RSZ-0074), so `repair_design` runs only when slew or
  capacitance misses and would then stop. Its reroute walks the whole
  block and took 1 h 20 min and 40.3 GB. The trial's database was not
  taken through the final stage or sign-off. The first stage
  (threshold-voltage swaps, replayed on the routed database) is in
  `make final`, and found nothing to repair in close2, close3, release,
  r11, r12, r13 or r14. No other ECO script or patch has been written
  for a layout of this RTL.
- Hold was met with +4.9 ps at FF in run r13. A top that times the
  block flat may read hold inside it a few ps worse than the block
  alone, so the integration notes ask for flat hold timing across it.
- The worst static drop, 1.70% on VSS, is at the core_clk buffer of the
  south SRAM row's feed (`clkbuf_core_macro_0`).
- The 706 clock nets that reach registers ran 98% on M2 and M3 in run
  release: the global router keeps only the nets between clock buffers
  to the clock layer range (`runs/release.rst`); not measured again.
- SLOTS works at 3 and 4, not at 5 (specification, section Sizing).
- The cell count is 2.9 times the planned 48,000, under the ceiling.
