Release run (run release, release 1.0)
======================================

Run release is ``make signoff`` from a clean checkout of commit 0d99733,
on this machine, with an empty ``build/``: synthesis of the frozen RTL
(90858af) through the whole flow to GDS, the whole ``signoff run`` and
our own checks beside it, on 8 threads (the Makefile's ``NUM_CORES``).
``make handoff`` then built the hand-off views from its final database.
The flow variant is the Makefile's default, ``base``, in the clean
checkout's own ``build/``.

Time and memory
---------------

``make signoff`` ran from 14:46 to 19:32 UTC, 4 h 45 min 37 s in all, and
ended with exit status 0. The flow took 3 h 52 min to the GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Synthesis (``1_2_yosys``)
     - 9 min 37 s
     - 0.6 GB
   * - Floorplan, grid, placement
     - 10 min 47 s
     - 1.8 GB
   * - Clock tree and its repair
     - 10 min 31 s
     - 2.4 GB
   * - Global routing and its repair
     - 41 min 25 s
     - 4.1 GB
   * - Detailed routing (4 iterations)
     - 2 h 27 min 34 s
     - 46.3 GB (the swap file stood empty at each look)
   * - Fill, ECO, final stage with GDS
     - about 6 min
     - 3.5 GB
   * - Whole ``signoff run`` (beside the own checks)
     - 42 min
     - not measured

With the hand-off views after it (15 min), the release took about five
hours on this machine. A second detailed routing beside it would not fit
in memory.

Same results as run close3
--------------------------

Every database of the run is byte for byte the one of run close3 (made
stage by stage from the same netlist, ``close3.rst``), by MD5 sum:
``1_2_yosys.v`` (15fe0b3e...), ``2_1_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``,
``5_4_eco.odb``, ``6_final.odb`` (adef871f...) and ``6_final.v``. The
flow therefore repeats exactly at 8 threads, and close3's records of the
tree, global and detailed routing, the ECO and the static drop hold for
this run unchanged (``close3.rst``). The ECO found nothing to repair::

    == before, flow constraints
    setup WNS     30.8 ps  TNS        0.0 ps  hold WNS      2.1 ps  TNS        0.0 ps
    slew violations 0  capacitance violations 0
    == 0 cells swapped, replayed on the routed database
    == no miss left

Whole sign-off run
------------------

``signoff run signoff/ssca.toml -D variant=base`` (signoff 1.6d) took
42 min beside the own checks and ends::

    SIGNOFF OPEN ssca (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable in the clean checkout's folder, where the
command found no lock to compare with; CI runs it on every landing. ``rtl`` stays
open on its two ``tool:`` rows, unchanged::

    OPEN  rtl          4 of 6 items passed, 1516 s
            fail registers: 4228 of 16483 registers' next states differ from the RTL: merge.next_window[12], ...
            fail macros: 16 of 1648 macro inputs differ from the RTL: ssc.u_accumulator.g_bank[2].u_bank.u_macro/waddr_in[0], ...
            note: 164 registers of the RTL have no partner: pr_addr[7], pr_addr[6], ...
            note: 72 registers of the final netlist have no partner: regfile.execute_kind[2], ...

Every other check passes, with the figures of ``runs/signoff.csv``
(``record``: 17 of 17 within 2%): setup +30.8 ps (func, SS) and hold
+2.1 ps (func and shift, FF); static drop 1.55% (10.9 mV) on VDD and
1.76% (12.3 mV) on VSS, both at ``clkbuf_core_macro_0`` (138.726,
33.75) um; power 134.1 mW at TT (macros 88.5 mW); drc with no violation
outside the 16 rules that stock blocks break too (53,531 markers there),
on 111 of the die's 551 windows that the deck ran on; lvs, routing,
slew, capacitance, clock slew, grid, placement, gate-level simulation,
equivalence and crossings clean.

Own checks
----------

The own checks ran beside the sign-off run (``build/own/base``) and all
pass, with close3's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - core_clk insertion, skew (ps)
     - 301.6, 68.2
     - 217.3, 53.5
   * - rx_clk insertion at most (ps)
     - 121.1
     - 69.8
   * - Capture-flop skew at most (ps)
     - 2.1
     - 2.4
   * - Lane pin window, worst over lanes and modes (ps)
     - setup +377.5, hold +247.1
     - setup +367.7, hold +282.7

SLVT is 17.7% of the standard cells and utilization 55.08% with the
macros (limit 70%). ``check_floorplan.py`` passes every row, port and
pin-order check on the floorplan, placed and final databases; the scan
shift passes 16 of 16 chains (2,808 cycles); the four-state reset
simulation leaves no control output unknown; ``rtl_equiv.py`` proves 66
of 66 modules equal to the RTL (1,863 s).

Hand-off views
--------------

``make handoff`` in the clean checkout built every view in 15 min
(16 sessions, at most 1,949 MB each, every step passing; the four
stand-alone SDC read back on the final netlist without a warning). The
views name their run ``base``, the flow variant of the clean checkout.
Their checksums equal those of close3's views, except for the GDS
(its time stamp), the SPEF (its ``*DATE`` line), the SDC (the run name in
comments) and the two shift models, which hold the same 1,450 arcs each
in another order. ``scripts/port_slack.tcl`` on the hand-off constraints
of mode func gives the figures of the integration notes::

    SS  tie_ready (input)                    setup      70.8 ps  hold      61.4 ps
    SS  tie_valid, tie_data (outputs)        setup     402.5 ps  hold      83.6 ps
    SS  AHB-Lite inputs                      setup    1709.5 ps  hold      32.6 ps
    SS  hrdata, hreadyout, hresp (outputs)   setup    1942.4 ps  hold      90.3 ps
    FF  tie_ready (input)                    setup     320.6 ps  hold      21.0 ps
    FF  tie_valid, tie_data (outputs)        setup     492.7 ps  hold      37.9 ps
    FF  AHB-Lite inputs                      setup    1883.4 ps  hold      10.8 ps
    FF  hrdata, hreadyout, hresp (outputs)   setup    2022.1 ps  hold      43.8 ps

``doc/pin_order.csv`` was written again from the release's final
database (``scripts/pin_order.py --run release``); only its header line,
which names the run, changed.

Clock nets on the lower layers
------------------------------

``scripts/wire_layers.py`` on the final database, with the clock nets
split by what they reach::

    clock nets to registers: 706 nets, 20036 um: M2 48.5%, M3 49.2%, M4 2.0%, M5 0.0%, M6 0.3%
    clock nets between buffers: 117 nets, 5017 um: M2 0.9%, M3 1.6%, M4 2.7%, M5 2.6%, M6 48.8%, M7 43.4%
    rule nets: 36 nets, 3489 um: M2 0.3%, M3 0.5%, M4 0.9%, M5 0.9%, M6 53.7%, M7 43.7%
    other nets: 139873 nets, 1024530 um: M2 26.0%, M3 33.3%, M4 25.7%, M5 5.5%, M6 9.1%, M7 0.5%

The clock nets that earlier records counted as running on M2 and M3 are
the 706 leaf nets, from the last buffer to the registers, clock gates and
macro clock pins. OpenROAD's global router keeps only clock nets without
a register sink to the clock layer range (M6 to M7); a net that reaches a
register takes the signal range. The 117 nets between buffers keep 92%
of their length on M6 and M7. The leaf nets average 28 um, and the tree's
insertion, skew and slew pass at sign-off and in our own check, so this
was left as it is.
