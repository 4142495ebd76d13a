Loop lock and first profile (model study)
=========================================

This study decided the start-up frequency and the first-profile rule. We
drove the reference model (SLOTS = 3) with a data signal of 128 ticks a
UI at the top of a 0.5% triangular down-spread at 30 and 33 kHz, 0.4
transitions a UI with at most one edge a lane and window (0.37 a UI
kept), and uniform jitter of 2 ticks. Each run starts with a first join
at a given SSC phase (0 at the top of the spread, 0.5 at the bottom).
The loop counts as locked from the first 0.5 us block after which every
block has a raw TIE below 0.05 UI rms. The generator and the scripts were
written for the study and are not kept in the tree.

Lock from a restart
-------------------

With ``FREQ_INIT`` at the top of the spread (0x0200_0000) the loop never
locked when the first join fell between phases 0.375 and 0.583, where the
rate is 0.38% to 0.5% below it. Its raw TIE then stays uniform over the
UI::

    33.0 kHz phase 0.380  raw rms 8-20 us 0.2851 UI  locked from never
    33.0 kHz phase 0.470  raw rms 8-20 us 0.2873 UI  locked from never
    33.0 kHz phase 0.550  raw rms 8-20 us 0.2894 UI  locked from never

The cause is the eight-batch delay of the loop. Batches held three edges
over 1,038 ticks on average, so the detectors extrapolate over about
8,300 ticks, and a frequency error of 0.4% shows as a quarter UI before
any correction lands. With a constant rate and no SSC the loop locked up
to 0.38% and failed at 0.40% for each of four seeds. Gains barely move
this. KP 0x900 with KI 0x400 locked at every SSC phase up to 0.45% and
failed at 0.47%, still short of 0.5%, KP 0x600 with KI 0x400 did no
better than the reset gains, and lower KI or KR gave less.

So ``FREQ_INIT`` now resets to the centre of the spread (0x01FE_B852), and
the start-up in the integration notes says so. For the margin we shifted
the whole spread against it, with 24 phases at each SSC rate:

::

    shift -0.150%  runs 48  fail 0 []  worst rms 0.0107  slowest lock 2.5 us
    shift -0.160%  runs 48  fail 1 [(30.0, 0.5)]  worst rms 0.2891  slowest lock 3.5 us
    shift +0.160%  runs 48  fail 0 []  worst rms 0.0107  slowest lock 4.0 us
    shift +0.180%  runs 48  fail 4 [(30.0, 0.0), (30.0, 0.958), (33.0, 0.0), (33.0, 0.958)]  ...

The loop therefore locks at every phase while the rate stays within 0.40%
of ``FREQ_INIT``, against the 0.25% that the centre start needs. The
range is smaller with sparser data (0.30% at 0.3 transitions a UI) and at
SLOTS = 4 (0.33%).

First profile after a restart
-----------------------------

With the centre start the loop locks within about 1 us, but span 0 still
holds that pull-in, and its profile applied through span 2. Over 14 runs
at random phases (33 kHz, reset ``SSC_CFG``) the first sixth of span 2 had
a corrected TIE of up to 0.044 UI rms against at most 0.012 UI raw. The
first span end after a restart now empties the accumulators and leaves
the estimator idle, so the first profile is measured over span 1 and
applies from span 3.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Measure (reference model)
     - Before
     - After
   * - First joins that never lock, 24 phases at 30 and 33 kHz
     - 9 of 48 (phases 0.417 to 0.583)
     - 0 of 48
   * - Slowest lock, worst raw TIE from 8 to 20 us
     - never, 0.292 UI rms
     - 1.0 us, 0.0106 UI rms
   * - Largest rate difference that locks at every phase
     - 0.40% (0.5% needed)
     - 0.40% (0.25% needed)
   * - Worst 5 us of raw TIE from 5 to 150 us, 14 first joins
     - 0.289 UI rms (phases 0.38 to 0.55)
     - 0.0123 UI rms
   * - Corrected TIE, first sixth of the first profiled span
     - 0.0099 to 0.0437 UI rms (raw 0.0093 to 0.0121)
     - 0.0093 to 0.0095 UI rms (raw 0.0093 to 0.0121)
   * - Worst ratio of corrected to raw TIE over any sixth, spans 0 to 4
     - 4.49
     - 1.00

Checks and gaps
---------------

Two cases built from the same signal generator went through the bench's
``workload`` run as case files, one for the lock (33 kHz, phase 0.47,
20 us) and one for the first profile (73.2 kHz with L = 65,536, phase
1/3, 2.3 spans). The old RTL matched the old model and the new RTL the new
model value for value, so the figures above hold for the RTL. The bench
(``signoff run --only lock,design,bench``) passes every run except
``ahb`` and ``resets``, which read ``FREQ_INIT`` after reset and still
expect 0x0200_0000. ``tests/slots/run_slots.py`` at SLOTS = 4 gives the
same two misses. The changed RTL was neither synthesized nor timed. The
study covered only the signal above, with phases on a grid of 1/24 and
a few seeds, and no other data rate or spread.
