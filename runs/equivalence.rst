Equivalence runs (runs rtlF, rtlK, rtlM and rtlA)
=================================================

Release 1.0 left sign-off's ``rtl`` check open. In the release's whole
sign-off run it failed on 4,228 of 16,483 registers and on 16 inputs of
two accumulator banks. Its ``points.txt`` listed 164 RTL register bits
and 72 netlist bits without a partner and 26 undecided points, and the
rest of the misses were registers that read those. We read every
unpaired group against the RTL and the synthesized netlist, and reran
the stock synthesis of single modules with Yosys's debug output to see
which pass removed each flop. Three things done by synthesis account
for all of them, and the netlist can keep each of them as the RTL has
it at little cost.

What synthesis did
------------------

Classes: (a) state machine recoded by the FSM pass, (b) register merged
into an equal one, (c) register removed as unread, (d) words of a small
array inferred as a memory and merged into one wide register, (e) bits
shared with another register, (f) same name on both sides but unpaired
because its next state reads a register of another class, (g)
undecided. K, M and F name the runs with one measure each (below).

.. list-table:: Unpaired registers of release 1.0's netlist
   :header-rows: 1
   :widths: 34 10 8 48

   * - Register group
     - Bits, RTL / netlist
     - Class
     - What we found
   * - ``u_fifo.rd_gray[3]`` and ``u_fifo.wr_gray[3]`` (shown as ``u_wr_gray_sync.d[3]``), four lanes
     - 8 / 0
     - (b)
     - A Gray pointer's top bit equals its binary count's top bit. The net is the inverted output of ``rd_ptr[3]`` or ``wr_ptr[3]``.
   * - ``regfile.pr_addr``
     - 9 / 0
     - (b)
     - ``pr_addr`` and ``rec_rd_addr[8:0]`` both load ``access_addr`` in the decode state, so the flops of ``rec_rd_addr`` drive both.
   * - ``u_accumulator.write_seg[0]`` (shown as ``g_bank[0].u_bank.wr_addr``), ``write_pair[0]``, ``last_seg[1]``
     - 15 / 0
     - (b)
     - The RTL's own copies for the two bank groups, written with the same value. One copy drove all four banks, which is also why the 16 inputs of ``g_bank[0]`` and ``g_bank[2]`` failed.
   * - ``u_accumulator.add_sum[66:67]``, ``wait_sum[66:67]``, ``u_correction.g_slot[0].scaled_p7[43]``
     - 5 / 0
     - (b)
     - Sign-extension copies of the bit below, taken off by ``wreduce``.
   * - ``edge_queue.fill[0]``
     - 1 / 0
     - (b)
     - Always equal to ``eq_room[0]`` (``eq_room`` is 32 minus the next fill).
   * - ``repack.issued``, ``tracker.to_after[0]``
     - 2 / 0
     - (b)
     - ``issued`` and ``popped`` both load ``fire``, and ``to_after[0]`` equals ``to_next[0]``.
   * - ``tracker.multiple_1``, ``multiple_2``
     - 35 / 0
     - (e)
     - ``multiple_2`` is always ``multiple_1`` shifted left by one, so one flop of each pair was left.
   * - ``edge_queue.read_ptr[1:2]``, ``slot_at[1:2]``, and on the netlist side ``read_ptr[0][14:0]``, ``slot_at[0][17:0]``
     - 22 / 33
     - (d)
     - The three words of each array became one 15-bit or 18-bit register under word 0's name (``read_ptr[1][3]`` was ``read_ptr[0][8]``).
   * - ``edge_queue.flags``
     - 6 / 6
     - (d)
     - The constant bit 0 of every word was dropped, so the netlist's bit j was the RTL's bit j + 1.
   * - ``track.loop._18924_`` to ``_18926_``
     - 0 / 3
     - (d)
     - Address flops made by memory inference for the frequency history's read port, copies of ``p0_info.index``.
   * - ``regfile.execute_kind``
     - 0 / 1
     - (a)
     - Recoded one-hot, as were ``regfile.bridge_state`` and ``ahb_slave.phase``, which the check paired by name but found differing.
   * - ``u_accumulator.add_forward``, ``edge_queue.first``, ``free_first``, ``read_ptr[0]``, ``slot_at[0]``, ``repack.batch_index``, ``settle``, ``tracker.phase``, ``span_exp``
     - 45 / 33
     - (f)
     - Their flops keep their names, but their next states read ``fill[0]``, ``flags`` or the accumulator copies. Which run clears each agrees with this, but the check's pairing cannot be seen from outside.
   * - ``loop_filter.f2_product``, low sum bits of each gain
     - 21 / 0
     - (c)
     - Unread (below).
   * - 26 undecided points: phase detector partial products, ``f2_product``, ``base_p5``, two sums, ``freq[37]``, ``store[21][1]``, ``merge.window_base``
     - 26 undecided
     - (g)
     - Multipliers, adders and one store entry. ``window_base`` is a plain configuration register written under the recoded bridge state, and why it was undecided is not established. None is undecided in run rtlA.

The 21 bits of ``f2_product`` are the sum word's bits 6:0 of each gain's
carry-save product. The carry word's bits 6:0 are always zero, so
nothing carries out of them, and the loop filter keeps only product
bits 16 and up. Synthesis removes these flops after the keep attribute
is taken off, so they stay "only in the RTL" in run rtlA too, where the
check passes. They are unread, not a mismatch.

The measures
------------

- No FSM recoding: ``synth -nofsm`` on every call of ``synth``
  (``flow/synth.tcl``). The stock hierarchical script runs its first
  coarse pass without ``SYNTH_ARGS``, so the flag cannot go there.
- Flops kept: a ``keep`` attribute on every flop from the start of
  synthesis until ``dfflibmap``, so that ``opt_merge`` merges no equal
  registers. It is taken off once the flops are library cells, and the
  flops that nothing reads (the 21 above) then go.
- No memories: ``read_slang --no-implicit-memories``
  (``SYNTH_SLANG_ARGS`` in ``flow/config.mk``), so that unpacked arrays
  stay registers under their words' names. The design has no array
  meant as a memory, since the SRAMs are instantiated.

None is an RTL change. We judged each measure alone and all three
together: synthesis, the floorplan with the scan swap, then
``signoff run --only rtl`` with its own ``--out`` on the floorplan
database (9 to 13 minutes for the check), and placement of each for its
setup. Setup is core_clk at SS with the flow constraints and placement
parasitics (``scripts/check_constraints.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Measures
     - Cells
     - Flops
     - Area (um2)
     - Placed WNS / TNS (ns), failing
     - ``rtl`` check
   * - release 1.0
     - none
     - 133,032
     - 16,395
     - 25,076.9
     - -0.137 / -2.267, 37
     - 4,228 of 16,483 registers, 16 macro inputs
   * - rtlF
     - no FSM recoding
     - 133,249
     - 16,389
     - 25,094.4
     - -0.151 / -2.893, 35
     - 3,281 of 16,512 registers, 16 macro inputs
   * - rtlK
     - flops kept
     - 133,394
     - 16,466
     - 25,112.7
     - -0.161 / -3.577, 59
     - 2,936 of 16,589 registers; macro inputs pass
   * - rtlM
     - no memories
     - 133,641
     - 16,392
     - 25,153.1
     - -0.111 / -1.505, 30
     - 2,431 of 15,117 registers, 16 macro inputs
   * - rtlA
     - all three
     - 134,000
     - 16,457
     - 25,219.9
     - -0.183 / -3.753, 38
     - passes, 7 of 7 items (696 s)

Together the three cost 968 cells (0.7%), 62 flops and 143 um2 (0.6%).
Placed setup moves by a few tens of ps either way between these runs,
which is within what a different netlist does to placement, and the
tree and its repair closed it in run r11 (``r11.rst``). Each measure alone
still leaves thousands of registers open, because the classes feed one
another: the edge queue's pointers read ``fill[0]`` (merged) and
``flags`` (memory words), and the whole track unit reads the queue.

Run rtlA's check ends::

    PASS  rtl          7 of 7 items passed, 696 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 59 of 51026 compare points rest on 20000 random cycles (records.edge_record.g_bank[0].write_data[58], ...)

The 59 points that rest on random runs are 48 edge-record write data
bits and 11 counter and info bits of the accumulator, correction and
loop. The flow's synthesized netlist of the committed scripts
(``1_2_yosys.v``) and its placement are byte for byte run rtlA's.

What else changed
-----------------

``signoff/pending`` lost its two ``rtl`` rows, and ``make own-checks``
no longer runs the module-level proof that stood in for the check
(``scripts/own/rtl_equiv.py``, removed). With the Gray pointers' top bits
now flops of their own, the binary pointers no longer cross, and
sign-off's crossings check failed on the crossing entry that still named
them (run rtlA, on the floorplan database). The entry now names the Gray
pointers alone, and crossings passes, 10 of 10 items.

The per-measure checks ran on the floorplan database, not the placed
one. On run r11's final database of the same netlist the check fails
again, on 705 of 16,636 registers (``r11.rst``). The pairing breaks in
the global placement step, where the scan chains are stitched; why is
not found yet.
