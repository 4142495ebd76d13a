Chipinge-SSCA specification
===========================

Chipinge-SSCA measures the time-interval error (TIE) of one oscilloscope
channel's serial data. The sampler die sends the data's edge times over
four source-synchronous lanes. We capture each lane on its forwarded
clock, merge the edges back into time order, track the recovered clock
with a third-order loop and subtract the spread-spectrum (SSC) residue
that the loop leaves. Corrected TIE values leave on a 128-bit
valid/ready stream, one for each accepted edge and in edge order. An
AHB-Lite slave sets the block up and reads its counters and records.

The ports, registers and the rules seen at them are in the interface
page. This page gives the processing exactly, then the units, clocks,
memories and floorplan that implement it. The reference model
(``model/ssca_model.py``) follows the processing sections line by line.

Time and number formats
-----------------------

A tick is 1/1024 of the sampler cycle, 1.628 ps at 600 MHz. A window is
one sampler cycle. Inside the block an edge time ``T`` is 48 bits of
ticks, ``{window count[37:0], place[9:0]}``, and all arithmetic on times
is modulo 2^48. The time wraps after 458 s of running.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit (LSB)
     - Note
   * - Edge time ``T``, reference ``Tref``
     - 48
     - tick
     - modulo 2^48
   * - NCO phase ``P``
     - 48
     - 2^-32 UI
     - 16 integer bits, modulo 2^16 UI
   * - NCO frequency ``F``
     - 40
     - 2^-40 UI/tick
     - unsigned; phase detectors use ``Fhi = F[39:8]``
   * - Frequency ramp ``R``
     - 32
     - 2^-40 UI/tick a batch
     - signed
   * - Raw TIE ``r``, error sum ``E``
     - 32, 35
     - 2^-32 UI
     - signed
   * - Profile node, slope
     - 32, 32
     - 2^-32 UI, 2^-44 UI/tick
     - signed
   * - TIE value
     - 32
     - 2^-30 UI
     - signed, ``0x8000_0000`` is the filler

The widths come from the worst cases. A phase-detector offset is below
2^24 ticks (27 us) by the restart rule, and ``Fhi`` is below 1 UI a
tick, so the 56-bit product keeps 32 fraction bits and its integer part
needs only the 16 bits of the phase. With 32 fraction bits the phase
error over a full 2^24-tick offset stays under 2^-8 UI even with
``Fhi`` rounded, and the loop corrects it. The frequency keeps 8 more
fraction bits than the detectors use, so that frequency steps for SSC
tracking (about 4,700 LSB a batch at 0.5% spread, 33 kHz and a UI of 128 ticks) are not lost.
Raw TIE lies in [-0.5, 0.5) UI, so its sum over five slots fits 35 bits.
A segment collects at most L x 2^k / 384 edges in each slot group,
because at SLOTS = 3 full batches put two of every three edges in the
even slots. That is at most 43,691 with L x 2^k at most 2^24, so a
16-bit count and a 48-bit sum of raw TIE never overflow.

Processing
----------

This section fixes every value that the block outputs. Times, window
counts and batches follow only from the accepted edges and the register
values, never from the cycle at which something happens, except where a
rule says so.

Merge and acceptance
~~~~~~~~~~~~~~~~~~~~

The merge keeps a 38-bit count ``C`` of the last window emitted. A
record's 12-bit window ``w`` is extended to the value ``Wx`` that is
congruent to ``w`` modulo 4096 and lies in ``[C - 2047, C + 2048]``. At
a first join (no lane joined before) the extension is
``{WINDOW_BASE, w}`` instead. A record with ``Wx <= C`` is late.
The merge emits windows in increasing order. Each emitted window's valid
edges, with time ``T = {Wx, stamp[9:0]}``, are sorted by place and then
by lane, and are accepted or refused together (interface page).

**Lane offset.** The lanes may run up to three windows apart. The merge
waits for the last lane, so a lane that runs ahead keeps its records in
its 8-entry FIFO meanwhile. Let ``d`` be its lead in rx cycles, the time
by which it samples a window before the last lane samples the same one
(``K`` windows ahead with its clock earlier by part of a period gives
``K <= d < K + 1``). The leading lane writes its record ``w + 8`` into
the entry of its record ``w``, which is freed when the merge takes record
``w - 1`` and loads ``w`` into the head register. That happens one core
cycle after the merge emits window ``w - 2``. The last lane's record
``w - 2`` is written one rx cycle after it is sampled, its write pointer
passes the synchronizer within two core cycles, and loading the head
register, emitting the window and taking ``w - 1`` take one core cycle
each. The freed read pointer then crosses two rx flops, so it must reach
the synchronizer before the leading lane samples ``w + 7``. With ``T``
the rx period and ``Tc`` the core period, no record is lost while

::

    T + 5 Tc < (9 - d) T,   that is   d < 8 - 5 Tc / T

**Stops.** A running lane's records are written one rx cycle apart and
pass the same synchronizer, so with ``T = 1.5 Tc`` they are loaded into
the head register one or two core cycles apart. A lane that the merge
waits for therefore has an empty head for one cycle at most, and a
second empty cycle means that its clock has stopped. A joined lane then
leaves the merge on a timeout (interface page, Lane states). This holds
while every rx period stays below ``2 Tc``, which leaves 0.55 ns at 900
MHz for jitter and synchronizer settling.

The record that a lane samples on the last rising edge before its clock
stops stays in the capture flops, and the FIFO writes it on the first
rising edge after the clock runs again. The merge therefore marks every
lane out of reset whose head stays empty for two cycles and drops the
next record of that lane. The dropped record never makes a first join.
While other lanes are joined, its lane joins again one core cycle after
it, so that the merge waits for the lane's first new record but not on
the window emitted in that cycle, for which the lane has no record.

A stop delays the merge twice. When the last lane stops, its last edge
samples ``w - 2`` and writes ``w - 3``, which the merge emits within four
core cycles of that edge. The lane leaves in the second empty cycle after
that, in which ``w - 2`` is emitted, and the leading lane takes ``w - 1``
in the next, ``7 Tc`` after the edge. When a lane runs again while
another lane lags it by part of a window, that lane's record of the
window before the returning lane's first new record can arrive one cycle
after the dropped record. The window then waits up to one more core cycle
for the returning lane, which adds ``Tc`` to the steady case. No record is
lost while

::

    7 Tc     < (9 - d) T,   that is   d < 9 - 7 Tc / T   (a lane stops)
    T + 6 Tc < (9 - d) T,   that is   d < 8 - 6 Tc / T   (a lane runs again)

With 600 MHz lanes and a 900 MHz core the three bounds are 4.67, 4.33 and
4.0. Three windows therefore hold at any phase between the lanes' clocks,
also while lanes stop and run again, and four only in steady running
while the leading clock is less than two thirds of a period early. The
last bound needs ``Tc <= 2T/3``, so 900 MHz is also the lowest core clock
at which three windows hold across a restart. Across stops alone they
hold down to 840 MHz, and in steady running down to 750 MHz.

Beyond the bound the leading lane finds its FIFO full and drops a record.
The merge sees the lane skip a window, counts it in ``SEQ_ERR`` and emits
the window without that lane's edge, so the order is kept, but records go
on being dropped for as long as the lane stays that far ahead. The bounds
assume that the merge keeps pace with the last lane, which holds for
lanes slower than the core. We give no figure for lanes at the core's
rate.

Batches
~~~~~~~

Accepted edges are grouped into batches, in order. A batch takes the
next edges while all of these hold:

* it has at most SLOTS edges;
* every edge lies in the same segment (the same ``j`` below);
* the last edge lies less than ``B`` ticks after the first, with
  ``B = 1024``, or 2048 at SLOTS = 3.

A batch is closed as soon as the next edge breaks a rule, or once the
merge has emitted every window that could still hold an edge for it
(the window of the first edge plus ``B / 1024``), or once every lane has
left the merge. In the last case the edges of every window emitted before
the leave are still offered to the batch first. Slot ``i`` of a batch
holds its ``i``-th edge.

Whether a batch restarts the loop (below) is decided on the candidate
that the first and third rules alone give. A restart batch is that
candidate whole, and its edges all lie in segment 0 of the new origin
because ``B`` is shorter than ``L``. Any other batch then also obeys the
segment rule, and the edges that it cuts off start the next candidate.

Tracking loop
~~~~~~~~~~~~~

The loop state after batch ``n`` is ``S(n) = {Tref, P, F, R}``. Batch
``n`` reads the state ``S(n-8)``, eight batches old, whatever the
traffic, so that its result does not depend on timing. Batches since a
restart are numbered from the restart batch ``m``, and every batch from
``m`` to ``m + 7`` reads the restart state ``S0``:

* ``Tref`` = time of the first edge of batch ``m``;
* ``P`` = 0, ``R`` = 0;
* ``F`` = ``FREQ_INIT * 2^8``.

``S(m - 1)`` is also ``S0``.

**Restart.** Batch ``n`` restarts the loop, and becomes batch ``m``, if
it is the first batch after a core reset, after a first join or after a
``CTRL.RESTART`` write, or if its last edge lies 2^24 ticks or more after
``Tref`` of ``S(n-8)``. A restart also restarts the SSC profile (below)
and counts in ``RESTARTS``. The batches before ``m`` keep the values that
their own states give, and their updates ``S(n)`` with ``n < m`` are
never read.

**Phase detectors.** For edge ``i`` of batch ``n`` at time ``T(i)``,
with ``S = S(n-8)``:

::

    off(i)   = T(i) - S.Tref                          (below 2^24)
    phase(i) = (S.P + off(i) * S.F[39:8]) mod 2^48
    r(i)     = phase(i)[31:0] as a signed number       (raw TIE)

**Loop filter and NCO.** With ``E`` the sum of the batch's ``r(i)``,
``Tlast`` its last edge's time and ``S' = S(n-1)``:

::

    dT   = Tlast - S'.Tref
    A    = (dT * S.F[39:8]) mod 2^48
    P(n) = (S'.P + A - floor(E * KP / 2^16)) mod 2^48
    F(n) = (S'.F + sext(S'.R) - floor(E * KI / 2^24)) mod 2^40
    R(n) = (S'.R - floor(E * KR / 2^32)) mod 2^32
    Tref(n) = Tlast

``floor`` of a signed product is an arithmetic shift. A positive raw
TIE means that the edge came after the NCO's transition, so every gain
term is subtracted. The phase advance
``A`` uses the frequency that the batch read, eight batches old, so that
the single-cycle update adds only finished products.

**Pull-in.** The detectors of batch ``n`` extrapolate from ``S(n-8)``, so
a frequency error shows in their raw TIE as the error times ``off(i)``,
about eight batch lengths, before any correction of it lands. The loop
pulls in from a restart only while that stays below about a quarter UI,
and the gains barely move this limit because it comes from the delay.
For example, at 0.4 transitions a UI, 128 ticks a UI and SLOTS = 3 a
batch holds three edges over about 1,040 ticks, so eight batches cover
8,300 ticks (65 UI), and the rate may differ from ``FREQ_INIT`` by no
more than about 0.25 / 65 = 0.39%. In the reference model the loop
locks at every SSC phase while the difference stays within 0.40%, and
from 0.41% it slips without end at the worst phase. The range is smaller
with sparser data and at SLOTS = 4, 0.30% at 0.3 transitions a UI and
0.33% at SLOTS = 4.

``FREQ_INIT`` is therefore set to the centre of the spread, not its top.
A 0.5% down-spread then leaves the rate at most 0.25% from it, 0.15%
inside the range at 0.4 transitions a UI, and the loop locks within 1 us
of a restart at any SSC phase for an SSC of 30 to 33 kHz. Started from
the top of the spread it never locks near the bottom. The reset
value 0x01FE_B852 is the centre of a 0.5% down-spread whose top is
4.8 Gb/s (128 ticks a UI), 2^32 x 0.9975 / 128 rounded.

SSC profile
~~~~~~~~~~~

The profile is a piecewise-linear estimate of the raw TIE over one SSC
period of 128 segments of L ticks. ``L`` and ``k`` come from ``SSC_CFG``
as sampled at the restart. For an edge at time ``T``, with ``T0`` the
first edge time of the restart batch:

::

    u = (T - T0) mod 2^48
    j = floor(u / L)             segment number since the restart
    s = j mod 128                segment
    p = u - j * L                place in the segment (below 2^24)
    sigma = floor(j / (128 * 2^k))   span number

**Accumulation.** Each edge adds ``r(i)`` to the sum and one to the count
of segment ``s`` in the accumulating pair, in the bank of its slot group
(even or odd slot). At a restart both pairs are emptied, the estimator
stops, no profile applies (an unapplied one is dropped), and pair 0
accumulates. The applied bank's number (``APPLIED_BANK``) is kept, so
the next profile is written into the other bank, and each bank reads 0
in the profile window until the estimator writes a profile into it.
After a core reset bank 0 counts as applied.

**Span ends.** At the first batch of a new span, in this order:

1. If the estimator has finished a profile that does not yet apply, the
   coefficient banks swap and that profile applies from this batch on.
   ``PROFILES`` counts one.
2. If the estimator is idle, it starts on the accumulating pair, and the
   other (empty) pair accumulates from this batch on. Otherwise
   ``PROFILE_SKIPS`` counts one and the same pair goes on accumulating.

In steady running the profile measured over span ``sigma`` therefore
applies through span ``sigma + 2``. The estimator empties its pair when
it finishes.
The estimator is busy for 4,329 core cycles, or 4,362 for the first
profile after a restart, when it also divides for ``floor(2^40 / L)``.
The count depends neither on ``L`` nor on the traffic. At 900 MHz that
is 4.8 us, well inside the shortest span (2^23 ticks, 13.7 us). The
estimator starts at the first batch of a span, so the next span end
finds it busy only when that batch came late, after a stall of the
batches or a gap in the edges of nearly a whole span.

The first span end after a restart is the exception. Span 0 holds the
loop's pull-in, which a fit would put into the segments near segment 0
and, through node 0, segment 127. At the first batch of span 1 the
accumulating pair is therefore emptied and goes on accumulating from
this batch, and neither step above is taken. The estimator stays idle,
so the first profile is measured over span 1, the estimator starts on it
at span 2 and it applies from span 3. ``PROFILES`` first counts at span
3, and ``PROFILE_SKIPS`` can count no earlier than that. ``APPLIED_BANK``
keeps its value until span 3, when it changes to the other bank. With
the reset ``SSC_CFG`` a span is one SSC period (30.3 us), so the first
profile applies about 91 us after a restart, long after the loop has
locked (within 1 us, section Tracking loop).

**Estimator.** For each segment ``s`` with ``c`` the sum of both banks'
counts and ``x`` the sum of their sums:

::

    mean(s)  = 0 if c == 0, else x / c truncated toward zero
    node(s)  = floor((mean(s-1) + mean(s)) / 2)
    inv      = floor(2^40 / L)
    slope(s) = sat32(floor((node(s+1) - node(s)) * inv / 2^28))

with segment indices modulo 128 and ``sat32`` saturating to a 32-bit
signed number. Node ``s`` is the profile at the start of segment ``s``.

**Correction.** For edge ``i`` in segment ``s`` at place ``p``:

::

    c(i)   = node(s) + floor(slope(s) * p / 2^12)   with a profile, else 0
    v(i)   = r(i) - c(i)
    tie(i) = floor(v(i) / 4), saturated to [-2^31 + 1, 2^31 - 1]

Records
~~~~~~~

Edge record entry k holds the k-th edge from the armed batch on: its
time, polarity, lane and segment ``s``. TIE record entry k holds its
``tie`` value.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Lane capture (x4)
     - ``ssca_lane_capture``
     - ``rx_clkN``
     - Pin registers, one record a cycle into the lane FIFO
   * - Lane FIFO (x4)
     - ``ssca_lane_fifo``
     - ``rx_clkN`` / ``core_clk``
     - 8 records of 24 bits, Gray pointers, reset handshake
   * - Merge
     - ``ssca_merge``
     - ``core_clk``
     - Window extension, join and leave, late drop, sort, accept or
       refuse, sequence check
   * - Edge queue, repack and segment tracker
     - ``ssca_edge_queue``, ``ssca_repack``
     - ``core_clk``
     - Batches, segments and places, output credits
   * - Phase detectors, loop filter, NCO
     - ``ssca_loop``, ``ssca_phase_detector``, ``ssca_loop_filter``
     - ``core_clk``
     - Raw TIE and the loop update with its 8-entry state history
   * - SSC profile
     - ``ssca_ssc``, ``ssca_accumulator``, ``ssca_estimator``,
       ``ssca_correction``
     - ``core_clk``
     - Accumulators, estimator, coefficient banks, correction
   * - Output queue
     - ``ssca_out_queue``
     - ``core_clk``
     - Four banks of 16 values, beats of four, filler flush
   * - Records
     - ``ssca_records``
     - ``core_clk``
     - Edge and TIE records, capture and readout
   * - AHB slave and register file
     - ``ssca_ahb_slave``, ``ssca_regfile``
     - ``hclk`` / ``core_clk``
     - Decode, hclk registers, request/acknowledge bridge, core
       registers and counters

One batch can enter the phase detectors every core cycle. The repack
sends a batch only when the output queue has room for every value in
flight, so ``tie_ready`` reaches nothing but the output queue and no
pipeline stage ever stalls. The merge never stalls on the output
either. It emits every window as it arrives, so its window count
follows the sampler, and when the edge queue is full the window's edges
are refused.

The loop closes in exactly eight cycles:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - Batch issued, frequency of ``S(n-8)`` read from the history, slot
       mask decoded
   * - P1, P2
     - Offset times frequency in byte partial products, phase of
       ``S(n-8)`` read in P2
   * - P3
     - Phase add, raw TIE
   * - F0
     - Error sum ``E``
   * - F1, F2
     - Gain products ``E * KP``, ``E * KI``, ``E * KR``, as carry-save
       words in F1 and added in F2
   * - F3
     - Single-cycle update of ``P``, ``F``, ``R`` and ``Tref``

The new state is written into history entry ``n mod 8`` in the cycle
after F3. Batch ``n + 8`` reads that entry at its P0 in the same cycle at
the earliest, so the history passes the filter's new frequency straight
through to such a read. Because batches issue at most once a cycle, no
read ever sees an entry older than it should, and with gaps in the
traffic the entry is simply older than the newest state. The phase is
needed only from P3, so its read in P2 needs no bypass.

A restart batch is issued like any other, right behind the batches
before it. It writes the restart frequency into every history entry in
its P0 and phase 0 in its P1, one cycle after the batch ahead has read
its phase. The loop filter takes the restart state in the restart batch's
F0, after every batch that entered the filter before the restart has
left F3. The batches that were in P0 to F2 when the restart batch was
issued finish with their own raw TIE, but their updates are dropped, both
in the filter and in the history, so the restart state is what batches
``m`` to ``m + 7`` read.

The segment tracker needs no cycle of its own for a restart either. While
the edge at the head of the queue is known to open a restart batch (a
restart request, a core reset or a first join), the tracker and the ring
of loop references load from its time in every cycle. For the one cycle
in which the queue's registered boundary flags still compare against the
old segments, the next batch may take only edges that lie less than
8,192 ticks after the restart edge, which are in its first segment
because ``L`` is at least 8,192. Otherwise it waits one cycle. A restart
found only from a later edge's distance to ``Tref`` is held for one cycle
first.

An edge that lies beyond the next segment makes the tracker divide its
distance from the current segment start by ``L``, in radix-8 digits. The
quotient has ``d`` digits, from 1 to 4, where ``8^d`` is the smallest
power of 8 above it, and no batch is issued for ``d + 2`` cycles: the
jump decision, one cycle a digit, and the move. In the cycle after the
move a batch may start from that edge again, with the edges that lie in
the rest of its segment.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Use
   * - Edge record
     - fakeram_256x64, single port
     - 8
     - 16.72 x 42.0
     - 2,048 edges, edge k in bank k mod 8
   * - TIE record
     - fakeram7_256x32, single port
     - 4
     - 8.36 x 42.0
     - 1,024 values, value k in bank k mod 4
   * - Segment accumulators
     - fakeregfile_128x64, 1R1W
     - 4
     - 8.36 x 33.6
     - Two pairs by two slot groups, {count 16, sum 48}
   * - Segment coefficients
     - fakeregfile_128x64, 1R1W
     - 2
     - 8.36 x 33.6
     - Applied and next profile, {slope 32, node 32}

The macros take 8,707 um2. Each stands behind a wrapper
(``ssca_sram_1p_256x64``, ``ssca_sram_1p_256x32``,
``ssca_sram_2p_128x64``) whose output register is the only logic on
the read data, so a read takes two cycles. The project's own simulation
models are in ``sim/``. The platform gives only typical timing views
(0.218 ns clock to output), so timing derates them by 10% and every
figure that rests on them is an estimate.

Accumulator entries carry valid bits in flip-flops. A restart, the first
span end after it, or the estimator finishing with a pair, clears them
in one cycle, and a cleared entry reads as zero, so random contents at
power-up never reach a profile.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func / shift (ns)
     - Source
     - Domain
   * - ``core_clk``
     - 1.111 / 10
     - pin at the SE corner
     - everything not listed below
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.666 / 10
     - west edge, in the middle of its lane's pins
     - lane capture and FIFO write side
   * - ``hclk``
     - 4.0 / 10
     - north edge
     - AHB slave and the hclk registers

The modes are ``func`` and ``shift``. In shift every clock runs at
100 MHz, ``test_mode`` is held at 1 and ``scan_en`` is left free with
its input budget, so its fan-out tree is timed. In func both are held at
0, and ``scan_in`` and ``scan_out`` carry no data.

``core_rst_n`` and each ``rxN_rst_n`` enter through a two-flop
synchronizer without asynchronous clear (``ssca_reset_sync``). Assertion
and release are therefore both clocked and timed, and the logic uses the
result as a synchronous reset, since ASAP7's scan flops have no reset
pin. In test_mode the pin bypasses the synchronizer. ``hresetn`` is used
directly as a synchronous reset in the hclk domain, because AHB-Lite
releases it in step with ``hclk`` and a master may start a transfer in
the first cycle after it. It reaches nothing outside the AHB slave.

The crossings are the lane FIFOs' Gray pointers and their reset flags,
the FIFO words read by the core, the hclk/core request/acknowledge
bridge with its data held stable, and the reset pins. Each is bounded
by ``set_max_delay -ignore_clock_latency`` with ``set_false_path
-hold``. Out of ``core_clk`` the hold waiver covers only the D pins of
the ``rx_clkN`` and ``hclk`` flops, so that ``scan_en``, which is timed
on ``core_clk``, keeps its shift hold check at their SE pins. Clock
gates (``ssca_clock_gate``) stop the record write logic and the
estimator while they are idle.

Minimum reset lengths follow from the synchronizers and handshakes. A
core reset must reach the far side of every lane FIFO and of the bridge
before it ends: two ``core_clk`` cycles to enter the core, then two
cycles of the slowest other clock (``hclk``, 8 ns) to be seen there, so
32 core cycles (35.6 ns) leave margin. A lane reset needs two
``rx_clk`` cycles to enter and two core cycles to be seen by the merge,
which 8 ``rx_clk`` cycles cover.

Floorplan
---------

The outline follows from trial synthesis: (cell area + 8,707 um2 of
macros) / 0.52, at 1.6:1. The first full synthesis gave 16,807 um2 of
cells, so the core is 280.2 x 176.0 um (652 rows) inside a die of
284.5 x 180.4 um. The core starts 2.16 um in, a common multiple of the
rows and the M4 and M5 tracks, so that macros on its edges keep their
pins on track. At RTL freeze (SLOTS = 3) synthesis gives 16,377 um2 of
cells, so the synthesized netlist fills 50.9% of the core and the
floorplan starts at 53.2% once the scan swap has made every flop a scan
flop. Both lie within a point and a quarter of 52%, so the outline was
kept at freeze.

The eight edge-record macros stand in one row along the north edge, in
face-to-face pairs (MY and R0) across 6 um pin channels, four and four
around a gap in the middle where the AHB pins and slave sit. The south
row starts at 80/220 of the core width and holds the four accumulators
nearest the loop, then the two coefficient banks by the correction, then
the four TIE-record macros, flush with the south edge. The last 20 um at
the SE corner stay clear for the core_clk root: a hard blockage keeps
cells out until the clock tree is built. Its rows run through it, so
that they have supply rails like every other row.

Pins are placed by edge: the lanes on the west edge in lane order, lane 0
northmost, each ``rx_clkN`` in the middle of its lane's group; the TIE
stream on the east edge; AHB-Lite on the north edge with ``hclk`` in the
middle; ``core_clk`` and ``core_rst_n`` at the east end of the south edge
and the test ports at its west end. Signals route on M2 to M7, clock
nets on M6 and M7. The grid
has M1 and M2 rails, M5 and M6 straps, M8 and M9 straps that are the
block's supply pins, and grids over each macro's M4 pins.

Sizing
------

SLOTS can be 3 or 4 as the RTL stands. Trial synthesis counted 127,217
cells at 3, 139,450 at 4 and 153,769 at 5, all far above the planned
48,000, so SLOTS is 3, the nearest. Three slots give 2.7 G edges/s of
capacity against the lanes' 2.4 G edges/s. A batch may then span 2,048
ticks, so that three edges of two consecutive windows still fit in one
batch. The largest units are the edge queue, the correction, the loop
filter and the output queue, mostly flip-flops with their hold
multiplexers (ASAP7 has no enable flop) and the multipliers.

Edge queue
~~~~~~~~~~

The edge queue absorbs the cycles in which no batch is issued. A window
is accepted while the queue's 32 entries have room for its edges after
any push in flight. The head registers (2 x SLOTS) hold edges too, so a
full-load window of four edges is first refused when 28 + 2 x SLOTS edges
wait, 34 at SLOTS = 3 and 36 at SLOTS = 4.

With four lanes at 600 MHz the merge delivers 2.4 G edges/s, 2.67 edges
a core cycle on average. For a few cycles after it has waited for a lane
it emits one window a cycle from the records that the lane FIFOs hold,
four edges a cycle. The repack issues up to SLOTS edges a cycle, so a
backlog drains by 0.33 edges a cycle at SLOTS = 3 and by 1.33 at
SLOTS = 4. Restarts stop no issue (tracking loop, above), so any number
of them at any rate leaves the queue as it is. The remaining stalls are
these:

.. list-table::
   :header-rows: 1

   * - Stall
     - Cycles
     - When
   * - Restart found from an edge's distance to ``Tref``
     - 1
     - After 2^24 ticks without a batch, with the queue empty
   * - Stale boundary flags after a restart
     - 1
     - An edge of the next batch lies 8,192 ticks or more after the
       restart edge
   * - Segment division
     - ``d + 2``, 3 to 6
     - An edge lies beyond the next segment

A division at full load follows a skip of the merge's window count,
which is at most 2,048 windows in one step. With the rest of the current
segment the distance is then below 2^21 + ``L`` ticks, so at
``L`` = 8,192 the quotient is at most 257 and has three digits. The stall
is then 5 cycles. It starts with the full-load level of the queue, at
most 10 edges at SLOTS = 3, and the merge can deliver four edges in each
of its cycles, so the queue holds at most 10 + 5 x 4 = 30 edges, under
the 34 at which a window is refused. The bench's skip stimulus at
``L`` = 8,192 reaches 28. The backlog then drains in about 60 cycles at
SLOTS = 3 and 15 at SLOTS = 4. Only a four-digit division (a distance of
512 segments or more, which takes several skips without an edge between
them) or a second division before the drain could reach 34.

Every bench run passes at SLOTS = 3 and at 4, each against cases
generated for its value (``tests/slots/run_slots.py``). At 5 a batch can
carry five TIE values, but the TIE record in ``ssca_records`` has four
banks that take one write each a cycle. Its bank assertion then fails in
every run with full-rate traffic, and a capture would lose the fifth
value of such a batch. Eight TIE-record banks at SLOTS = 5 would remove
the limit.
