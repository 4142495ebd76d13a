Integration notes
=================

These notes are for the team that places four Chipinge-SSCA blocks in
the analysis ASIC, one per input channel.

Clocks and resets
-----------------

``core_clk`` enters at the SE corner of the block, where the clock
generator sits, and must run at 900 MHz or less. Each ``rx_clkN`` is the
forwarded clock of its lane from the sampler die, and ``hclk`` is the
fabric clock. The six clocks are asynchronous to each other and the
block needs no phase relation between them.

Every reset may be asserted and released at any time, in any order.
Hold each one low for at least its minimum time in the interface page
(32 ``core_clk`` cycles for ``core_rst_n``, 8 ``rx_clkN`` cycles for a
lane, 2 ``hclk`` cycles for ``hresetn``) with the clocks running. The
block needs no reset sequence: a lane whose clock is not running yet can
be held in reset or simply left disabled in ``CTRL.LANE_EN``.

Start-up
--------

A typical start-up, after the resets, is:

1. Poll ``HSTATUS.CORE_READY`` until it reads 1.
2. Write ``FREQ_INIT`` with the nominal data rate (UI per tick, for
   example 0x0100_0000 for a UI of 256 ticks), ``SSC_CFG`` with the SSC
   period (L = period / 128 ticks) and the gains if the defaults do not
   suit.
3. Write ``CTRL.LANE_EN`` = 0xF. The first record to arrive restarts the
   loop, and the first profile applies two spans later.

Ports and budgets
-----------------

The pin order and sides are fixed by the floorplan: lanes on the west
edge in lane order (lane 0 northmost) with each ``rx_clkN`` in the middle
of its lane's pins, the TIE stream on the east edge, AHB-Lite on the
north edge, ``core_clk`` and ``core_rst_n`` at the east end of the south
edge and the test ports on the south edge. The timing budgets at the
pins are in the constraints for each mode (``constraints/``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pins
   * - Lanes
     - Data valid 400 ps before and 350 ps after the rising edge of
       ``rx_clkN`` at its pin
   * - TIE stream
     - Output delay 500 ps, ``tie_ready`` input delay 450 ps, from the
       mean ``core_clk`` arrival
   * - AHB-Lite
     - Input and output delay 1,800 ps, from the mean ``hclk`` arrival

Test
----

``test_mode`` and ``scan_en`` must be tied low in functional use. In
scan shift every clock runs at 100 MHz with ``test_mode`` high. The
block has 16 scan chains, each inside one clock domain.
