Closure run (run close2)
========================

Run close2 is the third full pass of the frozen RTL (90858af). It starts
from run close's synthesized netlist (``1_2_yosys.v``, flow/synth.tcl
unchanged since) with the flow of commit 5ab62fa, variant ``close2`` in
``build/``, and takes up run close's sign-off misses by their causes.
Every stage ran with the ORFS ``do-`` targets of ``make`` on 8 threads.

Supply rails under the clock keep-out (ir)
------------------------------------------

Run close's worst static drop, 3.2% on both rails at the core_clk root
buffer, had a plain cause: the 156 rows under the SE keep-out had no M1
rails. ``flow/floorplan.tcl`` cut those rows short so that nothing was
placed in the keep-out, the grid was built on the short rows, and
``flow/pre_cts.tcl`` gave the rows back before the tree, so the root
buffer and every cell later placed there drew current through the cells'
own rails from the last railed cell, up to 20 um away. A query of run
close's routed database found no M1 shape of VDD or VSS at x = 272 um,
y = 0 to 12 um, only the M6 and M8 straps.

The rows now stay whole; the hard blockage alone keeps cells out until
the tree step, and the 235 taps and row ends that tapcell put inside it
are taken out before the grid is built (``flow/pdn.tcl``). The first
placement of close2 without that last step stopped in detailed
placement (``DPL-0004 Placed in rows check failed (235)``, the taps
inside the blockage). ``scripts/check_floorplan.py`` now checks that
every row has VDD and VSS rails on M1 along its whole length: it fails
on run close's routed database (``156 not: ROW_0_11 at x 221.08 to
282.37, ...``) and passes on close2's placement.

Clock tree
----------

Four changes to ``flow/clock_trunk.tcl`` and ``flow/pre_cts.tcl``:

* The upper nets keep double spacing but the default width. ASAP7's
  deck forbids M4 to M7 widths at even multiples of the minimum
  (``M5.W.3``), and vias narrower than the wire
  (``V4.M5.AUX.2``); run close's double width left 243 Rect Only router
  markers and 153 deck markers.
* The default width costs the insertion that double width had saved.
  The same tree on close2's placement, on M5 at the default width, read
  346.9 ps at the latest sink (run close's tree on M5 at double width:
  306.8 ps). Clock nets now route on M6 and M7 (``set_routing_layers
  -clock M6-M7``), with about 60% of M5's resistance: 312.1 ps for the
  same tree, estimated on M6.
* The tap drives the four quadrant buffers; the level of halves is gone.
* Leaves take at most 40 registers within 30 um (half perimeter). In run
  close one leaf of the records' clock gate took registers from both
  sides of an SRAM: 104 ps of slew and 364 ps of latency, 26 ps after
  any other register.
* A BUFx4f ahead of each SRAM clock driver holds the SRAMs about 15 ps
  later: before it, close2's tree clocked them 242 to 258 ps after the
  pin, 16 to 32 ps ahead of the earliest register.

With placement parasitics at SS (own tree probe, no derate):

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest sink (ps)
     - Earliest sink (ps)
     - Spread (ps)
   * - run close (M5, double width)
     - 306.8
     - 238.9
     - 67.9
   * - close2, first tree (M5, default width)
     - 346.9
     - 271.0
     - 75.9
   * - close2, same tree estimated on M6
     - 312.1
     - 241.9
     - 70.2
   * - close2 as built (M6 and M7, SRAM delay)
     - 310.6
     - 255.8
     - 54.8

The first close2 tree step was stopped before global routing once its
estimate read 346.9 ps; the second (M6 without the SRAM delay) was
stopped within a minute of its start, when the SRAM spread was read
from the same probe.

Flow margins
------------

Run close's extraction read hold into the SRAM data pins 21 ps worse and
setup into the edge queue's compare flags 69 ps worse than global
routing had. The flow constraints now carry, on those clock pins alone,
a hold uncertainty of 8 + 20 ps and a setup uncertainty of 30 + 40 ps
(an uncertainty on a pin replaces the clock's, so the specification's
figure is counted in). After global routing the slew and capacitance
margins are 30% and 25%. The ECO stage sets the two pins' uncertainties
back to the specification's before it repairs on extracted wires.

After the tree: setup +35.3 ps against the 40 ps margin (1 endpoint
short), 4,407 hold buffers (run close: 2,080).

Global routing
--------------

No overflow (M2 51.6%, M3 38.6%, M6 20.4%, M7 1.9% used, 1,264,969 um).
The repair after global routing found 450 slew and 7 capacitance
violations at the wider margins and inserted 632 buffers; setup went
from -23.6 ps to +35.3 ps against the 40 ps margin (one compare flag
short, which carries 40 ps of extra uncertainty), with 65 buffers and
554 resizes, and hold took 261 buffers.

ECO reroute probe
-----------------

Run close's ECO reroute reported 2,011,162 markers at 30% of the
detailed router's first iteration. A probe on run close's routed
database (``build/``, variant ``ecoprobe``) took the same steps with a
small edit: 20 edge-queue buffers one size up, detailed placement,
``global_route -end_incremental``. Incremental global routing left 60
nets without wires (none before), so it does not unroute the block.
Detailed routing then kept the other wires, as its incremental mode
should: 0 markers at 10% and 20% of the first iteration, 280 at 30%.
But the first iteration walks the whole die, as on a fresh block, and
held 21, 37 and 42.7 GB at 10, 20 and 30% after 5, 10 and 14 minutes on
4 threads, beside pin access of the whole block. We stopped it there to
leave the memory to close2's routing. So the reroute of run close's ECO
did not fail in the router's incremental mode itself: its 2 million
markers came from its edits (984 cells new, resized or moved, 38 clock
nets taken off their rule), which this probe did not repeat. And any
reroute on the routed block costs about a full pass of the router's
first iterations in time and memory.

``flow/eco.tcl`` therefore works in two stages. The first swaps
threshold voltages only, which needs no new wire: ASAP7's LVT and SLVT
cells of one function have the same outline and pins (their LEFs differ
only in the implant obstruction). Setup takes SLVT cells where it
misses, hold takes LVT cells on its failing paths where their outputs
have 50 ps of setup slack. Only if misses remain does the second stage
add and move cells and reroute, counting the nets that lost their wires
before the router starts.

Detailed routing
----------------

Detailed routing converged with no marker left after 5 iterations, in
2 h 28 min on 8 threads, at 46.2 GB peak (the first iteration 47 min;
run close: 25 iterations, 3 h 13 min, about 160 markers from the 8th on).
The router's markers fell 44,087, 6,621, 4,835, 121, 2, 0. The swap
file was not touched.

The trunk's rule was kept: the 36 nets with the double-spacing rule run
97.7% on M6 and M7 (3,465 um), and no marker was left on them. The
other 824 clock nets, the leaf, twig and region nets among them, run 78%
on M2 and M3 (25,118 um), although the clock layer range was M6 to M7;
why was not looked into. Signal nets: M2 25.9%, M3 33.4%, M4 25.8%, M5
5.5%, M6 9.1%, M7 0.4% of 1,024,276 um (``scripts/wire_layers.py`` on
``5_2_route.odb``).

ECO on the routed database
--------------------------

``flow/eco.tcl`` on close2's routed database, with the flow constraints
and the specification's uncertainties back on the SRAM and compare-flag
pins::

    == before, flow constraints
    setup WNS     26.4 ps  TNS        0.0 ps  hold WNS      3.6 ps  TNS        0.0 ps
    slew violations 0  capacitance violations 0
    == 0 cells taken from SLVT to LVT for hold
    == after the threshold swaps (same wires)
    setup WNS     26.4 ps  TNS        0.0 ps  hold WNS      3.6 ps  TNS        0.0 ps
    slew violations 0  capacitance violations 0
    == no miss left
    == no cell added or moved, no net rerouted

So the flow margins closed what run close's ECO had to repair, and the
ECO's result is the routed database itself. Its first stage was tried
on run close's routed database too: setup went from -29.0 ps to +5.0 ps
with 107 swaps on the same wires, while hold (-10.6 ps, paths from the
edge record's flops straight into the SRAM data pins, with no SLVT cell
on them), 13 slew and 7 capacitance pins stayed for the second stage.
That trial also swapped the pins of one cell, which would change the
connections under the wires; pin swaps are now skipped.

Routed tree
-----------

``make own-checks`` on close2's final database, extracted parasitics,
no OCV derate (``scripts/own/clock_tree.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk min / mean / max (ps)
     - Skew (ps)
     - Limits
   * - SS
     - 232.9 / 264.8 / 307.9
     - 75.0
     - 350, 80: pass
   * - FF
     - 162.6 / 185.6 / 223.4
     - 60.8
     - pass

The SRAMs take the clock 232.9 to 255.5 ps after the pin at SS, from
about 15 ps before the earliest register. The extracted tree came out
3 ps faster than the placement estimate on M6 (310.6 ps), where run
close's had come out 57 ps slower than its estimate, with the records
leaf among them.

The lanes keep their own trees: rx_clk insertion at most 120.7 ps (SS)
and 69.6 ps (FF), capture-flop skew at most 1.6 ps, and the worst pin
window slack over the four lanes, both modes and both corners, +367.9 ps
setup and +243.8 ps hold (``lane_table.rpt``). SLVT is 17.7% of 139,546
cells, and utilization 55.1% with the macros.

Whole sign-off run
------------------

``signoff run signoff/ssca.toml -D variant=close2 --record`` on the
final database (``runs/signoff.csv``). A first whole run was stopped
after 6 minutes, when ``drc`` and ``lvs`` found no GDS: the final stage
had been run as ORFS's ``do-finish``, which leaves the GDS to its own
step (``make final`` runs both). The GDS was then streamed and the run
started again. Its verdict: ``SIGNOFF FAIL``.

What passes now that failed in run close: setup and hold in both modes
at SS and FF, slew and capacitance (no pin over), so the six rows of
``signoff/pending`` for them are removed, and ``lvs`` finds no short
(its row is removed too). ``clocks`` passes: no clock pin over 60 ps at
TT, where run close had 23 (worst 100.3 ps).

``ir`` computes 2.67% on VDD (18.7 mV) and 2.59% on VSS (18.1 mV)
against 2.5%. The worst spots are now the accumulator register files in
the south macro row (``ssc/u_accumulator/g_bank[1].u_bank/u_macro`` at
(122.548, 19.104) um for VDD, ``g_bank[3]`` at (145.876, 18.72) um for
VSS), no longer the core_clk root buffer. The drop map around them is
not yet analysed.

What fails:

* ``placement``: 968 cells at the SE corner up to 36.234 um from a tap
  (``FILLER_21_5179`` at (281.826, 7.83) um). The grid step took the
  keep-out's taps out for good. They are put back from the next run on.
* ``drc`` and ``lvs``: 17 wires, vias or pins of the database are
  missing from the GDS, all on M2. And the deck finds 32,276
  V1.M2.EN.2 markers spread over the whole die, at V1 cuts under a V2
  cut with no M2 wire between them (``track/edge_queue/_20034_`` at
  (20.385, 118.683) um has a VIA12 and a VIA23 on top of each other, and
  only their own M2 pads), plus 4,127 M2 and M3 corner and edge spacing
  markers clustered at x 20 to 90 um, y 80 to 140 um. Detailed routing
  ended with no marker, and the up-via counts are within 2% of run
  close's (1,573,551 against 1,553,155). Run close's deck run had none
  of these rules beyond a stock block's. The cause is not found; the
  next step is to stream close2's GDS through ``make final`` and to
  compare a window of both runs' GDS at one of these stacks.
* ``rtl``: as in run close, the unpaired registers (``tool:`` rows).

The likely cause of the drc and lvs failures came out at the end of the
session. The ECO stage wrote the database of its own session, after
extraction and the incremental global router's start, although it had
changed no cell. That database holds less than half the wire data of
the routed one, while every net still has a wire::

    5_3_fillcell.odb nets 140675 wired 140674 total length 15847647
    5_4_eco.odb      nets 140675 wired 140674 total length 7118766
    6_final.odb      nets 140675 wired 140674 total length 7118766

(sum of ``dbWire.length()`` over the nets). Which of the two steps
rewrote the wires was not found. ``flow/eco.tcl`` now copies the routed
database on when it has swapped no cell, and stops with an error if it
has, until the swaps are replayed on a fresh read of the routed database.
Run again on close2's routed database, the changed stage reported the
same figures (setup +26.4 ps, hold +3.6 ps, no pin over) and passed the
routed database on as it was.

Sign-off's ``routing`` check had not finished when the session ended.
Its tiles reported 12,717 to 14,134 markers each on the same final
database.

Final stage again, from the routed database
-------------------------------------------

The changed ECO stage was run once more on close2's ``5_3_fillcell.odb``
and passed it on byte for byte (``cmp``), and the final stage and the
GDS were made again from it (ORFS ``do-finish`` and ``do-gds``). Sign-off
notes that extraction drops the router's patches, so a database must be
written before ``extract_parasitics``; that fits what the ECO session
wrote. The whole sign-off run on the new final database
(``signoff run signoff/ssca.toml -D variant=close2 --record``, 38 min)
gives ``SIGNOFF FAIL`` with 22 checks passing:

* ``drc``, ``lvs`` and ``routing`` find nothing under their pending rows
  (no deck marker beyond a stock block's, no GDS piece missing, no
  router marker, no short), so those five rows are removed.
* ``placement`` (the 968 cells far from a tap) and ``ir`` (2.67% and
  2.59%) stay open, as before. ``rtl`` keeps its two ``tool:`` rows.
* Setup +26.4 ps, hold +3.6 ps, 134.1 mW, 1,029,490 um of wire
  (``runs/signoff.csv``, now this run's).

So the ECO stage's rewrite was the whole cause of the drc, lvs and
routing failures. The stage now lists its swaps and replays them with
``flow/eco_apply.tcl`` on a fresh read of the routed database, which
stops if the total wire length changes. Tried on close2 with
``ECO_SETUP_MARGIN=40``: 7 swaps in the edge queue, setup +26.4 to
+38.2 ps, wire length 15,847,647 before and after. A swap list naming a
cell that is not there stops it.

Supply drop at the south row
----------------------------

Sign-off's workload powers (``power``) put 6.18 mW on each register
file, 4.55 mW on each 256x64 SRAM and 3.75 mW on each 256x32 SRAM,
88.5 of the block's 134.1 mW. The south row thus draws about
10 W/mm2 over 103 to 220 um, four times the block's mean. A register
file's supply rails are M4, crossed by the macro grid's M5 straps, which
reach the core's M6 straps (0.288 um wide, 5.4 um pitch) over the
macro. The core's M7 straps stand 21.6 um apart, and none crossed
``g_bank[1]`` (118.4 to 126.7 um) or ``g_bank[3]``, so their current ran
up to 11 um along M6 (1.3 ohm/um). The worst three macros in the drop
map are exactly those furthest from an M7 strap.

``scripts/ir_estimate.tcl`` spreads the remaining power over the
standard cells by area and feeds the net along its M9 straps. On
close2's placement it reads 15.3 mV (sign-off 18.7 mV on the routed
block), with the same three macros worst. ``flow/pdn.tcl`` now adds M7
straps every 5.4 um to each macro's grid, joined to the core's M6 and
M8. On run close3's placement the estimate reads 6.1 mV on VDD and
6.7 mV on VSS.
