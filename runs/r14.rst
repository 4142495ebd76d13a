Run r14: detailed routing on jemalloc, and the ECO's second stage
=================================================================

``make signoff`` stopped on machines of 47 GB without swap, since the
route step asked for 56 GB of memory and swap: detailed routing had
grown to 47.0 GB in run r13. Run r14 lays out the same RTL and flow as
run r13 with the detailed router on jemalloc, to measure what routing
needs on it, and runs the ECO's second stage on a copy of the routed
database.

Run r14 ran on 8 threads: synthesis to detailed routing with the flow of
commit f40698e (commit 43e8961 with the router on jemalloc), then ``make
signoff`` (ECO, final stage, whole ``signoff run`` and ``make
own-checks`` side by side) with the ECO's extraction already in a
process of its own, then ``make eco-trial`` with the ECO of commit
0925768.

Memory of detailed routing
--------------------------

The router works the block in batches of clips. It keeps each finished
clip's work until the whole batch is written back, so a process's
resident memory rises through each batch and falls at its end. On the
C library's allocator the freed memory stays with the process, which
grew to 47.0 GB in run r13. jemalloc gives it back to the system.
``flow/config.mk`` preloads Debian's ``libjemalloc2`` for the router and
the ECO's sessions, ``flow/route_allocator.tcl`` stops the step if the
library is not mapped into the router's process, and ``make route``
stops before the flow when the library is missing or memory and swap
together are under 45 GB. ``detailed_route`` has no option for the size
of its batches.

Resident memory of the router, read every 30 s from ``/proc``, rose
through each batch, to 40.7 GB at most, and fell to
under 9 GB at the batch ends; swap stayed at 0 throughout. The flow's
own figure for the step is a peak of 42,839,272 KB (40.9 GB).

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Wall time
     - Router's peak (MB)
   * - Pin access
     -
     - 8 min 18 s
     - 1,900
   * - 0
     - 47,356
     - 59 min 4 s
     - 41,511
   * - 1
     - 7,376
     - 1 h 6 min 34 s
     - 41,835
   * - 2
     - 5,378
     - 40 min 8 s
     - 41,835
   * - 3
     - 141
     - 18 min 38 s
     - 41,835
   * - 4
     - **0**
     - 1 min 15 s
     - 41,835

The markers after each pass are run r13's, and synthesis wrote the same
netlist (``1_2_yosys.v``) and the tree step the same 6,828 hold buffers.
The step took 3 h 16 min 42 s with 87,602 s of user CPU time, against
1 h 48 min in run r13 on another machine of the same kind. Global
routing and its repair took 48 min 14 s against 36 min 59 s, and the
tree step 19 min 48 s against 17 min 42 s, without jemalloc. How much of
the router's added time comes from the allocator and how much from the
machine was not separated.

The checks were seen to stop the step:

- ``make route ROUTE_MEMORY_GB=200``: "route: detailed routing needs 200
  GB of memory and swap, this machine has 79 GB", exit 2.
- ``make route JEMALLOC_LIB=/nonexistent/libjemalloc.so.2``: "route:
  /nonexistent/libjemalloc.so.2 is missing (Debian's libjemalloc2)",
  exit 2.
- ``flow/route_allocator.tcl`` in an OpenROAD session without
  ``LD_PRELOAD``, and with a path that does not exist: "jemalloc is not
  loaded in this process"; with the library preloaded it names it.

This machine has a 32 GB swap file, made for the run as a safety margin;
the router used none of it. No route was run on a machine without swap.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - Floorplan, grid, placement
     - 10 min 53 s
     - 1.8 GB
     - as run r13
   * - Clock tree and its repair
     - 19 min 48 s
     - 2.4 GB
     - 6,828 hold buffers
   * - Global routing and its repair
     - 48 min 14 s
     - 4.2 GB
     - no overflow
   * - Detailed routing
     - 3 h 16 min 42 s
     - 40.9 GB
     - **no marker** after 5 passes
   * - ECO, fill, final stage with GDS
     - about 12 min
     - 4.4 GB
     - the ECO found nothing to repair

Synthesis ran as in run r13; its log was overwritten by a restart that
was stopped at once, so its time is not known. The picture that
``scripts/layout_image.py`` draws of the final database is byte for
byte ``r13.png``.

ECO: extraction in a process of its own
---------------------------------------

Extraction in an OpenROAD session rewrites that session's wires without
the router's patches, so ``flow/eco.tcl`` now has each database
extracted by ``flow/eco_extract.tcl`` in a process of its own and only
reads the SPEF. Stage one on the routed database reports as in run
r13::

    == before, flow constraints
    setup WNS     26.4 ps  TNS        0.0 ps  hold WNS      4.9 ps  TNS        0.0 ps
    slew violations 0  capacitance violations 0

ECO: the second stage
---------------------

``make eco-trial`` copies the routed database to the variant
``eco_trial`` and runs the ECO there with ``ECO_REROUTE=1`` and 40 ps of
setup margin asked, more than the block has, so that the second stage
has work. It ran to the end in 1 h 45 min on 8 threads.

The first attempts stopped in ``repair_design`` with RSZ-0074 on
``track/repack/tracker/_06899_`` ("found route to 1 pins, expected 4")
before any repair: on a routed block the resizer builds a net's buffer
tree from the global router's routes, which the session reads from the
database's guides. Routing the block globally again in the session did
not help, since the global router routed only the 35 nets without
wires. The second stage now repairs setup by sizing, pin swaps and
threshold swaps and hold by hold cells, which need no such tree, runs
``repair_design`` only when slew or capacitance misses, and keeps every
other net's topology (no rebuffering, cloning or buffer removal).

With the ECO session's timing data in the same process, the router's
process held up to 39.1 GB resident and 5.4 GB in swap, beside the
sign-off run.
The reroute now runs in a process of its own (``flow/eco_route.tcl``),
after the editing session has written its database and ended, and the
figures after it in a third (``flow/eco_after.tcl``); ``flow/eco.sh``
runs them in turn. The report of the run of this form::

    == before, flow constraints
    setup WNS     26.4 ps  TNS        0.0 ps  hold WNS      4.9 ps  TNS        0.0 ps
    == after the threshold swaps (same wires)
    setup WNS     34.7 ps  TNS        0.0 ps  hold WNS      4.9 ps  TNS        0.0 ps
    == no slew or capacitance miss, so repair_design was not run
    == after the functional repairs (SPEF of the old wires)
    setup WNS     40.6 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps
    == edits: 117 cells new, resized or moved, 234 nets rerouted
    == 272 nets to route after incremental global routing
    == detailed routing left 0 markers
    == after the ECO, flow constraints
    setup WNS     33.8 ps  TNS        0.0 ps  hold WNS      8.4 ps  TNS        0.0 ps
    slew violations 0  capacitance violations 0
    == short of the margins: setup 40 ps was asked

(slew and capacitance had no violation at any step). The last line was
added to ``flow/eco_after.tcl`` after the run, and that session alone
was run again on the trial's database to write it, with the same
figures. The same scripts on another copy with the default 5 ps margin
took the first stage's path: no swap, "margins met", the routed database
unchanged. The router walked
the whole block: passes 0 and 1 took 37 min each, with 541 and 174
markers after them, then 166 and 0 after 2 min each; its peak was
41,280 MB (40.3 GB), with no swap used. The reroute's wires lose 6.8 ps
of the 40.6 ps that the repairs reached on the old wires' parasitics,
so the trial ends 6.2 ps short of the 40 ps asked, with setup 7.4 ps
and hold 3.5 ps better than the routed block. The trial's database was
not taken through the final stage or sign-off.

Whole sign-off run
------------------

``make signoff`` took 1 h 19 min from the routed database, with the
first attempts of ``make eco-trial`` beside it, and ends::

    figures: bench_sustained_gps=2.401 bench_capacity_gps=2.6991 synth_cells=1.3775e+05 die_area_um2=51317 core_area_um2=49327 cell_area_um2=19187 wire_length_um=1.0733e+06 power_mw=135.52 period_ns=1.111 setup_slack_ns=0.026449 hold_slack_ns=0.004861 timed_endpoints=83627 exceptions=18 excepted_endpoints=7586 max_delays_ns=12.777
    SIGNOFF PASS ssca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure is run r13's, and ``record`` passes against
``runs/signoff.csv``, which is unchanged. Every own check passes, with
run r13's figures: core_clk 249.2 to 303.9 ps at SS (skew 54.8 ps) and
169.5 to 212.2 ps at FF (42.7 ps), the scan shift through 16 of 16
chains, the four-state reset simulation.

Not run
-------

``make handoff`` was not run for r14, so the hand-off views and
integration figures stay run r13's. No route ran on a machine without
swap.
