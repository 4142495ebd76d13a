Chipinge-SSCA interface
=======================

This page gives what can be seen at the block's ports and registers, in
enough detail to verify the block from. The processing that turns edges
into TIE values is given exactly in the specification (sections
"Processing" and "SSC profile"), and the reference model implements it.
Times are in ticks (1/1024 of the sampler cycle) unless a unit is given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clkN``
     - in
     - 1
     - n/a
     - Forwarded clock of lane N (N = 0 to 3), 600 MHz
   * - ``rxN_rst_n``
     - in
     - 1
     - async
     - Lane N reset, active low
   * - ``rxN_valid``
     - in
     - 1
     - ``rx_clkN``
     - An edge lies in this window
   * - ``rxN_polarity``
     - in
     - 1
     - ``rx_clkN``
     - 1 for a rising data edge, 0 for a falling one
   * - ``rxN_stamp``
     - in
     - 22
     - ``rx_clkN``
     - Bits 21:10 window number modulo 4096, bits 9:0 place of the edge
   * - ``core_clk``
     - in
     - 1
     - n/a
     - Core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``tie_data``
     - out
     - 128
     - ``core_clk``
     - Four TIE values, value 0 (bits 31:0) the oldest
   * - ``tie_valid``
     - out
     - 1
     - ``core_clk``
     - A beat is offered
   * - ``tie_ready``
     - in
     - 1
     - ``core_clk``
     - The histogram block takes the beat
   * - ``hclk``
     - in
     - 1
     - n/a
     - AHB-Lite clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - n/a
     - Held at 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - chain clock
     - Scan chains; ``scan_out`` is 0 until the chains are stitched

Lane input
----------

Each lane sends one record in every cycle of its forwarded clock. The
record is sampled on the rising edge of ``rx_clkN``. The sampler drives
the window number (``rxN_stamp[21:10]``) in every cycle, and it counts up
by one each cycle, modulo 4096. All four lanes share the sampler's time
base, so a given window number means the same sampler cycle on every
lane. With ``rxN_valid`` high the record carries one data edge, at time
``window * 1024 + rxN_stamp[9:0]`` ticks, with its polarity. A lane
carries at most one edge a window, so the block receives at most four
edges a window.

While a lane is joined, a record whose window number is not the
previous record's plus one is counted in the lane's ``SEQ_ERR`` counter
and is still used. The record with which a lane joins after a reset or
an enable is not compared with any earlier record. After a stop, the
record that follows the dropped one (Lane states) is compared with the
dropped record.

The block extends each window number to a 38-bit window count and each
edge time to 48 bits. Edges leave the block as TIE values in time order.
Two edges of one window with the same place are ordered by lane number,
lower lane first.

Lane states
~~~~~~~~~~~

A lane is *enabled* when its bit of ``CTRL.LANE_EN`` is set. A lane that
is out of reset is read by the core in every window whether it is enabled
or not, and the records of a lane that is not joined are discarded. An
enabled lane *joins* the merge when a record of it reaches the core.
A joined lane whose bit is cleared leaves the merge at once, without a
``TIMEOUT`` count.

The core emits windows in order. For each window it waits until every
joined lane has delivered its record for that window. A joined lane
whose FIFO stays empty for 2 core cycles while the core waits for it
*leaves* the merge, its ``TIMEOUT`` counter counts one, and
``STATUS.TIMED_OUT`` of that lane is set. At 600 MHz this happens only
when ``rx_clkN`` stops or one of its periods lasts longer than 2 core
cycles. Lanes that stop together leave
together, so a lane that runs on never loses a record. When every joined
lane next holds a later window, the core moves straight to the earliest
of them. A lane that has left joins again with its next
record, once enabled and out of reset. A record that arrives for a window
that the core has already emitted is *late*: it is dropped and counted
in the lane's ``LATE`` counter.

The record sampled on the last rising edge before ``rx_clkN`` stops
reaches the core only after the clock runs again. Once a lane's FIFO has
stayed empty for 2 core cycles, the core drops the next record of that
lane, counts it in ``LATE`` if the lane is enabled and checks the record
after it against its window for ``SEQ_ERR``. While other lanes are
joined, the lane joins again in the next core cycle, and the dropped
record never sets the window count. The core then waits for the lane's
first new record, unless it has already emitted that record's window.
That happens when the lane samples each window later than the joined
lanes by more than about half a window: the lane then loses, as late
records, the windows that the core emitted before it joined again, at
most its lag plus one window.

When no lane is joined, the first record to join sets the window count
to ``{WINDOW_BASE, window}``, and the tracking loop restarts. A ``LANE_EN``
write that replaces every joined lane by others (0x5 to 0xA, for example)
can be such a first join or not. If one of the new lanes has a record
waiting in the cycle of the write, the new lanes join the running count.
Otherwise the merge is left empty and their first record makes a first
join.

Accepted and refused edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

The edges of one emitted window are *accepted* together when the edge
queue has room for all of them. Otherwise all of them are *refused*, and
each lane's ``REFUSED`` counter counts its own edge. Every accepted edge
yields exactly one TIE value, in edge order, unless a core reset comes
first. With the lanes at 600 MHz and ``tie_ready`` high no edge is ever
refused, whatever the number and rate of restarts. The exception is
lanes whose window numbers all skip ahead, by 4,096 windows or more in
several steps without an edge between them, or twice within about 70 ns
(specification, "Edge queue"). The block accepts 2.7 G edges/s (three edges every core
cycle) for as long as ``tie_ready`` is high and no SSC segment boundary
splits a batch.

TIE stream
----------

``tie_data`` carries four 32-bit TIE values a beat. A TIE value is two's
complement in unit intervals (UI) with 30 fraction bits, from
-2 + 2^-30 to 2 - 2^-30 UI. The code ``0x8000_0000`` is the *filler*. It
carries no value and fills a beat that is sent before four values are
ready. Value 0 of a beat (bits 31:0) is the oldest.

The stream follows the usual valid/ready rules. A beat is transferred in
a cycle in which ``tie_valid`` and ``tie_ready`` are both high. Once
``tie_valid`` is high, it and ``tie_data`` hold until the transfer. A
beat is offered as soon as four values are queued. When fewer than four
values are queued and no new value has entered the queue for 16 core
cycles, the values are sent in a beat padded with filler codes after
them. Backpressure never reaches the lanes directly: while ``tie_ready``
is low the queue fills, and edges are then refused.

``tie_valid`` is low while the core is in reset, and for the first cycle
after.

AHB-Lite slave
--------------

The slave follows AMBA 3 AHB-Lite. ``HBURST``, ``HPROT`` and
``HMASTLOCK`` are not used. A transfer is taken in a cycle in which
``hsel``, ``hready`` and ``htrans[1]`` are high. Registers are 32 bits
wide at word addresses. The slave answers ERROR, with the usual two-cycle
response, for:

* an address that is not in the map, or not word-aligned;
* a write whose ``hsize`` is not a word (a read of any size returns the
  whole word);
* a write to a read-only register or window;
* any access to a core register or window while the core is in reset, or
  before the slave has seen the core leave reset;
* a write to ``SSC_CFG`` with an illegal pair of values (the register
  keeps its value);
* a read of the edge or TIE record while the records are armed or
  capturing;
* a read of the profile window while any lane is enabled or the
  estimator is busy.

The hclk registers (``ID``, ``SCRATCH``, ``HSTATUS``) answer with no
wait state. Every other access crosses to ``core_clk`` and is answered
after 4 to 20 wait states (hclk cycles with ``hreadyout`` low) with
``hclk`` at 250 MHz and ``core_clk`` at 250 MHz or more. At 900 MHz a
register access has 5 and a record or profile read 6, and one more when
the transfer follows the previous one at once. A core access in the
first 8 cycles after ``hresetn`` rises also waits for the slave to
settle, up to 13 wait states in all. Accesses complete in the order they
were issued.

Registers
~~~~~~~~~

Addresses are byte offsets. Bits not listed read 0 and are ignored on
writes. "RC" counters are 32 bits, count up by one, wrap at 2^32 and are
cleared by any write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5CA0_0003
     - [31:8] 0x5CA000, [7:0] edge slots a core cycle (SLOTS, 3)
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for software, in the hclk domain
   * - 0x0008
     - ``HSTATUS``
     - RO
     - 0
     - [0] ``CORE_READY``: the slave has seen the core out of reset. It
       follows the core domain through a synchronizer, so ``hresetn``
       alone leaves it as it was, and the reset value holds after
       ``core_rst_n``
   * - 0x0100
     - ``CTRL``
     - RW
     - 0
     - [3:0] ``LANE_EN``; [8] ``RESTART``, write 1 to restart the loop
       at the next batch, reads 0
   * - 0x0104
     - ``STATUS``
     - RO, [7:4] W1C
     - 0
     - [3:0] ``JOINED``; [7:4] ``TIMED_OUT`` (sticky, write 1 to clear);
       [8] ``PROFILE_APPLIED``; [9] ``ESTIMATOR_BUSY``; [10]
       ``LOOP_RUNNING``, set by the first restart batch after a core
       reset and cleared only by a core reset, so it does not show that
       the loop has locked; [11] ``APPLIED_BANK``, the coefficient bank
       that applies
   * - 0x0108
     - ``FREQ_INIT``
     - RW
     - 0x01FE_B852
     - [31:0] loop frequency at a restart, UI per tick with 32 fraction
       bits. The reset value is the centre of a 0.5% down-spread from
       4.8 Gb/s (a UI of 128 ticks at the top)
   * - 0x010C
     - ``KP``
     - RW
     - 0x0300
     - [15:0] proportional gain
   * - 0x0110
     - ``KI``
     - RW
     - 0x0200
     - [15:0] frequency gain
   * - 0x0114
     - ``KR``
     - RW
     - 0x0100
     - [15:0] frequency-ramp gain
   * - 0x0118
     - ``SSC_CFG``
     - RW
     - 0x0002_3800
     - [24:0] ``SEG_LEN`` L in ticks; [30:28] ``SPAN_EXP`` k
   * - 0x011C
     - ``WINDOW_BASE``
     - RW
     - 0
     - [25:0] upper 26 bits of the window count at a first join
   * - 0x0120
     - ``REC_CTRL``
     - RW
     - 0
     - [0] ``ARM``, write 1 to arm, reads 0; [9:8] ``STATE`` (RO): 0
       idle, 1 armed, 2 capturing, 3 stopped
   * - 0x0124
     - ``REC_COUNT``
     - RO
     - 0
     - [11:0] edge record entries captured (0 to 2048); [27:16] TIE
       record entries captured (0 to 1024)
   * - 0x0200 + 0x20 N
     - ``ACCEPTED`` N
     - RC
     - 0
     - Edges of lane N accepted
   * - 0x0204 + 0x20 N
     - ``REFUSED`` N
     - RC
     - 0
     - Edges of lane N refused
   * - 0x0208 + 0x20 N
     - ``LATE`` N
     - RC
     - 0
     - Records of lane N dropped as late
   * - 0x020C + 0x20 N
     - ``TIMEOUT`` N
     - RC
     - 0
     - Times lane N left the merge on a timeout
   * - 0x0210 + 0x20 N
     - ``SEQ_ERR`` N
     - RC
     - 0
     - Records of lane N whose window did not follow the previous one
   * - 0x0300
     - ``RESTARTS``
     - RC
     - 0
     - Loop restarts, first joins and ``CTRL.RESTART`` included
   * - 0x0304
     - ``PROFILES``
     - RC
     - 0
     - SSC profiles applied
   * - 0x0308
     - ``PROFILE_SKIPS``
     - RC
     - 0
     - Span ends at which the estimator was still busy
   * - 0x030C
     - ``TIE_COUNT``
     - RC
     - 0
     - TIE values written to the output queue
   * - 0x4000 to 0x7FFC
     - Edge record
     - RO
     -
     - Entry k at 0x4000 + 8 k: word 0 time[31:0]; word 1 [15:0]
       time[47:32], [16] polarity, [18:17] lane, [25:19] segment
   * - 0x8000 to 0x8FFC
     - TIE record
     - RO
     -
     - Entry k at 0x8000 + 4 k: the corrected TIE value
   * - 0x9000 to 0x97FC
     - Profile
     - RO
     -
     - Bank b, segment s at 0x9000 + 0x400 b + 8 s: word 0 node,
       word 1 slope

``FREQ_INIT`` and ``SSC_CFG`` are sampled at each loop restart and
``WINDOW_BASE`` at each first join, so a write takes effect at the next
one. ``KP``, ``KI`` and ``KR`` are unsigned. They are read by every
batch, so a write takes effect within a few batches. A write and a
counter increment in the same cycle leave the counter at 0. Record and
profile entries that hold no data read 0.

A legal ``SSC_CFG`` has L at least 8,192 and L x 2^k from 65,536 to
2^24 inclusive, with k at most 6.

A restart, the first join included, drops the applied profile and stops
the estimator, so ``PROFILE_APPLIED`` and ``ESTIMATOR_BUSY`` read 0 and
``APPLIED_BANK`` keeps its value. The span of the restart (span 0 in the
specification, section SSC profile) is not used for a profile. The table
gives what follows at each span end after the restart, when the
estimator finishes within a span.

.. list-table::
   :header-rows: 1

   * - Span end
     - ``ESTIMATOR_BUSY``
     - ``PROFILE_APPLIED``, ``APPLIED_BANK``
     - ``PROFILES``
   * - 1
     - stays 0
     - 0, kept
     - no count
   * - 2
     - 1 until the profile of span 1 is ready
     - 0, kept
     - no count
   * - 3 and later
     - 1 until the next profile is ready
     - 1, the other bank at each span end
     - counts one at each span end

``PROFILE_SKIPS`` counts a span end at which the estimator is still
busy, which can happen from span end 3 on.

Records
~~~~~~~

Writing ``REC_CTRL.ARM`` from the idle or stopped state clears both
records and arms them. Writing it while armed or capturing does nothing.
The arm is tagged onto the next batch that the repack sends. The edge
record then captures 2,048 edges and the TIE record 1,024 values,
starting with that batch's first edge, so entry k of both records belongs
to the same edge. Each record stops when it is full, and ``STATE`` is
stopped when both are. A core reset returns ``STATE`` to idle and both
counts to 0.

Resets
------

Each clock domain has its own reset. A reset of one domain alone leaves
the others running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, with ``rx_clkN`` and ``hclk`` running
     - Every core register returns to its reset value; counters, the
       loop, the profile, the queues and both records' states are
       cleared; values in flight are lost. Every lane FIFO empties and
       every lane leaves the merge. ``tie_valid`` is low.
   * - ``rxN_rst_n``
     - 8 ``rx_clkN`` cycles, with ``core_clk`` running
     - Lane N's capture and FIFO empty and lane N leaves the merge,
       without a timeout count. The lane's pins are ignored. Other lanes,
       the loop and the registers keep running.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - The AHB slave and ``SCRATCH`` return to reset. An access in flight
       to the core is performed once or not at all. The core keeps
       running.

``core_rst_n`` and ``rxN_rst_n`` may fall and rise at any time. They are
taken in through two-flop synchronizers, so the logic enters and leaves
reset on its own clock, 2 or 3 cycles after the pin. Both sides of a lane
FIFO stay empty until each has seen the other out of reset. ``hresetn``
is used as a synchronous reset in the hclk domain, and an access in the
first cycle after it rises is served.
