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

![Placed layout](runs/placement.png)

## Status

The RTL, the reference model, the top-level testbench and the flow up to
detailed placement are in place at full size. The block is **not signed
off**: it has not been routed yet, and placed setup timing misses the
core_clk target. Figures name the run that gave them (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (workload run) | at least 2.4 values/ns | 2.4008 | bench, `test=workload` |
| Capacity (all rx clocks at 1.111 ns) | at least 2.4 values/ns | 2.6991 | bench, `test=capacity` |
| Bench runs passing | 12 of 12 | 12 of 12 | `signoff run --only design,bench` |
| Mutants caught | signoff's bars | passed, 3 survivors | `signoff run --only mutants` |
| Line and branch coverage | 90% | passed | `signoff run --only coverage` |
| Cells | planned 48,000, ceiling 144,000 synthesized | 133,523 at SLOTS = 3 | placement run `base` |
| core_clk setup WNS after placement (func, SS, 5% OCV) | at least -0.056 ns | -0.626 ns (2,910 endpoints) | placement run `base` |
| rx_clk and hclk setup after placement | met | +0.246 ns, +0.786 ns | placement run `base` |
| Starting utilization, aspect ratio | 52%, 1.6:1 | 52.8% after the scan swap, 1.59:1 | placement run `base` |
| SLVT share | at most 25% | 20.4% | placement run `base` |
| Routing layers | M1 to M7, M8 and M9 for power | set; not routed yet | |
| core_clk insertion and skew, rx_clk insertion and capture skew | 350/80 ps, 150/20 ps | not built yet | |
| Static IR drop | 2.5% per rail | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top module `ssca`, one module a file |
| `sim/` | Our own simulation models of the three SRAM macros |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases` |
| `tests/` | Model unit tests and the generated case files |
| `constraints/` | SDC for the modes `func` and `shift`, and for the flow |
| `flow/` | ORFS configuration, floorplan generator, grid, scan swap and hooks |
| `scripts/` | Checks of the placed design against the floorplan and the constraints |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (version 1.6d) installed on the
machine, which is the project's sign-off: only `SIGNOFF PASS` signs the
block off. It also uses OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator and Python 3.11.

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
| `make cts`, `route`, `final`, `signoff` | Later stages and the whole sign-off run (not exercised yet) |

`build/` is a link to a folder outside the checkout, made by hand, so
that a clean checkout starts empty.

## Open items

Open sign-off items are listed with their figures in `signoff/pending`.
The largest open differences from the plan are the cell count (2.7 times
the estimate) and core_clk setup timing after placement; both are
described in `runs/`.
