SRAM clock feed of the core_clk tree (runs skewR and skewQ)
===========================================================

Run r11 missed the core_clk skew limit at SS by 4.2 ps on the routed
block: 84.2 ps from an SRAM clock pin at 229.3 ps to a register at
313.5 ps. At its tree stage, with placement parasitics, the same pins
sat at 254 to 275 ps, so routing took about 24 ps off the SRAM branch
and left the registers where they were. The SRAM buffers hung on the
quadrant nets, one level above the register regions, with a BUFx4f
ahead of each SRAM driver.

We tried two ways of bringing the SRAM pins later, each with the tree
step alone on the same placement (the RTL of this revision before the
lane stop mends, flow constraints with the crossing hold waivers by
clock), 4 threads each, side by side. The figures come from
``scripts/own/clock_tree.tcl`` on ``4_cts.odb`` with placement
parasitics, and the hold buffers from the tree step's repair.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM feed
     - SRAM pins, SS (ps)
     - core_clk at SS: min, max, skew (ps)
     - Skew at FF (ps)
     - Hold buffers
   * - base (netlist of 4ab5ccb, as r11)
     - quadrant net, one BUFx4f
     - 253.6 to 275.0
     - 253.6, 314.8, 61.2
     - not read
     - 5,008
   * - skewQ
     - quadrant net, two BUFx4f
     - 269.7 to 291.9
     - 261.6, 315.8, 54.2
     - 49.6
     - 6,111
   * - skewR
     - nearest region net, one BUFx4f
     - 286.4 to 307.0
     - 261.6, 310.1, 48.6
     - 39.8
     - 6,904

If routing again takes about 24 ps off the SRAM branch, skewQ would end
near 70 ps and skewR near 50 ps, the earliest sink being a register
there. We took skewR, since the 4 ps miss of r11 came from exactly that
shift and skewQ would leave only about 10 ps for it. It costs about 800
more hold buffers at the tree than skewQ. After skewR's repair, hold at
FF is met in the flow constraints (worst +4.6 ps at an edge-record
write-data pin, with the flow's 20 ps extra uncertainty there) and in
the sign-off modes func and shift (worst +9.5 ps).

The trials also showed the crossing hold fault of the constraints: with
the hold waivers naming D pins, the floorplan's scan swap emptied the
lists and the flow then timed no hold path from core_clk at all. Its
tree repair found 4 hold endpoints instead of about 1,900 (run skewA,
not kept). The flow now waives those crossings by clock.

Not yet measured: the routed skew of the new feed, which needs the
next full run.
