Run r13: register names, gated feeds and macro edges
====================================================

Run r12 left three sign-off items open on the revised RTL: the ``rtl``
check, core_clk skew at SS and one routing marker. All three are
changes of synthesis and of the flow, so run r13 takes them into one
layout. It is ``make final`` from a clean checkout of commit 95a4133 on
8 threads, then a whole ``signoff run --record``, ``make own-checks``
and ``make handoff RUN=r13`` side by side on the final database.

Register names of the RTL's arrays
----------------------------------

The flow reads the RTL with ``--no-implicit-memories``, so an unpacked
array such as ``logic [47:0] tref_ring [8]`` becomes one vector of 384
bits with word 0 at the top, and its flops are named ``tref_ring[0]`` to
``tref_ring[383]``. Sign-off's ``rtl`` check reads the same RTL with
slang's default, which makes each of the 12 such arrays a memory whose
words come out as ``tref_ring[word][bit]``. Before the revision the
check paired these flops all the same. On the revised netlist it left
the repack's ring and the edge queue's ``slot_at`` and ``flags`` without
a partner and reported every register that they feed as differing. Why
the pairing changed with the revision was not found.

``flow/synth.tcl`` now reads the RTL a second time in a scratch design
with memories, lists every memory with its word count and width, and
renames the split bits and their flops to ``array[word][bit]`` before
the flops are mapped (7,580 wires and flops in 12 arrays). The logic is
unchanged, but ABC sees the new names, so the netlist is not run r12's:
25,582 um2 of cells against 25,577.

Before the layout, the flops of run r12's own databases were renamed the
same way by an odb script, and ``signoff run --only rtl`` on each, with
its own ``--out``, gave:

.. list-table::
   :header-rows: 1

   * - Database
     - ``rtl`` items
   * - Run r12, ``2_1_floorplan.odb``, flops renamed
     - all pass: 16,593 of 16,652 next states proved, the other 59 on random runs; 0 differences in 64 random runs
   * - Run r12, ``6_final.odb`` (scan chains stitched), flops renamed
     - the same
   * - Run r13, ``2_1_floorplan.odb``
     - the same; ``crossings`` (10 of 10) and ``equiv`` pass too

The only failing item in each was the pending row itself ("nothing fails
under the pending row ssca:rtl:registers: remove the row"). The stitched
database passes as well, so the copy with every scan input back on D,
which the own checks built for this check, is no longer needed and is
gone from ``make own-checks``.

Feeds of distant gated regions
------------------------------

In run r12 region 0 of the edge records' write clock gate lay 150 um
from the gate and shared one long net with two near regions. The
tree builder (``flow/clock_trunk.tcl``) now gives every region of a
clock gate that lies more than 100 um from the gate a net of its own,
with a BUFx16f repeater at most 100 um apart. Sinks at the tree step,
with placement parasitics (own check ``clock_tree.tcl`` on
``4_cts.odb``, SS):

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - Run r12 (shared feed)
     - 273.4
     - 328.8
     - 55.4
   * - Run r13 (own feeds, BUFx16f, at most 100 um)
     - 270.1
     - 322.9
     - 52.8
   * - Trial (own feeds, BUFx24, at most 110 um)
     - 272.2
     - 333.5
     - 61.2

The trial with the trunk's stronger repeaters, run from the same
placement, was worse: its longer star on the gate's root net took a
repair buffer in the tree step, which loaded the feeds. It was reverted
before routing (commits e79ec9c and 5436dcc).

M3 beside the SRAMs' side edges
-------------------------------

The router's last marker in run r12 was a via from M3 to M2 on the first
M3 track east of a 256x64 SRAM. That track lies 29 nm from the macro's
edge, and a via's M2 pad reaches 14 nm to each side, so its spacing to
the macro's M2 obstruction was 15 nm against 18. The west edges of the
same macros have their first track 27 nm out. ``flow/macro_edges.tcl``
now puts an M3 blockage, before global routing, over every M3 track
whose centre lies closer to a macro's east or west edge than the pad and
the M2 spacing (32 nm). It ends at the far edge of the blocked track's
wire, so the next track keeps exactly the M3 spacing. The 36 blockages
take the first track beside each side edge of every SRAM.

Flow
----

The flow ran from 01:27 to 04:33 UTC, 3 h 6 min to the GDS, on 8
threads. Beside it ran ``signoff run --only rtl,crossings,equiv`` on the
floorplan database (during placement) and the trial tree above (from the
same placement, on 8 threads, during global routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - Synthesis (``1_2_yosys``)
     - 5 min 25 s
     - 0.6 GB
     - 137,750 cells (127,600 without buffers and ties)
   * - Floorplan, grid, placement
     - 7 min 40 s
     - 1.9 GB
     - 54.2% utilization at the floorplan
   * - Clock tree and its repair
     - 17 min 42 s
     - 2.5 GB
     - 6,828 hold buffers (6,015 in run r12)
   * - Global routing and its repair
     - 36 min 59 s
     - 4.4 GB
     - setup +28.3 ps (margin 40), 266 hold buffers, no overflow (M2 54.4%)
   * - Detailed routing
     - 1 h 48 min
     - 47.0 GB
     - **no marker** after 5 passes (47,356, 7,376, 5,378, 141, then 0)
   * - Fill, ECO, final stage with GDS
     - about 5 min
     - 3.7 GB
     - the ECO found nothing to repair

The ECO's report on the routed database with extracted parasitics::

    == before, flow constraints
    setup WNS     26.4 ps  TNS        0.0 ps  hold WNS      4.9 ps  TNS        0.0 ps
    slew violations 0  capacitance violations 0

.. image:: r13.png
   :width: 100%

Whole sign-off run
------------------

The ``--record`` run took 40 minutes beside the own checks, the hand-off
and a CI run of the same commit, and ends::

    PASS  routing      6 of 6 items passed, 2362 s
    ...
    figures: bench_sustained_gps=2.401 bench_capacity_gps=2.6991 synth_cells=1.3775e+05 die_area_um2=51317 core_area_um2=49327 cell_area_um2=19187 wire_length_um=1.0733e+06 power_mw=135.52 period_ns=1.111 setup_slack_ns=0.026449 hold_slack_ns=0.004861 timed_endpoints=83627 exceptions=18 excepted_endpoints=7586 max_delays_ns=12.777
    SIGNOFF PASS ssca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It ran in the run's checkout after ``git pull`` of commit a7ed723, which
changes only the own checks and ``signoff/pending`` (rows of ``rtl`` and
``routing`` removed). Setup is +26.4 ps (func, SS, from the edge queue's
``read_ptr`` into its ``flags``), hold +4.9 ps (FF, a scan path between
two words of the repack's ``tref_ring``), the same in mode shift. The
static drop is 1.47% (10.3 mV) on VDD and 1.70% (11.9 mV) on VSS, both at
``clkbuf_core_macro_0``; power 135.5 mW at TT (estimate); clock slew
34.1 ps at TT; drc with no violation outside the 17 rules that stock
blocks break too, on 111 of the die's 551 windows; ``rtl`` 7 of 7 items.
The run wrote its 15 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r12
     - Run r13
   * - ``rtl``
     - open, 885 of 16,169 registers differ
     - passes
   * - ``routing``
     - fails, 1 M2 spacing marker
     - passes
   * - core_clk skew, SS / FF (own check)
     - **98.9** / 78.8 ps
     - 54.8 / 42.7 ps
   * - core_clk insertion, SS / FF (own check)
     - 347.2 / 249.2 ps
     - 303.9 / 212.2 ps
   * - Setup (SS) / hold (FF)
     - +25.0 / +2.5 ps
     - +26.4 / +4.9 ps
   * - Wire length, cell area
     - 1.0779e6 um, 19,124 um2
     - 1.0733e6 um, 19,187 um2
   * - Verdict
     - ``SIGNOFF FAIL``
     - ``SIGNOFF PASS``

Own checks and hand-off
-----------------------

``make own-checks`` passes every check. The core_clk tree at SS::

    core_clk             15108    249.2    261.5    303.9     54.8        350          80  pass
    core_clk SRAM           24    260.5    274.4    289.2     28.7          -           -  report

At FF core_clk reads 169.5 to 212.2 ps (42.7 ps). rx_clk insertion is at
most 119.7 ps (SS) and 69.6 ps (FF), capture-flop skew at most 2.0 ps,
and the lane pin window is met with +374.5 ps of setup and +243.7 ps of
hold at worst (both modes, SS and FF). SLVT is 19.78% of the standard
cells and utilization 56.55%. The scan shift passes through 16 of 16
chains (2,808 cycles), the four-state reset simulation and
``check_floorplan.py`` pass.

``make handoff RUN=r13`` built every view in 23 minutes, two sessions
at a time. ``scripts/port_slack.tcl`` on the hand-off constraints of mode
func::

    SS  tie_ready (input)                    setup      97.7 ps  hold      59.3 ps
    SS  tie_valid, tie_data (outputs)        setup     399.1 ps  hold      82.9 ps
    SS  AHB-Lite inputs                      setup    1714.7 ps  hold      35.2 ps
    SS  hrdata, hreadyout, hresp (outputs)   setup    1946.9 ps  hold      93.9 ps
    FF  tie_ready (input)                    setup     323.6 ps  hold      18.3 ps
    FF  tie_valid, tie_data (outputs)        setup     490.0 ps  hold      38.7 ps
    FF  AHB-Lite inputs                      setup    1879.0 ps  hold      12.9 ps
    FF  hrdata, hreadyout, hresp (outputs)   setup    2021.2 ps  hold      45.7 ps

The integration notes carry these figures. The views are not released;
``signoff run --release`` was not run.

Not checked
-----------

The tree's region table (which registers are the latest) was read at the
tree step only, not on the final database. The trial tree was taken to
the tree step only, so its routed skew is not known.
