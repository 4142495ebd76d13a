Closure run (run close)
=======================

Run close is the second full pass of the frozen RTL (90858af), from
synthesis to a signed-off GDS attempt, with the flow of commit 750ff6a
(variant ``base`` in ``build/``), stage by stage with that commit's
``make`` targets up to detailed routing, then the ECO, and the final
stage without the ECO's result (as ``make final`` runs it now). It takes up the misses of run base's
whole sign-off run (``signoff.rst``) class by class.

Supply grid in the south row
----------------------------

Run base's ``grid`` check found 1,173 VDD and 1,183 VSS pins and shapes
cut off, all at x = 126.7, 150.1, 173.4 and 196.7 um::

    [WARNING PSM-0038] Unconnected shape on net VDD at (126.738um, 2.421um) - (127.008um, 2.439um), layer: M1.

These are not the 4.3 um pin channels between facing SRAMs, as the
first reading had it, but the 0.28 um gaps between SRAMs that stand back
to back. The floorplan had no rows there. ``flow/pre_cts.tcl`` gave back
the rows that the SE clock keep-out had cut, and took every row of the
south band that ended west of the keep-out for one of them, so the rows
between the south SRAMs were stretched to the core's east edge, under
the macros. The legalizer then put hold buffers, taps and fill into the
gaps, where no strap reaches. The pin channels themselves are fed: in
run base's placed database a VDD and a VSS M5 strap crosses every row
of them, and in the channel that we opened (x = 113 um) the via stack
reaches each rail. No grid row of run base pointed at a channel.

Now only rows that end within a site of the keep-out's edge are
extended. ``scripts/check_floorplan.py`` checks that every row is crossed
by a VDD and a VSS M5 strap, that every standard cell sits on such a
row, and that no row runs under a macro. On run base's database after
the tree it fails (``no row under a macro (855 are: ROW_1_1, ...)``);
on run close's placement and final database it passes. CI runs it on
the placement, ``make own-checks`` on the final database.

Flow settings
-------------

* Synthesis names every flop after its register (``flow/synth.tcl``:
  ``splitnets`` and ``rename -wire`` before the flops are mapped). The
  netlist came out at 133,032 cells and 25,077 um2, against 133,039 and
  25,084 in run base. The flops already carried their register names in
  run base, so this did not change the pairing of the ``rtl`` check
  (below).
* The SRAM clock pins get BUFx16f, or BUFx24 where three or four pins
  share a driver. Run base's placement had 81 ps of slew at the
  register-file pins with BUFx12f.
* The setup repairs after the tree and after global routing aim 40 ps
  past zero, the loss that run base saw between global routing and
  sign-off. Slew and capacitance are repaired 15% and 10% inside their
  limits.
* A hold margin of 20 ps was tried first. The tree step then found
  11,044 endpoints to buffer, nearly all scan links, and had inserted
  7,200 buffers when we stopped it. With 10 ps it inserted 2,080.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold
     - Other
   * - placement
     - not reported (no repair there)
     -
     - utilization 53.2% at the floorplan; every floorplan check passes
   * - tree, before its repair
     - -145.0 (96 endpoints)
     - 1,301 endpoints under 10 ps
     - own tree, placement parasitics
   * - tree, after its repair
     - +40.0
     - 2,080 hold buffers
     - 43 buffers, 341 cells resized
   * - global route, before its repair
     - -23.4
     -
     - 0 overflow, M2 50.4%, M3 37.2%, M4 32.1% used
   * - global route, after its repair
     - +40.0
     - 335 hold buffers
     - 104 slew pins repaired with 169 buffers
   * - detailed route
     - not timed
     -
     - 25 iterations, 3 h 13 min, 45.6 GB; 318 markers left
   * - ECO, before its repairs (extracted)
     - -29.0 (TNS -257.2)
     - -10.6 ps
     - 13 slew, 7 capacitance pins
   * - ECO, after its repairs (old wires)
     - +15.0
     - +10.0 ps
     - reroute stopped, not in the layout

The core_clk tree after its step, with placement parasitics and without
OCV derate (``scripts/own/clock_tree.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion max (ps)
     - Skew (ps)
     - SRAM pins (ps)
   * - SS
     - 306.8
     - 67.9
     - 238.9 to 260.7
   * - FF
     - 213.4
     - 50.2
     -

The SRAMs take the clock up to 45 ps ahead of the mean register, which
gives their inputs hold margin. The lane trees stay at 104.6 to 124.3 ps
with at most 5.4 ps of skew at SS.

Detailed routing
----------------

Detailed routing ran 25 iterations on 8 threads in 3 h 13 min and held
45.6 GB at its peak (run base: 44.4 GB on 10 threads), with about 1 GB
in swap while the other jobs of the session ran. The first iteration
left 45,389 markers, the second 7,126 and the third 5,527, as in run
base, but from the 8th iteration on about 160 stayed::

    Viol/Layer          M2     M4     M5     M6
    Metal Spacing        0      5      0      0
    Rect Only            6     90     57      6

Nearly all are on the core_clk trunk, quadrant and region nets, which
``flow/clock_trunk.tcl`` gives a rule of double width and spacing. At
double width their joins and via landings are not rectangles, which
ASAP7's rules forbid, and the router could not clear them. So the router
did not keep the wider rule cleanly. The ECO takes every net off its
non-default rule and routes it again at the default width, and the next
run should try the trunk with double spacing alone.

ECO on the routed database
--------------------------

``make eco`` (``flow/eco.tcl``) extracted the routed block, read the flow
constraints again on the extracted clock and repaired it. Its report::

    == before, flow constraints
    setup WNS    -29.0 ps  TNS     -257.2 ps  hold WNS    -10.6 ps  TNS     -281.7 ps
    slew violations 13  capacitance violations 7
    == after the functional repairs (SPEF of the old wires)
    setup WNS     15.0 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps
    slew violations 0  capacitance violations 0
    == 38 nets taken off their non-default rule
    == edits: 984 cells new, resized or moved, 2021 nets rerouted

So global routing's 40 ps of margin was not enough: extraction read
69 ps less than global routing on the same endpoints (the edge queue's
compare flags again). The repairs closed every figure on the old wires.
The reroute did not work. Detailed routing read 1,316,822 guides, as
many as the first routing had, and at 30% of its first iteration
reported 2,011,162 markers, so it was routing far more than the 2,059
changed nets against the wires that were already there. We stopped it
after 12 minutes, because at that rate the session would have ended
before sign-off. The cause is not found. Both earlier trials of this
stage (on run base's database) were stopped before detailed routing
gave a figure, so the reroute had never been seen to work. ``make
final`` therefore reads the routed database without the ECO, and the
ECO's repairs are not in the signed-off layout.

Whole sign-off run
------------------

``make final`` streamed the routed database without the ECO, and
``signoff run`` whole judged it in 53 minutes: ``SIGNOFF FAIL``, 19 checks pass, ``grid`` failed
only on its two pending rows, which no longer fail and are removed, and
``routing``, ``drc`` and ``lvs`` failed on markers that are now listed
in ``signoff/pending``. The grid
is in one piece now: ``grid`` passes on VDD and VSS, and ``lvs`` finds
no opens and no untapped well. What still fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Run base
     - Run close
   * - slack, setup func SS
     - -0.048 ns, 25 endpoints
     - -0.029 ns, 18 endpoints (edge-queue read pointer to compare flags)
   * - slack, hold FF
     - func -0.005 ns (6), shift -0.043 ns (5 to 11, scan inputs)
     - func and shift -0.011 ns (80, 82), edge-record write data into the
       north SRAMs; the scan inputs pass
   * - electrical
     - 67 slew pins, 1 capacitance pin
     - 13 slew pins (worst 0.346 ns), 7 capacitance pins (26.3 fF), edge
       record
   * - clocks, slew at TT
     - 24 pins, worst 106.7 ps
     - 23 pins, worst 100.3 ps, edge-record registers behind the records
       clock gate
   * - grid
     - VDD and VSS cut off
     - pass
   * - ir
     - not computed
     - 3.20% (VDD) and 3.21% (VSS), 22.4 mV, at the core_clk root buffer
       (272.6, 2.2) um
   * - lvs
     - opens and 78 untapped wells
     - 4 shorts, from the routing markers
   * - drc
     - clean
     - 153 markers in 8 rules (M4 to M7 widths of twice the minimum, M4
       and M5 bends, one V4 spacing)
   * - routing
     - clean
     - 305 markers in 23 rules (243 Rect Only on the trunk's nets) and 10
       shorts
   * - rtl
     - 4,229 registers, 16 macro inputs
     - the same, a fault of the command (above)

The ECO's report before its repairs read exactly sign-off's figures
(-29.0 ps setup, -10.6 ps hold, 13 slew and 7 capacitance pins), so its
repairs would have closed slack and electrical had its reroute worked.
The drop map's worst region is the SE corner, at the core_clk root
buffer (BUFx24, which switches every core cycle) on the corner rows of
the core. Our own checks (``make own-checks``) all pass except the
core_clk tree:

.. list-table::
   :header-rows: 1

   * - Check
     - Run close
   * - core_clk insertion and skew, SS / FF
     - 364.1 / 311.1 ps, 108.8 / 93.5 ps (fail: 350, 80); SRAM pins 255 to
       280 ps at SS
   * - rx_clk insertion, capture skew (both modes, SS / FF)
     - at most 124.3 / 73.4 ps, skew at most 2.3 ps (pass)
   * - lane pin window (both modes, SS and FF)
     - worst +370.4 ps setup, +244.7 ps hold (pass)
   * - rows, pins and pin order on the final database
     - pass
   * - SLVT share, utilization
     - 17.9% of 136,744 cells, 54.5% (pass)
   * - scan shift, four-state reset simulation
     - 16 of 16 chains, every control output known (pass)
   * - module equivalence (``rtl_equiv.py``)
     - 66 of 66 modules, 28 minutes (pass)

The core_clk tree lost 57 ps of insertion and 41 ps of skew between the
tree step's estimate and the extracted layout, with the trunk's wires
in the illegal double width; that is not analysed further.

The rtl check
-------------

Sign-off's ``rtl`` check on the new synthesized netlist (run on the
placed database, 10 minutes) still reads::

    registers: 4229 of 16508 registers' next states differ from the RTL
    macros: 16 of 1648 macro inputs differ from the RTL
    167 registers of the RTL have no partner, 78 of the final netlist

``equiv`` on the same netlist passes (16,167 of 16,167 registers). We
followed the first points back. ``regfile.bridge_ack`` reads
``bridge_state[2:0]`` and ``execute_kind[1:0]`` in the RTL, while
synthesis recoded both machines one-hot (``bridge_state[0..5]``,
``execute_kind[0..2]``). The two next-state functions are equal in every
one-hot state, but the check pairs ``execute_kind[0]`` by name alone
(RECORD in the RTL, REGISTER in the netlist) and leaves the state bits
unpaired, so they become free inputs on each side. The accumulator's
``waddr_in`` and ``wen_in`` come from ``write_seg[0]`` and
``write_pair[0]`` in the RTL, which synthesis merged into their equal
copies ``write_seg[1]`` and ``write_pair[1]``, and the check leaves the
RTL copies unpaired. The other points have the same cause: ``pr_addr``
merged into ``rec_rd_addr``, the lane FIFOs' top Gray bits merged into
their pointers, and memory words such as ``read_ptr[1][3]`` kept as
``read_ptr[0][8]``.

``scripts/own/rtl_equiv.py`` stands in for that part. It proves each
module instance that holds an unproved point equal to the RTL with
Yosys, with the recoded machines and merged registers paired explicitly
and the pairings proved: 66 of 66 modules, 12,883 points, 34 minutes on
this netlist. Changing the gate before ``bridge_ack`` from AOI21 to
OAI21 makes it fail on exactly that register. 878 product and carry-save
bits of the phase detectors, loop, loop filter and correction are
assumed equal there (without that the loop modules ran past 15 minutes);
they rest on sign-off's own proof of those registers, a few of them on its random runs. Both rows stay in
``signoff/pending`` as faults of the command.
