Closure run (run close3)
========================

Run close3 is close2's synthesized netlist (RTL 90858af, run close's
``1_2_yosys.v``) through the flow of commit 024558d, from the floorplan
on, variant ``close3`` in ``build/``. It takes up the two misses that
close2 left: taps at the SE corner and the static drop at the south
macro row (``runs/close2.rst``). Every stage ran with the ORFS ``do-``
targets on 8 threads.

Changes from close2
-------------------

* Taps under the SE keep-out: ``flow/pdn.tcl`` takes the 235 taps and
  row ends out of the keep-out before the grid is built and records them
  in a property of the block, and ``flow/pre_cts.tcl`` puts them back
  when it lifts the keep-out. The tree step's log reads ``pre_cts: 235
  taps and row ends put back``.
* Grid: each macro's grid has M7 straps every 5.4 um, joined to the
  core's M6 (``-cut_pitch 0.078``) and M8. ``scripts/ir_estimate.tcl``
  on the placed database reads 6.1 mV (VDD) and 6.7 mV (VSS), against
  15.3 mV on close2's placement with the same power. Only one VDD and
  VSS pair fits over a register file (8.36 um wide) at this pitch,
  because pdngen keeps a pair inside the macro's outline.
* ECO: the threshold-voltage swaps are replayed on a fresh read of the
  routed database (``flow/eco_apply.tcl``), and nothing else of the ECO
  session is written.

Tree and global routing
-----------------------

After the tree the repair took setup from -153.4 ps to +39.9 ps against
its 40 ps margin (one compare flag short, as in close2) and inserted
4,352 hold buffers (close2: 4,407). Global routing left no overflow
(M2 51.7%, M3 38.5%, M6 20.2%, M7 2.0%, 1,263,482 um). The M7 straps
over the macros cost M7 little, since signals hardly use it. The repair
after global routing inserted 651 buffers for 456 slew and 5
capacitance violations, took setup from -23.0 ps to +40.2 ps and
inserted 296 hold buffers.

Detailed routing and ECO
------------------------

Detailed routing converged with no marker after 4 iterations in 2 h 24 min
on 8 threads, at 46.1 GB peak (markers 44,240, 6,811, 5,149, 118, 0;
close2 needed 5 iterations and 2 h 28 min). The trunk's 36 rule nets
run 97.4% on M6 and M7, signal nets 0.5% on M7 (``scripts/wire_layers.py``
on ``5_2_route.odb``).

The ECO found nothing to repair on the extracted block, so the routed
database went on to the final stage as it was::

    == before, flow constraints
    setup WNS     30.8 ps  TNS        0.0 ps  hold WNS      2.1 ps  TNS        0.0 ps
    slew violations 0  capacitance violations 0
    == 0 cells swapped, replayed on the routed database
    == no miss left

Static drop
-----------

Sign-off's ``ir`` computes 10.9 mV (1.55%) on VDD and 12.3 mV (1.76%) on
VSS at the workload's 134 mW, against 18.7 mV and 18.1 mV in close2. The
register files are no longer the worst spots. The worst region is now the
pin channel between ``ssc/u_accumulator/g_bank[2]`` and ``g_bank[3]``,
at the top of the south row (``clkbuf_core_macro_0`` at (138.726, 33.75)
um, 0.6891 V), where the cells draw from the core's M6 and the nearest
M7 straps stand over the macros on either side. The placement estimate
had read 6.1 and 6.7 mV, so it reads about 0.55 of sign-off here (0.82 on
close2, where the macros dominated).

Whole sign-off run
------------------

``signoff run signoff/ssca.toml -D variant=close3 --record`` on the
final database (49 min, ``runs/signoff.csv``) ends ``SIGNOFF FAIL``
with 25 checks passing. ``placement`` and ``ir`` fail only because
nothing fails under their pending rows any more (taps within 30 um
everywhere, drop 1.55% and 1.76%), so those three rows are removed.
``rtl`` stays open on its two ``tool:`` rows (4,228 of 16,483 registers
unpaired, the same 16 accumulator write inputs). Everything else passes
as judged: drc, lvs and routing (no marker, short or open), setup
+30.8 ps and hold +2.1 ps over both modes at SS and FF, slew,
capacitance and clock slew, grid, power (134.1 mW), gate-level
simulation, equivalence and crossings.

``make own-checks FLOW_VARIANT=close3`` passes every check:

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

SLVT is 17.7% of the standard cells and utilization 55.1% with the
macros. Every row is railed, every port is on its edge in the committed
order, the scan shift passes 16 of 16 chains, the reset simulation
passes, and the module equivalence proves all 66 modules.

.. image:: close3.png
   :width: 600

Hand-off views
--------------

``make handoff FLOW_VARIANT=close3`` built every view in 18 minutes
(``steps.txt``: 16 sessions, at most 1,950 MB each, every one passing,
the four stand-alone SDC read back on the final netlist without a
warning). ``scripts/port_slack.tcl`` timed the TIE and AHB port groups
under the hand-off constraints of mode func at SS and FF for the
integration notes; the least margin is setup into ``tie_ready``,
+70.8 ps at SS, and hold from the AHB inputs, +10.8 ps at FF.
``doc/pin_order.csv`` was written again from close3's final database;
the order did not change.
