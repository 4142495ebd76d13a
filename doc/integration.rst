Integration notes
=================

These notes are for the team that places four Chipinge-SSCA blocks in
the analysis ASIC, one for each input channel. The block is a hard macro
of 284.526 x 180.36 um. The four sampler lanes come in on the west edge,
the TIE stream leaves on the east edge and AHB-Lite comes in on the north
edge. ``core_clk`` enters at the east end of the south edge, and the
supply is taken from the block's own M8 and M9 straps.

The figures come from run r13, the layout of the current RTL from a
clean checkout, its whole sign-off run, which ends ``SIGNOFF PASS``, and
its hand-off views (``runs/r13.rst``). Every timing figure rests on the
SRAM macros' Liberty files, which are typical only, and is therefore an
estimate.

Pins
----

The order of the pins along each edge is given in ``doc/pin_order.csv``.
The block has 362 signal pins, each a 0.024 x 0.24 um shape on the
outline, and the two supply pins described under `Supply`_.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - The four lanes, lane 0 northmost, each ``rx_clkN`` among its
       lane's stamp pins
     - M4
   * - East
     - ``tie_data``, with ``tie_ready`` and ``tie_valid`` in the middle
     - M4
   * - North
     - AHB-Lite, ``hclk`` among the write data pins
     - M5
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` at the
       west end, ``core_rst_n`` and ``core_clk`` at the east end
     - M5

Clocks
------

The six clocks are asynchronous to each other, and the block needs no
phase relation between them. ``core_clk`` comes from the clock generator
at the SE corner and must run at 900 MHz. Most promises hold down to
833 MHz, but the lane offset across a restart needs the full rate (see
`Lowest core clock`_). Each ``rx_clkN`` is the forwarded clock of
its lane from the sampler die, and ``hclk`` is the fabric clock. In scan
shift every clock runs at 100 MHz.

The table gives the insertion delay from each clock pin to the clock pins
of the registers and SRAMs, with an ideal edge at the pin and no OCV
derate. The timing models hold the same delays. The own checks of the
README time the same pins behind the BUFx4 that the constraints put in
front of each clock port, and read 19 ps (``core_clk``, mean) to 30 ps
(``hclk``, mean) more at SS.

.. list-table:: Clock insertion delay, run r13 (ps)
   :header-rows: 1

   * - Clock
     - Period, func / shift
     - Sinks
     - SS min / mean / max
     - FF min / mean / max
   * - ``core_clk``
     - 1,111 / 10,000
     - 15,108
     - 230.0 / 242.3 / 284.8
     - 160.6 / 174.1 / 203.3
   * - ``rx_clk0``
     - 1,666 / 10,000
     - 239
     - 88.7 / 91.2 / 93.3
     - 53.4 / 55.5 / 57.4
   * - ``rx_clk1``
     - 1,666 / 10,000
     - 239
     - 88.4 / 90.8 / 93.0
     - 53.0 / 55.1 / 57.1
   * - ``rx_clk2``
     - 1,666 / 10,000
     - 239
     - 86.5 / 90.5 / 94.9
     - 50.5 / 55.4 / 59.3
   * - ``rx_clk3``
     - 1,666 / 10,000
     - 239
     - 89.2 / 91.7 / 94.7
     - 53.4 / 55.7 / 58.5
   * - ``hclk``
     - 4,000 / 10,000
     - 126
     - 74.0 / 76.1 / 78.6
     - 44.9 / 47.0 / 49.6

The TIE and AHB budgets below count from the mean arrival at the block's
registers, so the top should balance its own tree to that mean. For
example, the histogram block's registers on the TIE stream should see
``core_clk`` 242 ps (SS) or 174 ps (FF) after it reaches the block's
pin. In run r13's sign-off the registers at the TIE ports lay within
11.2 ps (SS) and 7.8 ps (FF) of the mean, and sign-off's BUFx4 on every
pin put the mean arrival 13.2 ps (SS) and 5.1 ps (FF) later than the
table. The latest ``core_clk`` registers arrive 42.5 ps after the mean
at SS.

Lowest core clock
~~~~~~~~~~~~~~~~~

Several promises hold only while the core is fast enough against the
lanes and ``hclk``. The table gives each one with its condition, for
lanes at 600 MHz (period ``T`` = 1.666 ns), ``hclk`` at 250 MHz (``Th``
= 4 ns) and a core period ``Tc``. The highest of the bounds is the
lowest ``core_clk`` at which all of them hold, 900 MHz.

.. list-table::
   :header-rows: 1

   * - Promise
     - Condition
     - Lowest ``core_clk``
   * - No edge refused at full lane load with ``tie_ready`` high
     - Three edges a core cycle above the lanes' 2.4 G edges/s, with
       margin for batches closed early at segment boundaries and for the
       edge queue to drain after a restart
     - 833 MHz (measured)
   * - Lanes up to three windows apart at any phase, in steady running
     - ``d < 8 - 5 Tc / T`` for every ``d`` below 4, so ``Tc <= 0.8 T``
     - 750 MHz
   * - The same while another lane stops
     - ``d < 9 - 7 Tc / T``, so ``Tc <= 5 T / 7``
     - 840 MHz
   * - The same while a stopped lane runs again
     - ``d < 8 - 6 Tc / T``, so ``Tc <= 2 T / 3``
     - 900 MHz
   * - No late acknowledge taken for a new request after ``hresetn``
     - ``22 Tc < 9 Th``
     - 611 MHz
   * - Profile of span ``sigma`` applied in span ``sigma + 2``
     - 4,362 ``Tc`` within the shortest span, 2^23 ticks (13.7 us),
       from a first batch at the start of the span
     - 320 MHz
   * - 4 to 20 wait states on every core access
     - ``3 + ceil(3 Tc / Th) + ceil(10 Tc / Th) <= 20``, and
       ``10 + ceil(10 Tc / Th) <= 20`` after ``hresetn``
     - 250 MHz

The first bound is measured. Three edges a cycle match 2.4 G edges/s at
800 MHz, and what lies above that is the margin for the batches closed
early and for the drain after a restart. With every lane sending an edge
in every window (case ``workload``), 820 MHz refused edges and 833 and
850 MHz did not. The three lane rows follow from the lane offset bounds
of the specification (section Merge and acceptance), where ``d`` is the
lead of a lane in rx cycles. The last of them has no margin at 900 MHz.

The AHB bounds count cycles of the bridge. A core access holds
``hreadyout`` low for one ``hclk`` cycle while the request is raised, up
to 2 core cycles while the request passes the core's synchronizer,
3 core cycles for a register or 8 for a record or profile read until the
acknowledge rises, and then up to one ``hclk`` cycle to reach an edge
and two more through the slave's synchronizer. A transfer that follows
the previous one at once first waits for that acknowledge to fall,
3 core cycles and the same ``hclk`` cycles. In the first 8 cycles after
``hresetn`` rises the slave raises no request, so an access taken in the
first cycle after it waits 7 cycles more. At 900 MHz the bounds give 7
and 13 wait states, the most that simulation showed.

The settling guards against a request that was in flight when
``hresetn`` fell. The core may still serve it, and the slave must not
take that late acknowledge for the answer to its next request. The core
sees the request fall within 2 core cycles, and the slave allows 20 for
any access to end with the acknowledge low (a register access takes 3,
a record or profile read 8). The slave raises its next request no
earlier than 10 ``hclk`` cycles after the first reset edge (2 cycles of
reset and 8 of settling), and the old acknowledge must be low one cycle
before that, hence ``22 Tc < 9 Th``.

The estimator must finish within one span (its length in core cycles
is in the specification, section SSC profile), so that the next span end
finds it idle and its profile applies in the second span after the one
it was measured in.

Lane inputs
-----------

Each lane is single data rate and center-aligned. The sampler launches
each record so that the rising edge of ``rx_clkN`` falls in the middle of
the data eye. At the block's pins the lane's data must be valid from 400 ps
before to 350 ps after each rising edge of its own ``rx_clkN``. At
600 MHz that leaves 916 ps of the 1,666 ps period for the data to change,
and the skew between a lane's clock and its data, through the sampler,
the package and the top's routing, must stay inside it. Between lanes
nothing is assumed beyond the sampler's common time base for the window
number and the offset given under `Known limits`_. The capture flops sit
right behind the pins on their own short ``rx_clkN`` tree, and the table
shows how much of the window the block itself uses.

.. list-table:: Lane pin window, run r13, worst of the four lanes (ps)
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
     - Valid window the block needs at the pins
   * - SS
     - +382.9
     - +243.7
     - 17 before to 106 after the edge
   * - FF
     - +374.5
     - +280.8
     - 26 before to 69 after the edge

The needed window includes the 50 ps setup and 8 ps hold uncertainty of
``rx_clkN``. It comes from ``make own-checks`` (``lane_capture``), which
times the 24 data pins of each lane into their capture flops against the
400/350 ps window. ``make handoff`` now runs the same check on the final
database and hands its reports over as views (``ssca_lanes*.rpt``, see
`Hand-off views`_). The next table gives each lane from the merged report
of run r13.

.. list-table:: Lane capture in mode func, run r13 (ps)
   :header-rows: 1

   * - Lane
     - Setup slack, SS / FF
     - Hold slack, SS / FF
     - Capture-flop skew, SS / FF
     - ``rx_clkN`` insertion, SS / FF
   * - 0
     - +385.8 / +375.5
     - +247.7 / +283.6
     - 0.6 / 0.7
     - 118.1 / 68.1
   * - 1
     - +392.2 / +378.2
     - +244.5 / +281.6
     - 0.9 / 1.0
     - 117.2 / 67.8
   * - 2
     - +395.3 / +380.4
     - +246.3 / +281.4
     - 1.4 / 1.3
     - 115.9 / 68.1
   * - 3
     - +382.9 / +374.5
     - +243.7 / +280.8
     - 2.0 / 1.8
     - 119.7 / 69.6

The slacks are the worst of the lane's 24 capture flops, with the OCV
derate. Skew is the spread of the ``rx_clkN`` arrival across those flops
and insertion the latest arrival, both without the derate, and the check
holds them to 20 ps and 150 ps. In mode shift the 10 ns period makes
every setup slack 8,334 ps larger, and hold, skew and insertion are the
same as in func.

``rx_clkN`` must run during a lane reset. A joined lane whose clock stops
leaves the merge after a timeout (see the interface page), and a lane
whose clock is not running yet can be held in reset or left disabled in
``CTRL.LANE_EN``. A single period of ``rx_clkN`` longer than two
``core_clk`` cycles (2.22 ns at 900 MHz) counts as a stop too.

TIE stream and AHB-Lite
-----------------------

Both interfaces are budgeted from the mean clock arrival at the block's
registers, as if the registers on both sides were clocked together. The
hand-off constraints give the same budgets against the clock pins at
each corner. For example, ``tie_ready`` may arrive 450 ps after the mean
``core_clk`` arrival, and the reference register sees ``core_clk``
274.5 ps after the pin at SS (its late arrival, with the OCV derate), so
the SS constraints hold an input delay of 724.5 ps.

.. list-table:: Interface budgets, run r13 (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - From the mean arrival, max / min
     - At the clock pin, SS max / min
     - At the clock pin, FF max / min
     - Slack at SS, setup / hold
     - Slack at FF, setup / hold
   * - ``tie_ready`` (input)
     - ``core_clk``
     - 450 / 0
     - 724.5 / 236.5
     - 642.2 / 166.1
     - +97.7 / +59.3
     - +323.6 / +18.3
   * - ``tie_valid``, ``tie_data`` (outputs)
     - ``core_clk``
     - 500 / 0
     - 225.6 / -236.5
     - 307.8 / -166.1
     - +399.1 / +82.9
     - +490.0 / +38.7
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``hresetn`` (inputs)
     - ``hclk``
     - 1,800 / 0
     - 1,911.5 / 95.5
     - 1,863.3 / 54.6
     - +1,714.7 / +35.2
     - +1,879.0 / +12.9
   * - ``hrdata``, ``hreadyout``, ``hresp`` (outputs)
     - ``hclk``
     - 1,800 / 0
     - 1,688.5 / -95.5
     - 1,736.7 / -54.6
     - +1,946.9 / +93.9
     - +2,021.2 / +45.7

Output delays at the pin are the budget minus the arrival, so a negative
minimum means the output must hold past the clock edge at the pin. Every
port is specified with a BUFx4 driving it and 5 fF of load. The slacks
are the worst of each group under the hand-off constraints of mode func
on the final netlist and its SPEF, one corner a session
(``scripts/port_slack.tcl``). ``tie_ready`` has the least setup margin,
98 ps at SS, so the top must keep within its 450 ps. ``htrans[0]`` drives nothing, because the slave reads only
``htrans[1]``, and is left out of the slacks.

Resets
------

Every reset may be asserted and released at any time and in any order,
with the clocks running. The block needs no reset sequence.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Entry into the block
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, with ``rx_clkN`` and ``hclk`` running
     - Asynchronous, through a two-flop synchronizer that the pin must
       reach within 1,111 ps
   * - ``rxN_rst_n``
     - 8 ``rx_clkN`` cycles, with ``core_clk`` running
     - Asynchronous, through a two-flop synchronizer that the pin must
       reach within 1,666 ps
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - Synchronous to ``hclk``, with the AHB input budget

In test mode the reset pins bypass their synchronizers and reach the
flops directly, so the tester drives them while the clocks are stopped
or held.

A typical start-up, after the resets, is:

1. Poll ``HSTATUS.CORE_READY`` until it reads 1.
2. Write ``FREQ_INIT`` with the data rate at the centre of the SSC
   spread (UI per tick with 32 fraction bits), ``SSC_CFG`` with the SSC
   period (L = period / 128 ticks) and the gains if the defaults do not
   suit. The reset values are this start-up for 4.8 Gb/s with a 0.5%
   down-spread at 33 kHz, and the loop locks on such a signal at any SSC
   phase from 30 to 33 kHz with 0.4 transitions a UI or more. For
   example, a UI of 256 ticks at the top of the same spread needs
   0x00FF_5C29. The loop locks only while the rate stays within about
   0.4% of ``FREQ_INIT`` (specification, section Tracking loop), so the
   top of the spread is not a usable value.
3. Write ``CTRL.LANE_EN`` = 0xF. The first record to arrive restarts the
   loop. The profile is measured from the second span on, so the first
   one applies three spans later (about 91 us with the reset
   ``SSC_CFG``).

Scan
----

``test_mode`` and ``scan_en`` must be tied low in functional use. For
scan shift, ``test_mode`` is held high for the whole test, every clock
runs at 100 MHz and ``scan_en`` is timed on ``core_clk`` with 4,000 ps
from the mean arrival. Its hold is checked at the SE pin of every flop,
those on ``rx_clkN`` and ``hclk`` included. Each ``scan_in`` and
``scan_out`` has 4,000 ps from the mean arrival of its chain's clock. The block has 16 chains,
each inside one clock domain, so they need no lockup latches. ASAP7's
scan flop has only a QN output, so a chain of odd length inverts.

.. list-table:: Scan chains, run r13
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverts
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``, one a lane
     - 239
     - yes
   * - 4
     - ``hclk``
     - 126
     - no
   * - 5, 7, 8, 9, 11, 12, 13, 15
     - ``core_clk``
     - 1,371
     - yes
   * - 6, 10, 14
     - ``core_clk``
     - 1,372
     - no

The order of the flops in each chain is written by the flow with every
run (``scan_chains.txt`` beside the final database). Only shift is
timed, and capture has no mode of its own in the constraints.

Supply
------

The block's supply pins are the straps of its top two layers, VDD and
VSS alternating, each 1.6 um wide at a 16.2 um pitch. The M9 straps run
the full core height and the M8 straps the full core width. Positions
are the lower or left edge of the first strap, from the die origin.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - VDD straps
     - VSS straps
   * - M9
     - vertical, y = 2.151 to 178.209 um
     - 17, from x = 6.56 um
     - 18, from x = 3.36 um
   * - M8
     - horizontal, x = 2.16 to 282.366 um
     - 11, from y = 6.56 um
     - 11, from y = 3.36 um

.. list-table:: Power, run r13, TT, bench run ``test=workload`` (estimate)
   :header-rows: 1

   * - Part
     - mW
   * - SRAM macros
     - 88.5
   * - Clock tree
     - 10.5
   * - Registers
     - 17.6
   * - Combinational logic
     - 18.9
   * - Total, leakage 2.8 mW of it
     - 135.5

That is about 190 mA from the 0.7 V supply. The SRAM figure is what the
macros' Liberty gives at the workload's activity plus the specification's
fixed macro power (2.0 mW for each 256x64 SRAM, 1.2 mW for each other
macro), so the total is an estimate. The static IR drop may be 2.5% on
each rail. Fed along the M9 straps, the block drops 10.3 mV (1.47%) on
VDD and 11.9 mV (1.70%) on VSS at this power, worst at the ``core_clk``
buffer that feeds the south macro row, at (138.7, 34.0) um. The top's own drop down to the M9 straps comes
on top of that.

Keep-outs
---------

The abstract obstructs every layer from M1 to M9 over the whole outline,
so the top neither places nor routes anything over the block. The top's
supply connects to the M8 and M9 straps, and its signals end at the pins
on the outline, M4 on the west and east edges and M5 on the north and
south edges, so the tracks in front of the pins must stay open. The core
lies 2.16 um inside the outline. ``core_clk`` enters at x = 271.8 um on
the south edge, and the clock generator should sit next to it.

Hand-off views
--------------

``make handoff`` builds the views of one run's final database in
``build/handoff/``, from ``build/flow/results/asap7/ssca/FLOW_VARIANT``
(``make handoff FLOW_VARIANT=close3``) and ``RUN`` names the run in the
views (``make handoff RUN=r13``). On run r13 it took 23 minutes with two
OpenROAD sessions at a time, each on one thread and at most 2.4 GB,
beside the whole sign-off run and the own checks. ``HANDOFF_JOBS=1``
runs one session at a time, which took 28 minutes on run base beside a
detailed routing run. Each step's time and peak memory go to
``steps.txt`` and each session's log to ``logs/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ssca.gds``
     - Layout, a copy of ``6_final.gds``
   * - ``ssca.v``
     - Final netlist, flat, a copy of ``6_final.v``
   * - ``ssca.lef``
     - Abstract from ``write_abstract_lef``, with every pin and the VDD
       and VSS straps on M8 and M9
   * - ``ssca_ss.spef``, ``ssca_ff.spef``
     - Parasitics extracted with the platform's rules
       (``rcx_patterns.rules``). The rules hold one corner, so both files
       are the same extraction and the FF file is a copy under its
       corner's name
   * - ``ssca_func_ss.lib``, ``ssca_func_ff.lib``, ``ssca_shift_ss.lib``,
       ``ssca_shift_ff.lib``
     - Timing models from ``write_timing_model``, one for each mode and
       corner
   * - ``ssca_func_ss.sdc``, ``ssca_func_ff.sdc``, ``ssca_shift_ss.sdc``,
       ``ssca_shift_ff.sdc``
     - Constraints of each mode at each corner, standing alone
   * - ``ssca_clocks_ss.rpt``, ``ssca_clocks_ff.rpt``
     - Clock insertion delays that the models hold
   * - ``ssca_lanes_func_ss.rpt``, ``ssca_lanes_func_ff.rpt``,
       ``ssca_lanes_shift_ss.rpt``, ``ssca_lanes_shift_ff.rpt``
     - Setup and hold slack of each lane capture flop against the pin
       window, and the capture-flop skew and ``rx_clkN`` insertion of
       each lane, for each mode and corner
   * - ``ssca_lanes.rpt``
     - The four lane reports merged, with the worst slack of each lane
       and each capture flop (see `Lane inputs`_)
   * - ``README.txt``, ``MANIFEST.sha256``
     - The run, the checksum of its final database and the checksums of
       the views

Each model is written in an OpenROAD session of its own with only its
corner's libraries loaded. With both corners loaded, the fast model gets
the slow clock-to-output. The models are written from the constraints
without ``set_driving_cell``, because ``write_timing_model`` counts a
port's driving cell into every arc that starts there. They hold no OCV
derate, so the top applies its own. Like every timing view here they rest
on the SRAMs' typical-only Liberty, so their figures are estimates. As a
check on run r13, the ``tie_valid`` clock-to-output (rising) at 1.44 fF
reads 392.1 ps in the SS model and 250.3 ps in the FF model.

The project's constraints count the TIE, AHB and scan budgets from the
mean clock arrival, which only a timing session on the routed block can
find. The hand-off constraints are therefore written per corner, with
each such budget turned into a plain port delay against the clock pin
(as in the ``tie_ready`` example above), and a comment above each group
names the reference register, its arrivals, the corner and the run. The
files source nothing and name no path of the build machine. ``make
handoff`` reads each one in a fresh session on the final netlist and
fails on any warning (an unmatched name among them), on a port left
without its delays, on an unclean ``check_setup`` and on a model that
lacks a pin for any port bit. On run
base we also compared every port's setup and hold slack under the
hand-off constraints with that under the project's constraints, with the
extracted parasitics, in both modes at both corners, and they agreed
to within 0.01 ps on all 362 port bits. ``make handoff`` itself does not
repeat that comparison.

The lane reports are made by the scripts of ``make own-checks``
(``lane_capture.tcl`` and ``lane_table.py``) on the final database with
its own SPEF (``6_final.spef``), so that they match the own checks line
for line. On run r13 that SPEF and ``ssca_ss.spef`` differ only in the
date in their headers. A lane session that fails, and a capture flop or
lane clock that misses the window or its targets, fail ``make handoff``
like any other step.

Known limits
------------

The lanes may run up to three windows apart, at any phase between their
clocks, also while other lanes stop and run again. The bound follows
from the 8-entry lane FIFO and the crossing latency (specification,
section Merge and acceptance), for 600 MHz lanes and a 900 MHz core. A
slower ``core_clk`` keeps it in steady running down to 750 MHz and
across stops down to 840 MHz, but not across a restart. The bench
holds lane 0 three windows ahead for 128 windows without losing a
record, and four windows ahead it loses 13 of
588, each skip counted in ``SEQ_ERR`` and with the output still in order
(``test=lanes``). A lane that stays further ahead goes on losing about
one record in ten windows.

SLOTS is 3, so the core takes at most three edges in each core cycle,
2.7 G edges/s at 900 MHz, against the 2.4 G edges/s of four lanes at
600 MHz. The bench measured 2.4010 values/ns sustained at full lane load
and 2.6991 values/ns of capacity (all ``rx_clkN`` at 1.111 ns). A batch
never crosses an SSC segment boundary, which costs a little of that
capacity. With the lanes at 600 MHz, edges are refused only while
``tie_ready`` holds the output queue full. With every ``rx_clkN`` at
1.111 ns, edges beyond 2.7 G edges/s are refused with ``tie_ready``
high. ``ID[7:0]`` reads SLOTS. The lanes are timed at
600 MHz only.

Run r13 is signed off: its whole sign-off run ends ``SIGNOFF PASS``
with nothing pending, and every own check passes. Hold has the least
margin, +4.9 ps at FF, on a scan path between two registers of the
repack's reference ring. Release 1.0 (run release, of the RTL before the
current one) remains the latest release until run r13's views are
released.
