Trial runs of the revision (runs rev1, rev2, rev3)
==================================================

Before the revision goes through the whole flow, we ran it through the
tree step, and once through global routing, to judge its timing and
congestion. Each run is the flow of main at the commit named, from
synthesis, on 6 threads (global routing on 8), in a variant of its own.
Setup is read with the sign-off constraints of mode func at SS with 5%
OCV and placement parasitics (``scripts/own/timing_session.tcl``), the
tree with ``scripts/own/clock_tree.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Setup at SS (ps)
     - Hold buffers
     - core_clk at SS: max, skew (ps)
     - Cells
   * - rev1
     - 761c604
     - tree; global routing stopped during its repair
     - -41.4 after the tree (``track/edge_queue/flags`` of ``in_room``)
     - 6,090
     - 328.2, 55.2
     - 137,413
   * - rev2
     - 862800b
     - tree and global routing with their repairs
     - +12.7 after the tree (``tracker/room``), +38.3 after global routing
       (the repair's figure, global-route parasitics)
     - 6,073 and 237
     - 328.1, 54.7
     - 137,706
   * - rev3
     - 5e21089
     - tree
     - +39.5 after the tree (``tracker/dividend_low``)
     - 6,015
     - 328.8, 55.4
     - 137,749

Run rev1's worst paths ran from the tracker's ``seg_len`` through the
subtract that gives the room left in a segment after a jump, and on
through the edge queue's compare of every head entry against it, into
the ``in_room`` flags, all in one cycle::

    track/edge_queue/flags[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1360.50 1401.87  -41.37 (VIOLATED)
    track/edge_queue/flags[53]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1361.30 1392.80  -31.50 (VIOLATED)

The room is read only in the cycle after the division's last digit, so
rev2 registers it in that last cycle from the digit's remainder. Its
worst path was then the room register itself, through the trial
subtract, the digit's remainder and the second subtract. Rev3 computes
the room as one of eight candidates, (digit + 1) x L less the partial
dividend, each a subtract beside the trials, and the digit only selects
one. That gave the same value as the old formula in 200,000 random cases
with the remainder below L, and the bench fails with the room forced to
0.

Rev2's global routing ended with no overflow, M2 55.0% used (run r11:
52.3%), and its repair left +38.3 ps of setup and inserted 237 hold
buffers. Hold after the tree is met at FF in every mode, as in run
skewR (``tree_sram.rst``). Rev3 was not routed. The latest core_clk
register at the tree comes about 18 ps later than in run skewR (328.8
against 310.1 ps), so the routed skew is expected near 67 ps if routing
again brings the SRAM pins 24 ps earlier. That waits for the full run.

Shift hold of ``scan_en`` at the SE pins, read on rev3's tree with the
shift constraints at FF and placement parasitics, now that it is no
longer waived into the lane and hclk flops:

.. list-table::
   :header-rows: 1

   * - Flops on
     - SE pins
     - Worst hold slack (ps)
   * - ``rx_clk0`` to ``rx_clk3``
     - 239 each
     - +237.3 (``rx_clk3``) to +337.9
   * - ``hclk``
     - 126
     - +354.6
   * - ``core_clk``
     - 15,084
     - +41.0

The lane and hclk trees arrive well before core_clk's, from whose mean
arrival ``scan_en`` is launched, so these paths need no repair. The
sign-off figure, with extracted parasitics, comes with the full run.
