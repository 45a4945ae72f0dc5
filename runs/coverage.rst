Coverage and the four-state reset check
=======================================

Coverage is measured by the sign-off command over the twelve testbench runs
on the RTL, once for each configuration (``signoff/bxid.toml`` and
``signoff/bxid_slice.toml``). The slice level is measured through the top
testbench, with the four slice instances counted as one module. The bar is
90% of lines and 90% of branches at each level. ``make coverage`` repeats both
measurements into ``build/signoff/coverage_top`` and
``build/signoff/coverage_slice``.

coverage_1: the testbench as it stood
-------------------------------------

Both levels were already over the bar with the twelve runs of the mutant
record (bench_3). Eight branches were never taken at the top:

::

   rtl/slice/fit_fields.sv:43     if         end else if (position_full > 21'sd65535) begin
   rtl/slice/hit_ingest.sv:78     cond_then  return sum[4] ? 4'hF : sum[3:0];
   rtl/slice/offset_table.sv:271  else       if (writeback_pending[p]) begin
   rtl/top/axi_regs.sv:248        else       end else if ((s_axi_bvalid && s_axi_bready) || ...
   rtl/top/event_counter.sv:36    if         if (carry) begin
   rtl/top/segment_merge.sv:188   else       end else if (stage1_free) begin
   rtl/top/segment_merge.sv:263   else       end else if (stage2_free) begin
   rtl/top/segment_merge.sv:298   cond_then  second_rank = kept[1] ? 2'd1 : (kept[2] ? 2'd2 : 2'd3);

Most of these point at behaviour that the interface document specifies and
no run looked at. No crossing in any run had a cancelled second segment
beside a third one, so the merge's choice of the second segment was not
taken in all its arms. The AXI master always raised ``bready`` and ``rready``
with its request, so a held response was never seen. No counter passed 65,535, and the merge pipeline
never held a round while ``seg_ready`` was low. The position clamp at the top
of its range was never reached.

Stimulus added
--------------

The run list stays at twelve. Each addition goes into the run whose subject
it extends:

.. list-table::
   :header-rows: 1

   * - run
     - addition
     - checked
   * - ``registers``
     - a master that leaves each response waiting for three AXI edges, for
       AXI, slice, table and unmapped addresses and for a write and read
       presented together
     - the response stays valid and unchanged until taken, values and
       responses as before
   * - ``registers``
     - 33,000 cycles of hits with wires 96 to 127 on both streams
     - ``BAD_WIRE`` reads 66,000, then 0 after a clearing write
   * - ``overlap``
     - one track in every slice in one window, equal and then with two of
       them spoilt on layer 6
     - exactly two segments, ordered by hit count, chi-square and position
       (slices 0 and 1, then slices 2 and 3), ``SEGMENTS`` of each slice
   * - ``overlap``
     - the same in three windows with ``seg_ready`` held low for 300 cycles
     - nothing moves while stalled, then six segments in window order
   * - ``overlap``
     - a track on wire 24, fitted by slices 0 and 1, and one in slice 3
     - the duplicate is cancelled and the slice 3 segment is sent second,
       ``SEG_OUT`` and ``DUP_CANCELLED``
   * - ``drops``
     - 120 hits in superlayer 1 on wire 24, which slice 1 copies to slice 0,
       then on wire 22, which slice 0 copies to slice 1, with the receiving
       slice's slot interval at 4
     - the receiver's queue from its higher, then its lower neighbour
       overflows, every copy is written or dropped (``HITS_OVERLAP`` plus
       ``DROPPED_OTHER`` equals the sender's ``HITS_DIRECT``),
       ``ERR_STATUS`` bit 4, no late hit
   * - ``fitstress``
     - a track in superlayer 1 of slice 3 that falls seven wires per layer,
       with ``MEANTIMER`` off and ``MIN_LAYERS`` 4
     - one segment with position 65535, slope -512, fine time 5, four hits

The steep track's drift times (300, 412, 500 and 388 counts) are chosen so
that the initial laterality rule picks the true sides. The reference model
accepts that candidate in the first pass, and rejects the plainer track with
equal drifts, whose initial lateralities give an exact fit with a fine time
of -251.

coverage_2 and coverage_3
-------------------------

coverage_2 ran without the duplicate scenario and the overflow case, and
with a first form of the late response ready. coverage_3 is ``make coverage``
with every addition.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - coverage_1
     - coverage_2
     - coverage_3
     - bar
   * - top
     - lines
     - 99.71% (1706 of 1711)
     - 100% (1711 of 1711)
     - 100% (1711 of 1711)
     - 90%
   * - top
     - branches
     - 98.79% (652 of 660)
     - 99.39% (656 of 660)
     - 99.70% (658 of 660)
     - 90%
   * - slice
     - lines
     - 99.84% (1220 of 1222)
     - 100% (1222 of 1222)
     - 100% (1222 of 1222)
     - 90%
   * - slice
     - branches
     - 99.34% (451 of 454)
     - 99.56% (452 of 454)
     - 99.56% (452 of 454)
     - 90%

coverage_2 still missed the inner arm of line 298 (the second-ranked
segment cancelled and the third one sent), and the held AXI response, because
a delay counted from the request had run out before a slice access answered.
The master now counts the edges on which the response waits, and the
duplicate scenario was added for line 298.

Final pass
----------

The sign-off runs of ``make_signoff_2`` measured the final RTL, with the
other-drop count and the packed offset-table arrays:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - run
   * - top
     - 100% (1,700 of 1,700)
     - 99.85% (655 of 656)
     - ``signoff_bxid_6``
   * - slice
     - 100% (1,211 of 1,211)
     - 99.78% (449 of 450)
     - ``signoff_bxid_slice_5``

The one branch left at each level is ``offset_table.sv:271`` (else),
described below. The saturating count of ``hit_ingest.sv:78`` has left the
RTL, and with it the second branch.

Branches left open
------------------

No exclusion is used. Both branches left open can be reached by legal input,
so an exclusion would not be justified:

- ``offset_table.sv:271`` (else): a register write to the entry that the
  scrubber is reading, accepted in the one or two cycles before the read
  data are decoded. The scrub position is not visible at the ports, so a run
  would have to sweep the write's timing over the scrubber's period of 112
  slots per entry.
- ``hit_ingest.sv:78`` (cond_then): the pending count of one superlayer's drop
  events saturating at 15. It needs more than one drop per cycle for over a
  dozen cycles (overlap overflow and table double errors together). The hits
  of one superlayer reach a slice at about one per cycle, so we have not found
  a sequence that reaches it, but have not shown that none exists. The count
  has since left the RTL: the other-drop event now carries up to three drops
  a cycle for each superlayer, and ``DROPPED_OTHER`` adds them (the
  specification's Error handling), so this branch is gone. The slice's
  directed drop-count test checks the new count.

No coverage exclusion is needed, so the configurations list none.

Four-state reset check
----------------------

``tb/bxid_reset_tb.sv`` runs ``bxid`` in the four-state simulator with every
register unknown at time zero and every input at a known level. Both resets
fall together an eighth of a period after time zero, are held over 8 rising
clock edges (the minimum length) and are released together. From the first
falling clock edge after the assertion to the end of the run, every control
output is checked at each falling clock edge: ``hit0_ready``, ``hit1_ready``,
``seg_valid``, the five AXI handshake outputs, ``irq``, ``axi_phase``,
``scan_out`` (test_mode and scan_en at 0) and the ``alert`` line of each slice.
The run then idles for 300 cycles, requires ``axi_phase`` to have toggled and
both hit inputs to have become ready, and reads ``ID`` over AXI. The kit's
cell models run without their specify blocks. ``make reset-check`` runs it
in under a second.

The resets fall after time zero because a flop with an asynchronous reset is
cleared in simulation only when its process wakes, on the reset's falling
edge or on a clock edge. With both resets held low from time zero, the core
flops are still cleared at the first edge of ``clk``. The AXI reset
synchronizer runs on ``axi_clk``, which the divider holds low during the
reset, so its flops stay unknown and the AXI domain's reset goes from unknown
to high at the release without ever being low. Its flops then keep their
unknown state for good. Silicon has no such problem, because the reset acts
on a level. A board's reset supervisor drives the pins low after power-up,
which the falling edge models.

The main testbench now does the same: its resets start high and fall an
eighth of a period after time zero, before any clock edge.

The SRAM models start unknown too. The offset table clears itself after a
core reset, and the hit buffers are read only at entries already written, so
no unknown memory word reaches a control output.

The check was seen to fail twice:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - resets held low from time zero (a copy of the testbench)
     - ``RESET CHECK FAIL (2161 errors)``: ``awready``, ``wready``,
       ``bvalid``, ``arready``, ``rvalid`` and ``irq`` unknown in every cycle,
       before and after the release, and the read of ``ID`` never answered
   * - a copy of ``axi_regs.sv`` without the reset of ``s_axi_bvalid``
     - ``RESET CHECK FAIL (430 errors)``: ``bvalid`` unknown from the first
       cycle of the reset on, and the read of ``ID`` never answered
   * - the RTL as it stands
     - ``RESET CHECK PASS``

From the second run:

::

   ERROR: tb/bxid_reset_tb.sv:72: cycle 1: s_axi_bvalid is x
   ERROR: tb/bxid_reset_tb.sv:72: cycle 2: s_axi_bvalid is x
   ...
   ERROR: tb/bxid_reset_tb.sv:140: the read of ID was not answered
   RESET CHECK FAIL (430 errors)

Both failing inputs were given to ``make reset-check`` through
``RESET_CHECK_BENCH`` and ``RESET_CHECK_RTL``, which name other copies of
the testbench or the sources.

Note that the check catches only what reaches a control output. A register
without a reset whose unknown value is masked by a known one (an interrupt
enable ANDed with idle alert lines, for example) passes it.

Mutants
-------

The mutant check ran on both configurations with the testbench of
coverage_2 plus the duplicate scenario and the corrected response ready
(runs mutants_top and mutants_slice).
Both were within the bars. The slice draw left a survivor that a specified
behaviour should have caught:

::

   survivor 95 (control): rtl/slice/hit_ingest.sv:175: 'fifo_count[l] != 3'(FIFO_DEPTH)' stuck at 1
     in 'fifo_count[l] != 3'(FIFO_DEPTH) || fifo_take[l]', in the logic of
     u_front.u_hit_ingest.g_path[1].g_fifo[0].room

No run overflowed an overlap queue, although the interface document states
that the overflowing word is dropped and counted. An overflow case was added
to ``drops``, first into slice 0 from its higher neighbour only, and
mutants_slice2 (27 of 30 and 15 of 20 again) still left survivor 95, which
sits in the queue from the lower neighbour (``g_fifo[0]``). The case now
overflows both queues, and both checks were repeated (mutants_slice3 and
mutants_top2).

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - bench_3
     - mutants_top, mutants_slice
     - mutants_top2, mutants_slice3
     - bar
   * - top
     - all modules
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 26
   * - top
     - control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20
     - 14
   * - slice
     - all modules
     -
     - 27 of 30
     - 27 of 30
     - 26
   * - slice
     - control logic
     -
     - 15 of 20
     - 16 of 20
     - 14

The top's survivors are those of bench_3. The flood of bad wires reaches the
upper half of ``BAD_WIRE`` once, but survivor 13 sits in bit 4 of that half,
which needs about 2^20 events.

::

   survivor 13 (all): rtl/top/event_counter.sv:38: bit 4 of 'high_next + 16'd1' stuck at 1
   survivor 91 (control): rtl/top/segment_merge.sv:185: u_segment_merge.stage1_valid is never reset
   survivor 110 (control): rtl/slice/segment_queue.sv:48: u_slice0.u_queue.entry_ready stuck at 1

In mutants_slice3 the ``drops`` run catches survivor 95. The slice's seven
survivors left are in the seeder's hit-wire read and its stream and plan
control (2, 23, 99, 102, 109), a lane's front tag bit (5) and the column
link's data load (91). The last changes ``col_out_data`` only in cycles
without ``col_out_valid``, whose data the neighbour does not use, so it does
not show at the top's ports.

::

   survivor 2 (all): rtl/slice/seeder.sv:332: bit 1 of a constant inverted in 'hit_wire[l]'
   survivor 5 (all): rtl/slice/fit_lane.sv:94: g_lane[0].u_lane.front_tag[3] inverted
   survivor 23 (all): rtl/slice/seeder.sv:332: bit 4 of 'hit_wire[l]' stuck at 0
   survivor 91 (control): rtl/slice/overlap_link.sv:76: u_front.u_overlap_link.col_load[1] stuck at 1
   survivor 99 (control): rtl/slice/seeder.sv:152: u_seeder.stream1_earlier stuck at 1
   survivor 102 (control): rtl/slice/seeder.sv:207: u_seeder.plan_on_last stuck at 1
   survivor 109 (control): rtl/slice/seeder.sv:158: 'run_distance >= 0' inverted

The twelve runs take 21.4 s of processor time together in the sign-off
command's simulator build (coverage_3), against 22.4 s in coverage_1 and a
budget of 40 s. Load on the machine moves these times by a few seconds (an
earlier repeat read 25.1 s). The flood of bad wires costs about 1.2 s.

Not run
-------

The reset check was not run on a netlist. The sign-off command's gate-level
runs start from three random states and from all ones, which covers much of
the same ground for the synthesized netlist. The main testbench, with its
resets now falling after time zero, was run only in the sign-off command's
simulator build, not in the four-state simulator.
