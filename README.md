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

![Routed layout of release 1.0 (run release)](runs/close3.png)

## Status

**Release 1.0** is commit 0d99733, with the RTL frozen at 90858af. It is
**not signed off**: the whole sign-off run of the release ends
`SIGNOFF OPEN`, because sign-off's `rtl` check stays open on its two
rows in `signoff/pending`, which are faults of the command (`tool:`,
below), with `scripts/own/rtl_equiv.py` standing in. Every other check
passes: placement, the supply grid, drc, lvs, routing, setup and hold in
both modes at SS and FF, slew, capacitance, clock slew, static drop,
power, gate-level simulation, equivalence and crossings, as well as every
own check. `signoff run --release` was not run, since an item is open.

The figures below come from run release: `make signoff` from a clean
checkout of 0d99733, with an empty `build/`, in 4 h 46 min on 8 threads
(`runs/release.rst`), then `make handoff` on its final database. Every
database of that run is byte for byte the one of run close3, which was
made stage by stage from the same synthesized netlist (`runs/close3.rst`),
so close3's records of its stages hold for the release. The commits after
0d99733 add the run's records and documents, a report script
(`scripts/wire_layers.py`, which `make` does not run) and the new header
line of `doc/pin_order.csv`; no other file that `make` reads changed. Timing
figures rest on the SRAMs' typical-only Liberty files and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (workload run) | at least 2.4 values/ns | 2.4008 | bench, `test=workload` |
| Capacity (all rx clocks at 1.111 ns) | at least 2.65 values/ns | 2.6983 | bench, `test=capacity` |
| Bench runs passing | 12 of 12 | 12 of 12 | whole sign-off run, run release |
| Mutants caught | signoff's bars | passed; 2 survivors, equivalent at the interface (`tb/README.rst`) | whole sign-off run, run release |
| Line and branch coverage | signoff's bars | passed | whole sign-off run, run release |
| Cells | ceiling 144,000 synthesized | 133,032 at SLOTS = 3 | run release, synthesis (the same netlist as runs close and close3) |
| Die area | 51,310 to 51,325 um2 | 51,317 um2 (284.526 x 180.36 um) | frozen outline |
| SLVT share, final utilization | at most 25%, 70% | 17.7%; 55.1% | run release, own checks |
| core_clk insertion and skew, SS / FF | 350 ps, 80 ps | 301.6 / 217.3 ps, 68.2 / 53.5 ps | run release, routed, own checks |
| rx_clk insertion and capture-flop skew, SS / FF | 150 ps, 20 ps | at most 121.1 / 69.8 ps; capture skew at most 2.4 ps | run release, own checks |
| Lane pin window, both modes, SS and FF | met | worst +367.7 ps setup, +247.1 ps hold | run release, own checks |
| Global routing overflow | none | none (M2 51.7% used) | run release, global route |
| Detailed routing markers | none | 0 after 4 iterations (2 h 28 min, 46.3 GB) | run release |
| Setup and hold, both modes, SS and FF (extracted) | met | met (worst setup +30.8 ps, hold +2.1 ps) | whole sign-off run, run release |
| Slew, capacitance | limits | no pin over | whole sign-off run, run release |
| Clock slew at TT | 60 ps | no pin over | whole sign-off run, run release |
| Supply grid, wells | in one piece, taps within 30 um | passes | whole sign-off run, run release |
| Static IR drop | 2.5% per rail | 1.55% (VDD, 10.9 mV), 1.76% (VSS, 12.3 mV) | whole sign-off run, run release |
| DRC | no class beyond a stock block's | none beyond a stock block's (the deck ran on 111 of the die's 551 windows) | whole sign-off run, run release |
| LVS shorts and opens | none | none | whole sign-off run, run release |
| Router's check of the final wires | no marker, no short or open | none | whole sign-off run, run release |
| RTL equivalence | proved | `rtl` fails on unpaired registers (a fault of the command); `equiv` passes; module equivalence 66 of 66 | whole sign-off run, run release; `scripts/own/rtl_equiv.py` |
| Power (bench workload, TT) | none | 134.1 mW | whole sign-off run, run release |
| Whole sign-off run | SIGNOFF PASS | `SIGNOFF OPEN`: 27 checks pass; `rtl` open on its two `tool:` rows | run release, `runs/release.rst` |

## RTL freeze

The RTL is frozen at commit 90858af with SLOTS = 3. Its synthesis has
133,032 cells and 25,077 um2 of area (run close), 8,707 um2 of it in the
18 SRAMs. The outline stays as derived in the specification (section
Floorplan): die 284.526 x 180.36 um, core 280.206 x 176.04 um from
(2.16, 2.16), 1.59:1. That is 50.9% utilization for the synthesized
netlist and 53.2% once the scan swap has made every flop a scan flop.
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
run release (46.1 GB in close3, 45.6 GB in run close, 44 GB on 10 threads
in run base). The memory grows with the routed share of the first
iteration, not with the thread count. A machine of 47 GB therefore needs
swap besides: `make route` stops at once with a message when memory and
swap together are under 56 GB. We added a 32 GB swap file outside the
checkout for it; it was empty each time we looked during the routing of
close2, close3 and release. On such a machine `make signoff` from a
clean checkout took 4 h 46 min (run release), 3 h 52 min of it to the GDS.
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
(`tests/scan_shift`), a four-state reset simulation (`tests/reset_sim`)
and, standing in for the part of sign-off's `rtl` check that cannot pair
registers, a module-level equivalence of the RTL and the synthesized
netlist (`scripts/own/rtl_equiv.py`).

## Hand-off views

`make handoff` writes the GDS, the final netlist, an abstract LEF, SPEF
at SS and FF, Liberty models and stand-alone SDC for each mode at SS and
FF. Every timing view rests on the SRAMs' typical-only Liberty files, so
its figures are estimates. The platform has one set of extraction rules,
so the FF SPEF is the same extraction as the SS one.

## Open items

Each open sign-off item stands in `signoff/pending` with its figure.
What release 1.0 leaves:

- Sign-off's `rtl` check reports registers that it cannot pair as
  differing (4,228 of 16,483); the rows say so (`tool:`), and
  `scripts/own/rtl_equiv.py` stands in (66 of 66 modules proved in run
  release). Tried again with signoff 1.6d, on close3 alone and in the
  release's whole run, with the same result.
- The ECO's second stage (cells added and moved, local reroute) has not
  been seen to finish: the router's incremental mode costs a pass over
  the whole block. Its first stage (threshold-voltage swaps, replayed on
  the routed database) is in `make final` and found nothing to repair in
  close2, close3 or release.
- Hold is met with +2.1 ps at FF (both modes). A top that times the
  block flat may read hold inside it a few ps worse than the block
  alone, so the integration notes ask for flat hold timing across it.
- The worst static drop lies in the pin channels of the south row
  (1.76% on VSS), where the macros' M7 straps do not reach.
- The 706 clock nets that reach registers run 98% on M2 and M3: the
  global router keeps only the nets between clock buffers (92% on M6 and
  M7) to the clock layer range (`runs/release.rst`). Insertion, skew and
  clock slew pass, so it is left as it is.
- The hand-off views carry the run name `base`, the flow variant of the
  clean checkout; `runs/release.rst` names them. A few notes in the
  integration notes still name run base (the first full pass), where a
  figure was not measured again.
- SLOTS works at 3 and 4, not at 5 (specification, section Sizing).
- The cell count is 2.8 times the planned 48,000, under the ceiling.
