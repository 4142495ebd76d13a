Release run (run r11, release 1.1)
==================================

Run r11 is ``make signoff`` from a clean checkout of commit 3edc44b, on
this machine, with an empty ``build/``: synthesis with the measures of
``equivalence.rst`` through the whole flow to GDS on 8 threads, the
flow variant being the Makefile's default, ``base``. While the flow ran,
the checkout was brought forward to commit 0f2bc15, which changes no
file that the flow reads: the crossing entry of ``signoff/ssca.toml``,
the lane reports of the hand-off, ``make handoff``'s run name and
records. Once the final database was written, ``make signoff``'s own
sign-off step was stopped within 15 s of its start and replaced by
the same steps by hand, since the run had to renew the recorded figures
as well: ``make own-checks``, ``make handoff RUN=r11`` and
``signoff run signoff/ssca.toml -D variant=base --release`` side by
side in the clean checkout, and a second whole run with ``--record`` in
a clone of the same commit that reads the same ``build/``. The command
does not take ``--release`` and ``--record`` together ("CI and releases
compare figures with the record; write it in a run of your own").

Flow
----

The flow ran from 23:37 to 04:07 UTC, 4 h 30 min to the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - Synthesis (``1_2_yosys``)
     - 7 min 45 s
     - 0.6 GB
     - 134,000 cells, 25,220 um2; byte for byte run rtlA's netlist
   * - Floorplan, grid, placement
     - 10 min 43 s
     - 1.8 GB
     - byte for byte run rtlA's placement
   * - Clock tree and its repair
     - 16 min 28 s
     - 2.4 GB
     - setup +40.0 ps (margin 40), 5,008 hold buffers (4,352 in release 1.0)
   * - Global routing and its repair
     - 41 min 21 s
     - 4.2 GB
     - setup +40.1 ps (margin 40), 226 hold buffers, no overflow (M2 52.3%)
   * - Detailed routing
     - 2 h 54 min
     - 46.1 GB (router), 47.2 GB (process)
     - 0 markers after 6 passes (33,109, 6,168, 4,633, 148, 5, 0)
   * - Fill, ECO, final stage with GDS
     - 19 min
     - 3.5 GB
     - the ECO found nothing to repair

Detailed routing took 23 minutes longer than in release 1.0 and needed a
sixth pass for the last 5 markers. The ECO's report on the routed
database with extracted parasitics::

    == before, flow constraints
    setup WNS     19.3 ps  TNS        0.0 ps  hold WNS      4.2 ps  TNS        0.0 ps
    slew violations 0  capacitance violations 0

.. image:: r11.png
   :width: 100%

Whole sign-off runs
-------------------

Both whole runs (``--release`` in the checkout, ``--record`` in the
clone) ran side by side with the own checks and the hand-off, 2.3 times
as many jobs as the machine has cores. The ``--record`` run took
1 h 35 min and ends::

    FAIL  rtl          5 of 6 items passed, 4505 s
            fail registers: 705 of 16636 registers' next states differ from the RTL: ssc.u_accumulator.write_entry[100], ...
            note: 54 registers of the RTL have no partner: ssc.u_accumulator.add_sum[66], ssc.u_accumulator.wait_sum[66], track.edge_queue.flags[5][4], track.edge_queue.flags[5][3], track.edge_queue.first[4] and 49 more
            note: 28 registers of the final netlist have no partner: track.edge_queue.first[0], ...
    SIGNOFF FAIL ssca (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``--release`` run in the clean checkout took 1 h 45 min and ends
with the same ``rtl`` failure and one more, since it compared its
figures with release 1.0's record::

    fail wire_length_um: 1.0509e+06, recorded as 1.0298e+06 (within 2.06e+04)
    SIGNOFF FAIL ssca (not signed off): 26 passed; failed: rtl, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record now holds run r11's figures, so that miss is gone with this
commit. ``lock`` was not applicable in either folder, where the command
found no lock to compare with; CI runs it on every landing.

``rtl`` alone on the same database, on a quiet machine, gives the same
705 registers in 838 s, so the load did not cause it. On the floorplan
database of the same synthesized netlist the check passed, 7 of 7 items
(run rtlA, ``equivalence.rst``). The unpaired registers are among those
that release 1.0 left unpaired for a cascade (class f there): the edge
queue's ``first``, ``slot_at`` and ``flags`` and the repack's
``settle``, with 39 undecided points besides, against 59 in run rtlA.
The check on the run's own earlier databases narrows the stage down:

.. list-table::
   :header-rows: 1

   * - Database of run r11
     - ``rtl``
   * - ``2_1_floorplan.odb`` (the scan swap done), as run rtlA's
     - passes, 7 of 7 items
   * - ``3_2_place_iop.odb`` (before global placement)
     - passes, 7 of 7 items
   * - ``3_3_place_gp.odb`` (global placement, chains stitched)
     - 706 of 16,636 registers
   * - ``3_place.odb``
     - 706 of 16,636 registers
   * - ``4_cts.odb``
     - 706 of 16,636 registers
   * - ``6_final.odb``
     - 705 of 16,636 registers

So the pairing breaks in the global placement step, whose hook stitches
the scan chains (``flow/scan_stitch.tcl``, run after global placement).
Functional mode holds ``scan_en`` and ``test_mode`` low, so the chains
should not change what the check compares; why they do is the next
step.

Every other check passes: setup +19.3 ps (func, SS) and hold +4.1 ps
(FF); static drop 1.45% (10.1 mV) on VDD and 1.66% (11.6 mV) on VSS,
both at ``clkbuf_core_macro_0``; power 134.3 mW at TT; drc with no
violation outside the 18 rules that stock blocks break too (53,183
markers there), on 111 of the die's 551 windows; lvs, routing, slew,
capacitance, clock slew, grid, placement, gate-level simulation (24 of
24), equivalence with the synthesized netlist and crossings (10 of 10).
The run wrote its 15 figures to ``runs/signoff.csv``. Against release
1.0's record the wire length grew by 2.1% (1.051e6 um) and the cell
area by 1.1% (18,666 um2).

Own checks
----------

``make own-checks`` ran beside the sign-off runs and fails on one row::

    core_clk             15171    229.3    262.4    313.5     84.2        350          80  FAIL
    core_clk SRAM           24    229.3    244.1    251.4     22.1          -           -  report

The skew of the core_clk tree at SS is 84.2 ps against the
specification's 80 ps: the earliest sink is an SRAM clock pin and the
latest a register. At FF it is 63.6 ps. Release 1.0's tree gave 68.2
and 53.5 ps. Insertion passes (313.5 ps at SS, 223.0 at FF).

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - core_clk insertion, skew (ps)
     - 313.5, **84.2**
     - 223.0, 63.6
   * - rx_clk insertion at most (ps)
     - 122.1
     - 71.3
   * - Capture-flop skew at most (ps)
     - 2.3
     - 2.5
   * - Lane pin window, worst over lanes and modes (ps)
     - setup +372.1, hold +241.9
     - setup +369.5, hold +279.5

Every other own check passes: SLVT 17.95% of the standard cells,
utilization 55.49% (limit 70%); ``check_floorplan.py`` on the
floorplan, placed and final databases; the scan shift through 16 of 16
chains (2,818 cycles); the four-state reset simulation.

Hand-off views
--------------

``make handoff RUN=r11`` built every view, the new lane reports
included, in 66 min beside the two sign-off runs (the longest session 13 min,
every step passing). The views
were not handed over, since the run is not signed off, and the
integration notes keep release 1.0's figures. ``doc/pin_order.csv`` was
written again from run r11's final database; only its header changed.
