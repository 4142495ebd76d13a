Design review
=============

The plan was reviewed twice before design work by readers who had only
the requirements and the plan, and who worked concrete cases through it.
Each finding is listed with the failing case, its severity, the fix (or
the reason for none) and the bench run, check or flow run that shows it.
Bench runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R1
     - Lanes unwrapped their stamps in their own domains, so a lane reset
       after 60,000 windows restarted that lane at epoch 0 and every
       record became late. Releases straddling the 4095-to-0 wrap left
       lanes 4,096 windows apart.
     - high
     - The FIFO carries the raw 24-bit record, and the merge extends
       windows once against its own 38-bit count.
     - ``test=resets`` (rx2_rst_n alone after more than 4,096 windows;
       releases across the wrap)
   * - R2
     - hresetn released through a synchronizer while the slave reset
       synchronously, so a write in the first hclk cycle was lost and
       answered OKAY.
     - high
     - The hclk domain takes hresetn directly; only its core copy is
       synchronized.
     - ``test=resets`` (write and read of SCRATCH in the first cycle,
       also with core_rst_n low)
   * - R3
     - The throughput goal sits at the lanes' ceiling (2.401 G edges/s),
       so a workload that misses a window, or a clock of 1.667 ns, fails
       it. Lanes faster than the core made each lane drop different
       windows.
     - high
     - Workload with every lane valid in every window at exactly
       1.666 ns, measured over whole rx cycles, failing on any refusal.
       Capacity run with all rx clocks at 1.111 ns.
     - ``test=workload``, ``test=capacity``
   * - R4
     - A batch whose odd slots fell in two segments needed two reads and
       two writes of one 1R1W accumulator bank.
     - high
     - A batch never crosses a segment boundary.
     - ``test=pattern``, and the assertion of one read and one write per
       bank per cycle in ``ssca_accumulator``
   * - R5
     - A phase-detector offset from a reference up to eight batches old
       overflowed 24 bits below the 2^24-tick gap rule.
     - medium
     - The restart rule is tested against the reference that the batch
       reads, ``S(n-8)``, so the offset is always below 2^24.
     - ``test=gap``, ``test=backpressure``, and the offset assertion at
       P0 in ``ssca_loop``
   * - R6
     - At L = 8,192 and k = 0 a span was shorter than the estimator's
       work, so the pairs swapped onto an uncleared pair.
     - medium
     - Legal range L at least 8,192 and L x 2^k at least 65,536, with an
       ERROR response outside it.
     - ``test=ssc`` (smallest legal span, illegal writes)
   * - R7
     - The coefficient swap raced the segment-0 prefetch, so segment 0
       could use an unwritten word.
     - high
     - No prefetch: every batch reads its own segment's word, and the
       swap is decided at a span's first batch from a finished profile.
     - ``test=ssc`` (random memory contents at start, a profile
       finishing in segment 127)
   * - R8
     - A reset of one FIFO side moved its pointer while its flag crossed
       separately, so the core re-read emitted entries.
     - medium
     - Reset handshake holds both pointers at zero until each side has
       seen the other out of reset, and the late drop applies at every
       pop.
     - ``test=reset_min`` (lane and core resets in each cycle of a FIFO
       transfer)
   * - R9
     - The merge waited for a joining lane about eight cycles before its
       first record, so other lanes' FIFOs overflowed.
     - medium
     - A lane joins when its first record reaches the core, and an empty
       joined lane is waited for at most six cycles.
     - ``test=lanes`` (also every lane stopping together, and three
       lanes timing out while one runs on)
   * - R10
     - The south macro row did not fit between the centre and the east
       edge with the SE clock keep-out.
     - medium
     - The row runs from about x = 80 to x = 200 um, with 20 um clear at
       the SE corner.
     - ``make check-place``, and signoff ``macros`` on the placed
       database
   * - R11
     - At SLOTS = 3 the 1,024-tick span bound gave 2.16 G edges/s on a
       legal pattern, and SLOTS = 5 gained nothing with a one-window
       merge.
     - medium
     - The bound is 2,048 ticks at SLOTS = 3.
     - ``test=pattern`` (the three-window pattern at full rate)
   * - R12
     - The 48-bit time wrap was given as 458 us instead of 458 s.
     - low
     - Every time comparison is modular.
     - ``test=gap`` (time preset near the wrap)
   * - R13
     - Capturing both records at once after an arm offset the TIE record
       by the values in flight.
     - low
     - The arm is tagged onto one batch and each record starts when that
       batch reaches it.
     - ``test=records``, ``test=workload``
   * - R14
     - Clock targets were stated at SS only.
     - low
     - Insertion and skew are measured at SS and FF.
     - The project's clock script in ``make signoff``
   * - R15
     - scan_en held in every mode would leave its fan-out tree untimed.
     - low
     - scan_en is free in shift with its input budget.
     - ``signoff run --early``, modes func and shift
   * - R16
     - The cell ceiling of 96,000 allows 144,000 synthesized cells.
     - low
     - None: the ceiling is twice the estimate on purpose. SLOTS = 3
       gives 133,039 synthesized cells, under the ceiling but 2.8 times
       the estimate of 48,000, which is not met.
     - Trial synthesis counts in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - S1
     - After a loss of signal the loop restarted at an arbitrary SSC
       phase while the old profile and half-filled accumulators stayed,
       so every TIE value was corrected at the wrong phase. A core reset
       left random sums.
     - high
     - A restart empties both accumulator pairs (valid bits), stops the
       estimator and drops the applied profile, and segments count from
       the restart batch.
     - ``test=ssc`` (``CTRL.RESTART`` while a profile applies and the
       estimator is busy, then two span ends), ``test=gap``
   * - S2
     - A prefetching correction gave the first edges after a skipped
       segment the wrong segment's coefficients, and never decided the
       swap when segment 0 was skipped.
     - high
     - Each batch reads its own segment's coefficients.
     - ``test=pattern``, ``test=backpressure``
   * - S3
     - A disabled lane's FIFO filled with stale records that were
       emitted as current edges, 4,096 windows off, once the lane was
       enabled.
     - high
     - The core pops and discards the records of every lane that is out
       of reset and not joined.
     - ``test=lanes``
   * - S4
     - Backpressure delayed a span end until the estimator was still
       busy at the next one, so the pairs swapped under it.
     - high
     - At a span end the pairs swap only if the estimator is idle,
       otherwise the same pair goes on accumulating and
       ``PROFILE_SKIPS`` counts.
     - ``test=ssc`` (tie_ready held low across a span end at the
       smallest legal span, ``PROFILE_SKIPS`` counts and profiles
       resume)
   * - S5
     - Synchronizers with asynchronous clear let reset assertion reach
       thousands of flops untimed around a clock edge.
     - high
     - Plain two-flop synchronizers without clear for core_rst_n and
       rxN_rst_n, so assertion is clocked too.
     - ``test=reset_min``, signoff ``crossings``
   * - S6
     - Legal settings with L x 2^k above 2^24 overflowed the 16-bit
       segment counts.
     - medium
     - Upper bound L x 2^k at most 2^24, with an ERROR response.
     - ``test=ssc`` (illegal writes)

Verification after freeze
-------------------------

These came from bench, mutant and parameter runs on the frozen RTL, so
none of them changed it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - V1
     - A lane four windows ahead of the last lane, with its clock 0.97 of a
       period early, overran its 8-entry FIFO and lost about one record in
       ten windows, each shown only as a skip in ``SEQ_ERR``.
     - medium
     - None in the RTL. The supported offset is three windows at any
       phase, derived from the FIFO depth and the crossing latency
       (specification, "Merge and acceptance"). Four hold only while the
       leading clock is less than two thirds of a period early.
     - ``test=lanes,offset=3``: three windows ahead, 0 of 588 records lost
       and ``SEQ_ERR`` 2. Four ahead, 13 lost and ``SEQ_ERR`` 15, edge
       record in order
   * - V2
     - Mutant survivor: bit 3 of ``drain_count + 1'b1`` inverted
       (``ssca_estimator.sv`` line 191) makes the drain wait 16 core
       cycles instead of 8.
     - low
     - None. The profile is unchanged and the estimator finishes 8.9 ns
       later, a duration that no document fixes (``tb/README.rst``).
     - ``signoff run --only mutants``, survivor 92; control 18 of 20
       caught, all 30 of 30
   * - V3
     - Mutant survivor: ``!req_seen`` stuck at 1 in ``BRIDGE_WAIT_LOW``
       (``ssca_regfile.sv`` line 190) lets the register file leave a core
       reset without waiting for the bridge request to fall.
     - low
     - None. After a core reset of the documented length the request is
       low at least 19 ns before the core leaves reset, so only a shorter
       reset could tell them apart (``tb/README.rst``).
     - ``signoff run --only mutants``, survivor 105
   * - V4
     - SLOTS = 5 failed the TIE record's bank assertion
       (``ssca_records_store.sv`` line 171) in 11 of 12 runs. The TIE
       record is built with four banks (``ssca_records.sv`` line 110), so
       a batch of five values needs one bank twice, and a capture would
       lose the fifth value.
     - medium
     - SLOTS is documented as 3 or 4. The smallest RTL fix is a TIE record
       with at least SLOTS banks, ``.BANKS (SLOTS > 4 ? 8 : 4)``, which
       doubles its macros at 5. A copy of the RTL with that line passed
       all 12 runs at SLOTS = 5; it is not applied while the RTL is frozen.
     - ``tests/slots/run_slots.py``: SLOTS 3 and 4, 12 of 12 pass;
       SLOTS 5, 1 of 12

Revision after layout
---------------------

Simulation of the laid-out RTL against the specification found the
cases below, each legal input. One RTL revision mends them all, and each
has a bench check that fails on the earlier RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - E1
     - Lane 1 sampling 2.5 to 3 windows ahead of lane 3 lost one or two
       records when lane 3's clock stopped, because the merge waited six
       core cycles before lane 3 left.
     - high
     - A joined lane leaves on its second empty core cycle. Lane offset
       bounds for a stop and a restart (specification, Merge and
       acceptance).
     - ``test=lanes`` (leads of 2.5, 3.0 and 3.97 windows, lane 3 stopped
       1.5 us)
   * - E2
     - The record sampled on the last rx edge before a stop entered the
       FIFO after the restart with its old window. After more than 2,047
       windows it was placed 4,096 windows off, blocked its lane or set
       the window count of a first join, and most later records were
       lost as late.
     - high
     - The first record after a lane's head has stayed empty for two
       cycles is dropped and counted as late.
     - ``test=lanes`` (lane 3 alone and all four lanes stopped 2,200 to
       3,900 windows)
   * - E3
     - After every rx clock stopped and ran again, the restart batch came
       from the held records, and the segment division that followed
       stalled batch issue long enough to refuse a window.
     - medium
     - E2, a radix-8 division of at most 6 cycles, no settle cycles.
     - ``test=resets`` (six stops of all lanes, no refusal)
   * - E4
     - Two ``CTRL.RESTART`` writes back to back refused a window at
       SLOTS = 3, because each restart held batch issue for about nine
       cycles.
     - medium
     - A restart batch enters at once; the batches ahead of it lose
       their loop updates, which nothing reads.
     - ``test=ahb`` (ten pairs of restarts at 90% and 100% load)
   * - E5
     - When every lane left, the open batch was closed one cycle before
       the edges of the last emitted window reached the edge queue.
     - medium
     - The queue's joined flag stays up one cycle longer.
     - ``test=resets`` (40 leaves through ``LANE_EN``, TIE values against
       the specification's batches)
   * - E6
     - With every register at its reset value, a restart at SSC phases
       0.38 to 0.55 of a 0.5% down-spread never locked.
     - high
     - ``FREQ_INIT`` resets to the centre of the spread; the pull-in
       range is derived (specification, Tracking loop).
     - ``test=signal_loss`` (first joins at phases 0.47 and 0.55)
   * - E7
     - The first profile after a restart was fitted over the loop's
       pull-in and made the corrected TIE up to four times worse than
       the raw TIE.
     - medium
     - The span of a restart is not fitted; the first profile comes
       from span 1.
     - ``test=ssc`` (each sixth of span 2 against span 1)
   * - E8
     - In shift, hold of ``scan_en`` into the flops of ``rx_clkN`` and
       ``hclk`` was waived with the crossings.
     - medium
     - Hold is waived at the crossings' D pins alone in the sign-off
       modes.
     - Sign-off ``slack``, mode shift, at FF (run r13: every hold path
       met, the worst +4.9 ps)

Review of the revision
----------------------

A reader who had no part in the revision worked cases through the
revised documents and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - W1
     - A lane sampling 0.9 of a window after the others lost its first
       new record after a stop as late (``LATE`` 2 instead of 1), in 26
       of 31 core phases, because the windows emitted before it joined
       again were gone.
     - medium
     - Not mendable for a lane that lags: the core cannot wait for a lane
       before it shows a record. The interface (Lane states) gives the
       loss, at most the lag plus one window.
     - ``test=lanes`` (lane 3 stopped while 0.9 and 2.5 windows behind)
   * - W2
     - The integration notes allowed ``core_clk`` down to 833 MHz, while
       the lane offset across a restart needs 900 MHz. At 833 MHz a lane
       3.8 windows ahead lost records in 2 of 51 runs.
     - medium
     - The lowest core clock is 900 MHz, with no margin in that case.
     - The same simulation at 833 and 900 MHz
   * - W3
     - The interface page said both that the record that joins after a
       timeout is not compared for ``SEQ_ERR`` and that it is compared
       with the dropped record.
     - low
     - Text: it is compared with the dropped record.
     - ``test=lanes`` (``SEQ_ERR`` 1 after a stop)
   * - W4
     - An edge gap of nearly a span delays the span's first batch, so the
       estimator can still be busy at the next span end and the profile
       applies a span late.
     - low
     - Text: the promise holds for a first batch at the start of a span.
     - Not in the bench
