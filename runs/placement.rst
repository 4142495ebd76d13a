Placement runs
==============

First full netlist (flat)
-------------------------

The first complete RTL at SLOTS = 4 (139,558 cells) was taken through
detailed placement on the designed floorplan (``placement_flat.png``:
track unit blue, SSC unit green, output queue magenta, register file
cyan, lanes orange, merge yellow, records purple, macros grey, the SE
keep-out outlined). Two flow settings came out of getting it placed at
all. Timing-driven global placement sat in its built-in repair for over
25 minutes without finishing its first net, while the same repair after
placement took two minutes, so ``GPL_TIMING_DRIVEN`` is off. A scan_en
net with 15,600 loads stalled repair, so the scan swap now drives the SE
pins through a BUFx4 tree of 32 loads a buffer.

Setup on core_clk missed by far more than the target of -0.056 ns::

    Startpoint: track/edge_queue/read_ptr[0]$_SDFF_PP0_
    Endpoint: track/edge_queue/eq_room[5]$_SDFF_PP1_
    ...
                                   -1329.45   slack (VIOLATED)

All 3,124 failing endpoints were in the track and SSC units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Failing endpoints
   * - edge queue and repack
     - -1,329
     - 2,186
   * - loop filter (35 x 8 gain products)
     - -359
     - 304
   * - loop (F3 update into the state history)
     - -216
     - 368
   * - correction (slope products)
     - -165
     - 202
   * - phase detectors (offset products)
     - -128
     - 64

The rx clocks (+0.26 ns), hclk (+0.80 ns) and mode shift (above +5 ns)
passed. Eight cells also landed in the SE keep-out, which was a soft
blockage.

Fixes
-----

The repack loop ran from the edge queue's read pointer through 32:1
read multiplexers, 48-bit compares and the pop count back to the
pointers, about 2.4 ns of logic. The first 2 x SLOTS queue entries now
sit in registers that the repack reads directly (commit 7d8f883), which
took the unplaced estimate of that loop from 1,689 to 1,279 ps.

We also tried synthesis with wrapped operators (Han-Carlson adders,
Booth multipliers), which read -0.108 ns after placement repair where
the plain mapping read -1.046 ns. That figure was not real. Wrapped
operators need a hierarchical OpenROAD database, and in it the scan
swap's SDFH flops lost their clock connection: the constraint check on
the placed database found 15,495 unclocked registers and 47,831
unconstrained endpoints. The flow is back on the plain mapping, and
wrapped operators wait for a scan swap that keeps the hierarchy intact.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - s3base, plain mapping
     - -1.046
     - -1446.1
     - 2,313
   * - wrapped (invalid, registers unclocked)
     - -0.108
     - -39.7
     - 806

The first two figures are from the resized database before legalization. The
keep-out is now a hard blockage, with the rows under it cut short so
that taps and endcaps stay out of it too (a hard blockage over whole
rows failed legalization with 235 endcaps outside their rows); the rows
come back before the clock tree is built.

Current placement (base)
------------------------

The RTL with the head buffer, at SLOTS = 3 and with the plain operator
mapping, was run from a clean checkout exactly as CI runs it
(``make check-place``, then ``make early``): synthesis 8.9 minutes,
floorplan 4.7, global placement 15.6, repair and legalization 8.5, on 8
threads. The picture is ``placement.png``. Every floorplan and scan check
passed (utilization 52.8% at the floorplan after the scan swap, SE
keep-out empty, 15,472 SDFH flops, SLVT 20.4% of 134,036 cells), and the
constraint check found every name matched and every endpoint constrained
in the modes flow, func and shift.

.. list-table::
   :header-rows: 1

   * - Clock (func)
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - core_clk
     - -0.626
     - -688.1
     - 2,910
   * - rx_clk0 to rx_clk3
     - +0.246 to +0.281
     - 0
     - 0
   * - hclk
     - +0.786
     - 0
     - 0

Shift passes with more than +5.1 ns on every clock. The worst core_clk
path is still the repack loop, now from the head buffer::

    Startpoint: track/edge_queue/head[0][7]$_DFF_P_
    Endpoint: track/edge_queue/head[1][13]$_DFF_P_
                                   -625.88   slack (VIOLATED)

What remains in that loop is the 48-bit compares of the head edges
against the segment tracker's boundaries and the reference time, and the
pop count's fan-out into the shift multiplexers. The next step is to
register per-entry compare flags in the head buffer and drive the shift
selects one-hot, and to take the wrapped operators up again once the
scan swap keeps a hierarchical database intact.

Not checked in these runs: hold (judged after the clock tree), routing
congestion beyond the placer's own estimate (final weighted congestion
1.064 in the flat run), and the clock tree.
