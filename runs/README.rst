Runs
====

Each flow run that decided something, newest last. Timing is setup at SS
with 5% OCV and the specification's uncertainty, on core_clk in mode
func: with placement parasitics and ideal clocks up to placement, with
propagated clocks after the tree, and with global-route parasitics after
global routing. Hold is the repair's count of buffers at the stage.
Areas are standard-cell area without macros, from synthesis unless the
stage says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, SLOTS
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - trial synthesis
     - 3b561f1, 3 / 4 / 5
     - synthesis
     -
     -
     -
     -
     -
     - 127,217 / 139,450 / 153,769
     - trial_synthesis.rst
   * - flat
     - 3b561f1, 4
     - detailed placement
     - -1.329
     - -2031.5
     - not judged
     - not run
     - not run
     - 139,558, 16,807
     - placement.rst
   * - s3base
     - 48b8626 plus merge fix, 3
     - placement repair (legalization failed on the keep-out)
     - -1.046
     - -1446.1
     - not judged
     - not run
     - not run
     - 128,609, 15,700
     - placement.rst
   * - wrapped (invalid: 15,495 registers unclocked)
     - same RTL, 3, wrapped operators
     - detailed placement
     - -0.108
     - -39.7
     - not judged
     - not run
     - not run
     - 121,883, 15,300
     - placement.rst
   * - base (the landing's CI flow)
     - 541fc07, 3
     - detailed placement, checks
     - -0.626
     - -688.1
     - not judged
     - not run
     - not run
     - 133,523, 16,159
     - placement.rst
   * - trial (head-buffer netlist of run base above)
     - 541fc07, 3
     - tree, global route; detailed route stopped in its first iteration
     - not repaired
     - not repaired
     - 7,497 hold buffers
     - 0
     - not finished
     - 133,523, 16,159
     - clock_tree.rst
   * - base
     - 90858af, 3
     - detailed placement, checks, early sign-off
     - -0.177
     - -1.7
     - not judged
     - not run
     - not run
     - 133,039, 16,377
     - placement.rst
   * - base, tree
     - 90858af, 3
     - clock tree and its repair
     - +0.001
     - 0
     - 9,757 hold buffers
     - not run
     - not run
     - 145,759 placed cells
     - clock_tree.rst
   * - base, global route
     - 90858af, 3
     - global route and its repair
     - -0.007
     - -0.007
     - 320 hold buffers
     - 0
     - not run
     - 146,213 placed cells
     - route.rst
   * - base, detailed route
     - 90858af, 3
     - detailed route (first attempt killed for memory)
     - 
     - 
     - 
     - 0
     - 0 after iteration 6
     - 
     - route.rst
   * - base, final and whole sign-off
     - 90858af, 3
     - GDS, ``signoff run`` whole, ``make own-checks``
     - -0.048 (extracted)
     - -0.75
     - -0.005 func FF, -0.043 shift
     - 0
     - 0 (routing), DRC clean
     - 146,213 cells, 18,965
     - signoff.rst
   * - close
     - 90858af, 3
     - placement and checks
     - not repaired there
     -
     - not judged
     - not run
     - not run
     - 133,032, 16,370
     - closure.rst
   * - close, tree
     - 90858af, 3
     - own core_clk tree and its repair
     - +0.040 (repaired from -0.145)
     - 0
     - 2,080 hold buffers
     - not run
     - not run
     - 
     - closure.rst
   * - close, global route
     - 90858af, 3
     - global route and its repair
     - +0.040 (repaired from -0.023)
     - 0
     - 335 hold buffers
     - 0
     - not run
     - 
     - closure.rst
   * - close, detailed route
     - 90858af, 3
     - detailed route, 25 iterations (3 h 13 min, 45.6 GB)
     - 
     - 
     - 
     - 0
     - 318 after 25 iterations, about 160 from iteration 8 on, Rect Only on the trunk's wide nets
     - 
     - closure.rst
   * - close, ECO
     - 90858af, 3
     - repairs on extracted parasitics; reroute stopped (2 million markers)
     - -0.029 before, +0.015 on the old wires
     - -0.257 before
     - -0.0106 before, +0.010 after
     - 
     - not finished
     - 984 cells changed
     - closure.rst
   * - close, final and whole sign-off
     - 90858af, 3
     - GDS of the routed database without the ECO, ``signoff run`` whole, ``make own-checks``
     - -0.029 (extracted)
     - -0.257
     - -0.011 func and shift FF
     - 0
     - 305 router markers, 10 shorts; 153 DRC
     - 136,744 cells, 18,179
     - closure.rst
   * - close2
     - 90858af, 3
     - placement and checks (a first try stopped in detailed placement on the taps inside the keep-out)
     - not repaired there
     -
     - not judged
     - not run
     - not run
     - run close's netlist
     - close2.rst
   * - close2, tree
     - 90858af, 3
     - own core_clk tree (M6 and M7, double spacing) and its repair; two earlier tree steps stopped
     - +0.035 (repaired from -0.146)
     - 0
     - 4,407 hold buffers
     - not run
     - not run
     - 
     - close2.rst
   * - close2, global route
     - 90858af, 3
     - global route and its repair
     - +0.035 (repaired from -0.024)
     - 0
     - 261 hold buffers
     - 0
     - not run
     - 
     - close2.rst
   * - close2, detailed route
     - 90858af, 3
     - detailed route, 5 iterations (2 h 28 min, 46.2 GB)
     - 
     - 
     - 
     - 0
     - 0 after iteration 5
     - 
     - close2.rst
   * - close2, ECO
     - 90858af, 3
     - threshold-voltage swaps on the extracted routed block
     - +0.026 before, nothing to repair
     - 0
     - +0.0036 before
     - 
     - no reroute
     - no cell changed
     - close2.rst
   * - close2, final and whole sign-off
     - 90858af, 3
     - GDS of the ECO's database, ``signoff run`` whole (routing check unfinished), ``make own-checks``
     - met (extracted)
     - 0
     - met, func and shift FF
     - 0
     - 0 in detailed routing; 36,403 DRC markers and 17 wires missing from the GDS after the ECO's rewrite
     - 139,546 cells, 18,454
     - close2.rst
   * - close2, final again
     - 90858af, 3
     - GDS of the routed database itself, ``signoff run`` whole (``SIGNOFF FAIL``: taps, ir)
     - +0.026 (sign-off)
     - 0
     - +0.0036 (sign-off)
     - 0
     - none beyond a stock block's
     - 139,546 cells, 18,454
     - close2.rst
   * - close3, tree
     - 90858af, 3
     - tree and repair (taps put back, macro M7 straps)
     - +0.040 (margin 0.040)
     - 
     - 4,352 buffers
     - 
     - 
     - 
     - close3.rst
   * - close3, global route
     - 90858af, 3
     - global route and repair
     - +0.040 (margin 0.040)
     - 0
     - 296 buffers
     - 0
     - 
     - 
     - close3.rst
   * - close3, detailed route and ECO
     - 90858af, 3
     - detailed route, 4 iterations (2 h 24 min, 46.1 GB); ECO found nothing to repair
     - +0.031 (extracted)
     - 0
     - +0.0021 (extracted)
     - 0
     - 0 after iteration 4
     - 
     - close3.rst
   * - close3, final and whole sign-off
     - 90858af, 3
     - GDS of the routed database, ``signoff run`` whole, ``make own-checks``, ``make handoff``
     - +0.031 (sign-off)
     - 0
     - +0.0021 (sign-off)
     - 0
     - none beyond a stock block's; routing check clean
     - 18,462 (sign-off cell area)
     - close3.rst
   * - release (release 1.0; clean checkout of 0d99733, ``make signoff``)
     - 90858af, 3
     - synthesis to GDS, ``signoff run`` whole and own checks (4 h 46 min); ``make handoff``; every database byte for byte close3's
     - +0.031 (sign-off)
     - 0
     - +0.0021 (sign-off)
     - 0
     - 0 after iteration 4; none beyond a stock block's at sign-off
     - 18,462 (sign-off cell area)
     - release.rst
   * - rtlF, rtlK, rtlM, rtlA (synthesis measures for the ``rtl`` check)
     - 90858af, 3
     - synthesis, floorplan, ``signoff run --only rtl``, placement
     - -0.151 / -0.161 / -0.111 / -0.183 (placed)
     - -2.893 / -3.577 / -1.505 / -3.753
     - not judged
     -
     -
     - 133,249 / 133,394 / 133,641 / 134,000 cells; 25,220 for rtlA
     - equivalence.rst
   * - r11 (clean checkout of 3edc44b, ``make signoff`` with the synthesis measures)
     - 90858af, 3
     - synthesis to GDS (4 h 30 min), whole ``signoff run`` (``SIGNOFF FAIL``: rtl), own checks (core_clk skew 84.2 ps at SS fails), ``make handoff``
     - +0.019 (sign-off)
     - 0
     - +0.0041 (sign-off)
     - 0
     - 0 after 6 passes; none beyond a stock block's at sign-off
     - 18,666 (sign-off cell area)
     - r11.rst
   * - stitch (``rtl`` check against the scan stitching)
     - 90858af, 3
     - placement of the netlist of 4ab5ccb; ``signoff run --only rtl`` on the databases before and after the stitching, and on the stitched one with SI back on D
     - 
     - 
     - 
     - 
     - 
     - 134,000 cells
     - rtl_stitch.rst
   * - skewQ, skewR (SRAM clock feed)
     - revision before the lane stop mends, 3
     - tree and its repair on one placement
     - +0.032 (skewA's repair)
     - 
     - 6,111 / 6,904 buffers
     - 
     - 
     - 137,748 cells
     - tree_sram.rst
   * - rev1, rev2, rev3 (trials of the revision)
     - 761c604 / 862800b / 5e21089, 3
     - tree; rev2 also global routing and its repair
     - -0.041 / +0.013 / +0.039 (tree, sign-off constraints); rev2 +0.038 after global routing
     - 
     - 6,090 / 6,073 and 237 / 6,015 buffers
     - rev2: 0
     - 
     - 137,413 / 137,706 / 137,749 cells; 25,577 for rev3
     - revision_trial.rst
   * - r12 (clean checkout of 047bbf0, the revised RTL to GDS)
     - 047bbf0, 3
     - synthesis to GDS (2 h 6 min), whole ``signoff run --record`` (``SIGNOFF FAIL``: routing; rtl open), own checks (core_clk skew 98.9 ps at SS fails; ``rtl`` on the unstitched copy fails), ``make handoff``
     - +0.025 (sign-off)
     - 0
     - +0.0025 (sign-off)
     - 0 (M2 53.9%)
     - 1 after 25 passes; none beyond a stock block's at sign-off
     - 19,124 (sign-off cell area); 137,731 cells
     - r12.rst
   * - r13 (clean checkout of 95a4133: array flops named by word and bit, own feeds for distant gated regions, M3 blocked beside SRAM side edges)
     - 047bbf0, 3
     - synthesis to GDS (3 h 6 min), whole ``signoff run --record`` (``SIGNOFF PASS``), own checks (all pass; core_clk skew 54.8 ps at SS), ``make handoff``; a trial tree with BUFx24 feeds from the same placement (skew 61.2 ps at the tree step, reverted)
     - +0.026 (sign-off)
     - 0
     - +0.0049 (sign-off)
     - 0 (M2 54.4%)
     - 0 after 5 passes; none beyond a stock block's at sign-off
     - 19,187 (sign-off cell area); 137,750 cells
     - r13.rst
   * - r14 (run r13's flow with the detailed router on jemalloc; the ECO's second stage on a copy of the routed database)
     - 047bbf0, 3
     - synthesis to GDS, ``make signoff`` (``SIGNOFF PASS``, own checks all pass); ``make eco-trial`` with 40 ps of setup margin asked
     - +0.026 (sign-off)
     - 0
     - +0.0049 (sign-off)
     - 0 (M2 54.4%)
     - 0 after 5 passes (3 h 17 min, 40.9 GB); none beyond a stock block's at sign-off
     - 19,187 (sign-off cell area); 137,750 cells
     - r14.rst
