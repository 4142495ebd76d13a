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

![Routed layout of run close](runs/close.png)

## Status

The RTL, the reference model, the testbench and the flow to a routed,
streamed layout are in place at full size, with hand-off views and
integration notes. The block is **not signed off** and is not released:
`signoff run` whole on run close gave SIGNOFF FAIL: 19 checks pass, `grid` failed only on its two pending rows (the grid is now in one piece, so they are removed), `routing`, `drc` and `lvs` failed on the routing markers that are now listed, and `rtl`, `ir`, `slack`, `clocks` and `electrical` are open. Every miss is in
`signoff/pending` with its figure and cause, and the largest are listed
under Open items. The figures below come from run close (RTL 90858af),
made stage by stage with the `make` targets of flow commit 750ff6a up to
detailed routing and with the final stage as `make final` runs it now,
without the ECO; `runs/closure.rst` records it. A clean-checkout `make signoff` of the release commit has not been
run. Timing figures rest on the SRAMs' typical-only Liberty files and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (workload run) | at least 2.4 values/ns | 2.4008 | bench, `test=workload` |
| Capacity (all rx clocks at 1.111 ns) | at least 2.65 values/ns | 2.6983 | bench, `test=capacity` |
| Bench runs passing | 12 of 12 | 12 of 12 | whole sign-off run, run close |
| Mutants caught | signoff's bars | passed; 2 survivors, equivalent at the interface (`tb/README.rst`) | whole sign-off run |
| Line and branch coverage | signoff's bars | 98.8% lines, 97.8% branches | `signoff run --only coverage` |
| Cells | ceiling 144,000 synthesized | 133,032 at SLOTS = 3 | run close, synthesis |
| Die area | 51,310 to 51,325 um2 | 51,317 um2 (284.526 x 180.36 um) | frozen outline |
| Starting utilization, aspect ratio | 52%, 1.6:1 | 53.2% after the scan swap, 1.59:1 | run close, floorplan |
| SLVT share, final utilization | at most 25%, 70% | 17.9% of 136,744 cells; 54.5% | run close, `make own-checks` |
| Scan chains | 16, one clock each | 16 (4 x 238, 128, 11 x 1,371 or 1,372), 16 of 16 shift | run close, `make own-checks` |
| core_clk insertion and skew, SS / FF | 350 ps, 80 ps | 364 / 311 ps, 109 / 94 ps (fail) | run close, routed, `make own-checks` |
| rx_clk insertion and capture-flop skew, SS / FF | 150 ps, 20 ps | at most 124.3 / 73.4 ps; capture skew at most 2.3 ps | run close, `make own-checks` |
| Lane pin window, both modes, SS and FF | met | worst +370.4 ps setup, +244.7 ps hold | run close, `make own-checks` |
| Global routing overflow | none | none (M2 50% used) | run close, global route |
| Detailed routing markers | none | 305 in sign-off's check (243 Rect Only on the trunk's double-width nets), 10 shorts | whole sign-off run |
| Setup, func, SS (extracted) | met | -0.029 ns on 18 endpoints | whole sign-off run |
| Hold, FF (func, shift) | met | -0.011 ns on 80 and 82 endpoints (SRAM data pins) | whole sign-off run |
| Slew, capacitance | limits | 13 and 7 pins over | whole sign-off run |
| Clock slew at TT | 60 ps | 23 pins over, worst 100.3 ps | whole sign-off run |
| Supply grid, wells | in one piece, taps | pass | whole sign-off run |
| Static IR drop | 2.5% per rail | 3.20% (VDD), 3.21% (VSS) at the core_clk root buffer | whole sign-off run |
| DRC | no class beyond a stock block's | 8 rules, 153 markers (widths of twice the minimum, bends), first ones on the trunk's double-width wires | whole sign-off run |
| LVS shorts and opens | none | 4 shorts, no opens | whole sign-off run |
| RTL equivalence | proved | `rtl` fails on unpaired registers (a fault of the command); `equiv` passes; module equivalence 66 of 66 | whole sign-off run, `scripts/own/rtl_equiv.py` |
| Power (bench workload) | none | 133.8 mW (estimate) | whole sign-off run |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL (19 pass; grid, routing, drc, lvs fail; rtl, ir, slack, clocks, electrical open) | run close, `runs/closure.rst` |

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

Detailed routing of the whole block holds about 43 GB at its peak
(run close, 8 threads; 44 GB on 10 threads in run base). The memory
grows with the routed share of the first iteration, not with the thread
count, which points to the design's routing data. A machine of 47 GB
therefore needs swap besides: `make route` stops at once with a message
when memory and swap together are under 56 GB. We added a 32 GB swap
file outside the checkout for it. A trial that limited the allocator's
arenas was stopped before it reached the point of comparison, so whether
the peak is partly fragmentation is not known.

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
| `make eco` | The scripted ECO on the routed database (`flow/eco.tcl`) |
| `make final` | The final database with GDS, from the ECO's result |
| `make signoff` | The whole flow to GDS, `signoff run` whole, then our own checks; fails if any fails |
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
The causes found in run close, and what the next run should try:

- The core_clk trunk's non-default rule doubles the wire width. ASAP7
  allows no width that is an even multiple of the minimum, so detailed
  routing kept about 160 Rect Only markers on those nets, sign-off's
  router check found 305 markers and 10 shorts, and the deck 153 width
  and bend markers. The trunk should get double spacing alone.
- The ECO stage (`make eco`) repaired setup, hold, slew and capacitance
  on the extracted routed block (to +15 ps, +10 ps and no pin over), but
  its reroute grew to two million markers in the first iteration and was
  stopped, so it is not yet part of `make final`. Its cause is not found.
- core_clk misses 350 ps and 80 ps once routed (364 and 109 ps at SS),
  against 307 and 68 ps after the tree with placement parasitics, and 23
  register clock pins behind the records clock gate reach 100 ps of slew
  at TT.
- IR drop peaks at the core_clk root buffer in the SE corner (3.2%).
- Sign-off's `rtl` check reports registers that it cannot pair as
  differing; the rows say so (`tool:`), and `scripts/own/rtl_equiv.py`
  stands in.
- SLOTS works at 3 and 4, not at 5 (specification, section Sizing).
- The cell count is 2.8 times the planned 48,000, under the ceiling.
