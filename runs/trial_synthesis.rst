Trial synthesis and the choice of SLOTS
=======================================

The first synthesis of the complete RTL was run through the flow's own
synthesis step (ORFS, Yosys with read_slang, hierarchical, LVT with SLVT
allowed, SS corner) once for each legal number of edge slots, with the
top's ``SLOTS`` parameter set by ``VERILOG_TOP_PARAMS`` in a flow variant
of its own (``make synth FLOW_VARIANT=slotsN VERILOG_TOP_PARAMS="SLOTS N"``).
The counts are from each variant's ``synth_stat.txt`` and include buffers
and tie cells. Macros are not counted.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Cell area (um2)
     - Capacity (G edges/s)
   * - 3
     - 127,217
     - 24,200
     - 2.7
   * - 4
     - 139,450
     - 25,511
     - 3.6
   * - 5
     - 153,769
     - 27,200
     - 3.6 (one-window merge)

Every value is far above the planned 48,000 cells, and SLOTS = 3 comes
nearest, so the top now defaults to 3. Its capacity of 2.7 G edges/s
keeps the required margin over the lanes' 2.4 G edges/s, with the span
bound of 2,048 ticks that three slots need. The bench measured
``capacity_gps`` = 2.6991 and ``sustained_gps`` = 2.4008 at SLOTS = 3
(``signoff run --only design,bench``).

At SLOTS = 4 the largest units were the edge queue (20,080 cells), the
correction (18,200), the loop filter (13,938), the output queue (13,258)
and the loop with its state history (11,167). Most of that is flip-flops
with their hold multiplexers, since ASAP7 has no enable flop, and the
multipliers of the phase detectors, gains and correction. The planned
count in the specification did not allow for either, and it is the
largest open difference from the plan.
