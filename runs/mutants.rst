Mutant survivors of the testbench
=================================

The sign-off command's mutant check draws the same mutants on every run. With
the twelve runs of the testbench record (bench_3), the slice configuration
(``signoff/bxid_slice.toml``, whose mutated slice stands for all four
instances in the testbench) kept 7 survivors and the top configuration
(``signoff/bxid.toml``) kept 3. Each survivor was traced to the behaviour it breaks. Where a legal input shows it, stimulus and
checks went into the run whose subject it is, and the mutant was tried by hand
in the check's own mutated netlist with the new testbench before the final
runs. Where no input can show it, the reason is given below. The figures
before and after are under Results.

Slice configuration
-------------------

**2 (all)**, ``seeder.sv:332``: the read of layer 3, entry 3 for
``stage1_wire`` takes layer 1's register instead. **23 (all)**, the same line:
bit 4 of the wire read from layer 7, entry 3 is stuck at 0. Yosys keeps the
four entries of a layer in one 20-bit word, and bits 4:0 hold entry 3, the
oldest. No run had a track hit sitting in entry 3 of layer 3 or layer 7 when
its window was evaluated, and the tracks built in the testbench use layers
0, 1, 2, 4, 5 and 6 only.

``fitstress`` now ends with an inclined track through all eight layers of
slice 0 (slope 300 x-units per z-unit, local wires 11, 11, 12, 12, 16, 16, 17,
17, drift times 290, 78, 144, 356, 270, 58, 164 and 376 counts from the start
of window k). Three later hits on wire 18 in layers 1, 3 and 7, 20 crossings
ahead, push the track's hits there into entry 3 without entering window k.
Every initial laterality is right, so the first pass fits, and the run compares
the whole segment with the reference model's word (``FF800958C3504`` in bits
63:12, n = 8, layer mask FF). With mutant 2 layer 3 is fitted on wire 11 and
the model drops it (n = 7). With mutant 23 layer 7 moves to wire 1 and the
candidate is rejected.

**5 (all)**, ``fit_lane.sv:94``: bit 3 of lane 0's ``front_tag`` is inverted at
the flop's output. This mutant is equivalent. The inverted output also feeds
the flop's own hold path, so while no pass starts the stored bit toggles every
cycle and the output equals the loaded tag in every second cycle after the
load. The only reader is the hand-over to the back half, which takes
``front_tag`` in the cycle with ``stage[8]`` set, eight cycles after the start.
A lane's starts are at least eight cycles apart (``cand_ready`` is low while
``stage[7:1]`` is set, and a refit comes exactly 16 cycles after its pass), so
the tag is never reloaded in between and the back half always gets the tag
that was loaded. The result tags and the segment queue see no change.

**91 (control)**, ``overlap_link.sv:76``: ``col_load[1]`` is stuck at 1, so
the column link's superlayer 1 data flops follow the head of the direct stream
in every cycle. A copy is sent only when the head is a boundary hit, and that
hit also sets ``col_load``, so in every cycle with ``col_out_valid[1]`` high
the data are the same as without the mutant. The data differ only while the
valid bit is low, and a receiving slice registers link data only with its
valid bit. Slice 0's column link is not connected in ``bxid`` at all. The
mutant changes no output of the chip, and the testbench, which sees only the
pins of ``bxid``, cannot show it.

**99 (control)**, ``seeder.sv:152``: ``stream1_earlier`` is stuck at 1, so the
run always ends at the superlayer 1 marker. The two head markers differ only
when hit buffer 1 has lost a marker that buffer 0 kept. Error injection never
applies to markers, so the only legal cause is a full hit buffer 1 with room
left in buffer 0. That needs the seeder held off for more than 256 writes
(the segment queue full behind a stalled output) while superlayer 1 alone
takes hits.

``drops`` now ends with that case. With ``seg_ready`` held low, three windows
get a track in every slice and the bus steps 40 crossings more, so every
seeder stops behind its full segment queue. With the bus standing, slice 0
then takes 300 hits on superlayer 1 alone (layer 7, wire 10, all in one
crossing), which is more than hit buffer 1 can hold. The bus then steps 10
crossings, and the markers of those windows are dropped in buffer 1 and kept
in buffer 0. After the release the seeder has to stop at each superlayer 0
marker in turn until the two streams meet again. A track in slice 0 comes
after that, and its hits of both superlayers sit behind those markers.

The run compares all seven segments with the reference model's words (the
stalled windows' best two from slices 0 and 1, then the new track), and
checks in slice 0 that the words written and dropped add up to the words sent
(334: 24 track hits, 300 hits and 10 markers), that every written hit of
layer 7 but four overflows the seeder's registers, that ``ERR_STATUS`` reads
28 (buffer full and seeder overflow), and that there are 4 candidates and 4
segments. Every slice must have evaluated all 107 windows. The split between
written and dropped hits depends on how deep the stall reached, which the
specification leaves open. In this RTL 235 of the 300 hits are written, and
65 hits and 10 markers are dropped.

With the mutant the first unequal pair (superlayer 0 at the earlier window)
runs up to the superlayer 1 marker and removes only that one, so superlayer 0
stays behind its marker for good. Every window is still evaluated and
counted, but the track never gets its superlayer 0 hits and forms no
candidate. The mutant is now caught (see Results).

**102 (control)**, ``seeder.sv:207``: ``plan_done`` follows every issue, so a
run ends after its first window. **109 (control)**, ``seeder.sv:158``:
``run_continues`` is inverted, so a run holds only its last window. Both change
only runs of more than one window, which no run produced: every case keeps the
bus stepping by one crossing, so each marker pair opens a run of one window.

``wrap`` now ends with a restart of the crossing sequence. After the case the
bus jumps 100 crossings ahead, which closes those windows without markers,
and then steps 20 crossings. The first marker pair after the jump makes every
seeder evaluate the 101 windows from its last one up to the marker in one run,
and the run checks that ``WINDOWS`` reads 120 in every slice. Each of the two
mutants leaves 100 windows out.

Top configuration
-----------------

**13 (all)**, ``event_counter.sv:38``: bit 4 of the increment of
``high_next`` in the ``BAD_WIRE`` counter is stuck at 1. The first carry out of
the low half takes ``high_next`` from its reset value, so the error appears
only at the second carry, after 131,072 events. The flood of bad wires in
``registers`` grew from 33,000 to 66,000 cycles with two bad hits a cycle
(132,000 events), and the run reads ``BAD_WIRE`` at the end of it.

**91 (control)**, ``segment_merge.sv:185``: ``stage1_valid`` has no reset.
This mutant is equivalent under the reset rules. The core reset of the merge
comes from the retiming flops of ``clock_root``, which assert with ``rst_n``
and release only on clock edges, and ``rst_n`` must stay low for at least 8
cycles, so every reset spans clock edges. While reset is asserted,
``stage2_valid`` is cleared, so ``stage1_free`` is high, and the skid buffers
in front of the merge are empty, so ``take_round`` is low. The first edge in
reset therefore loads ``stage1_valid`` with 0, the value that the reset would
have given, and nothing that reads it leaves reset before that edge.

**110 (control)**, ``segment_queue.sv:48``: slice 0's ``entry_ready`` is stuck
at 1. This mutant is equivalent. ``entry_ready`` feeds only the queue's own
push condition (the slice leaves the output unconnected). The seeder holds one
of 16 queue credits for every window from its issue until its entry leaves the
queue, and every issued window reaches the queue three cycles later with no
stall, so the queue holds at most 15 entries whenever an entry arrives and
``entry_ready`` is always high then.

Checks by hand
--------------

Each new check was run on the check's own mutated netlists (slice and top
draws), built with the new testbench, once with the mutant on and once with
none. Mutant 99 was tried on the RTL instead, with line 152 of the seeder
changed in a copy outside the repository, and then in the check itself
(Results):

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - with the mutant
   * - slice 2
     - ``fitstress``
     - ``inclined track: got f7700958c3504899 (k=2201 fine=4 pos=6250 slope=299 chi2=0 n=7 mask=f7)``
   * - slice 23
     - ``fitstress``
     - ``inclined track: 0 segments accepted, 0 sent``
   * - slice 99
     - ``drops``
     - ``full hit buffer: 6 segments, expected 7``
   * - slice 102
     - ``wrap``
     - ``read slice 0 word 1f at 047c: got 00000014, expected 00000078``
   * - slice 109
     - ``wrap``
     - ``read slice 0 word 1f at 047c: got 00000014, expected 00000078``
   * - top 13
     - ``registers``
     - ``read BAD_WIRE after a flood of bad wires at 002c: got 001203a0, expected 000203a0``

With no mutant all twelve runs end with BENCH PASS. They take 24.5 s of
processor time together in the sign-off command's top build and 27.4 s in its
slice build (``registers`` 3.7 s, ``fitstress`` 2.7 s, ``wrap`` 1.6 s in the
hand build).

Results
-------

Both configurations were run with ``signoff run CONFIG --only
design,bench,mutants -j 4``, side by side, into ``build/mutants2/slice`` and
``build/mutants2/top``. Design and bench passed in both, and so did the
mutant check:

.. list-table::
   :header-rows: 1

   * - configuration
     - all modules, before
     - all modules, after
     - control logic, before
     - control logic, after
     - bar
   * - slice
     - 27 of 30
     - 29 of 30
     - 16 of 20
     - 18 of 20
     - 26 and 14
   * - top
     - 29 of 30
     - 30 of 30
     - 18 of 20
     - 18 of 20
     - 26 and 14

::

   slice: PASS  mutants      2 of 2 items passed, 691 s
          note: survivor 5 (all): rtl/slice/fit_lane.sv:94: g_lane[0].u_lane.front_tag[3] inverted
          note: survivor 91 (control): rtl/slice/overlap_link.sv:76: u_front.u_overlap_link.col_load[1] stuck at 1 ...
          note: survivor 99 (control): rtl/slice/seeder.sv:152: u_seeder.stream1_earlier stuck at 1
   top:   PASS  mutants      2 of 2 items passed, 998 s
          note: survivor 91 (control): rtl/top/segment_merge.sv:185: u_segment_merge.stage1_valid is never reset
          note: survivor 110 (control): rtl/slice/segment_queue.sv:48: u_slice0.u_queue.entry_ready stuck at 1

Of the five survivors left, four are argued above to change no output of the
chip (slice 5 and 91, top 91 and 110). Slice 99 is a real gap: no run loses a
marker in hit buffer 1 alone. The bench took 27.4 s of processor time in the
slice run and 24.5 s in the top run (the limit is 40 s). Coverage, the
gate-level runs and every later check were not part of these runs.

mutants3: full hit buffer
-------------------------

With ``drops`` ending in the full hit buffer phase, the slice configuration
was run again with ``signoff run signoff/bxid_slice.toml --only
lock,design,bench,mutants -j 4`` into ``build/signoff/mut99``. Lock, design,
bench (15 of 15 items, 51 s) and mutants (237 s) passed::

   PASS  mutants      2 of 2 items passed, 237 s
         note: survivor 5 (all): rtl/slice/fit_lane.sv:94: g_lane[0].u_lane.front_tag[3] inverted
         note: survivor 91 (control): rtl/slice/overlap_link.sv:76: u_front.u_overlap_link.col_load[1] stuck at 1 ...

Slice 99 is caught, so the slice now kills 29 of 30 mutants in all modules
and 19 of 20 in control logic. The two survivors left are argued above to
change no output of the chip. The top configuration runs the same testbench
in the full sign-off of the top.

mutants_4 and mutants_5: overlap overflow in superlayer 0
---------------------------------------------------------

Once the other-drop event became a count per superlayer path, the slice's
full sign-off run (on a clean clone, before the change below) caught 28 of
30 mutants in all modules and kept a new survivor::

   note: survivor 3 (all): rtl/slice/hit_ingest.sv:446: u_front.u_hit_ingest.g_path[0].overflow_q[1] stuck at 0 ...

With this mutant a word dropped by superlayer 0's overlap FIFO from the
higher neighbour is neither counted in ``DROPPED_OTHER`` nor flagged in
``ERR_STATUS`` bit 4. The overflow phase of ``drops`` only ever flooded
superlayer 1 (slice 1 into slice 0 on wire 24, slice 0 into slice 1 on wire
22), so no superlayer 0 FIFO was filled faster than it drained, in either
direction.

The phase now takes the superlayer as a parameter and runs four times, once
per superlayer and direction. In each run the source slice gets 120 hits back
to back on one stream in layer 0 of the superlayer, on its boundary wire (24
for slice 1, 22 for slice 0), with zero offsets in both slices' tables. The
target slice runs with ``SLOT`` = 4, so it loses every fourth issue cycle to
its table slot and the 4-deep FIFO overflows. The run checks that the source
wrote all 120 hits, that the target's written and dropped copies add up to
120 with at least one dropped, and that ``ERR_STATUS`` bit 4 is set.

The old phase also held the crossing bus still for the whole hit stream,
which the interface (section Top-level ports) does not allow. The bus now
steps every three cycles over 64 crossings, which outlasts the source's
intake by about 20 cycles, and every hit carries the crossing the bus ends
on, so none is late. The window tokens now take issue cycles as well.

Tried by hand with the mutant edited into a copy of the slice, the old
testbench passed ``drops`` and the new one fails::

   ERROR cycle 31335: overlap overflow in superlayer 0 on wire 24: 120 direct, 99 overlap, 0 dropped, ERR_STATUS 00000020

The testbench was first run with ``signoff run signoff/bxid.toml --only
lock,design,bench -j 4`` into ``build/signoff/bench_drops``. Lock, design
and bench (15 of 15 items, 36 s) passed, and every overflow run writes 99
copies and drops 21::

   overlap overflow in superlayer 0 on wire 24: 120 direct hits in slice 1, 99 written and 21 dropped in slice 0
   overlap overflow in superlayer 0 on wire 22: 120 direct hits in slice 0, 99 written and 21 dropped in slice 1
   overlap overflow in superlayer 1 on wire 24: 120 direct hits in slice 1, 99 written and 21 dropped in slice 0
   overlap overflow in superlayer 1 on wire 22: 120 direct hits in slice 0, 99 written and 21 dropped in slice 1
   full hit buffer: 253 hits written and 75 words dropped in slice 0
   BENCH PASS

The mutant runs used ``--only lock,design,bench,mutants -j 4``, mutants_4 on
the slice configuration into ``build/signoff/mutants_slice`` and mutants_5 on
the top configuration into ``build/signoff/mutants_top``::

   mutants_4: PASS  mutants      2 of 2 items passed, 292 s
              note: survivor 6 (all): rtl/slice/fit_lane.sv:94: g_lane[0].u_lane.front_tag[3] inverted ...
              note: survivor 91 (control): rtl/slice/overlap_link.sv:76: u_front.u_overlap_link.col_load[1] stuck at 1 ...
   mutants_5: PASS  mutants      2 of 2 items passed, 682 s
              note: survivor 91 (control): rtl/top/segment_merge.sv:185: u_segment_merge.stage1_valid is never reset
              note: survivor 110 (control): rtl/slice/segment_queue.sv:48: u_slice0.u_queue.entry_ready stuck at 1

Mutant 3 is now caught by ``drops``. The two slice survivors left are 5 and
91 above (the fit lane's tag bit is numbered 6 since the RTL change), both
argued to change no output of the chip. The top keeps its two survivors of
mutants2, 91 and 110, argued above as well. Lock, design and bench passed in
both runs (bench 15 of 15 items, 61 s in mutants_4 and 48 s in mutants_5).

.. list-table::
   :header-rows: 1

   * - configuration
     - all modules, before
     - all modules, after
     - control logic, before
     - control logic, after
   * - slice
     - 28 of 30 (clean-clone sign-off)
     - 29 of 30 (mutants_4)
     - 19 of 20 (clean-clone sign-off)
     - 19 of 20 (mutants_4)
   * - top
     - 30 of 30 (mutants2)
     - 30 of 30 (mutants_5)
     - 18 of 20 (mutants2)
     - 18 of 20 (mutants_5)

Mutants 100 and 108 of the slice's control logic were proved equivalent in
both slice runs and are left out of the count. Coverage, the gate-level runs
and every later check were not part of these runs. The full hit buffer phase
still fills hit buffer 1 with the bus standing, as described above, and was
left as it is.

Final pass
----------

The sign-off runs of ``make_signoff_2`` drew the same mutants on the final
RTL and testbench. The top kills 30 of 30 in all modules and 18 of 20 in
control logic (``signoff_bxid_6``), with survivors 91 and 110 as in
mutants_5. The slice kills 29 of 30 and 19 of 20 (``signoff_bxid_slice_5``),
above the bars of 26 and 14, with the survivors of mutants_4:

::

   survivor 6 (all): rtl/slice/fit_lane.sv:94: g_lane[0].u_lane.front_tag[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
   survivor 91 (control): rtl/slice/overlap_link.sv:76: u_front.u_overlap_link.col_load[1] stuck at 1 ...

Mutant 3 (the higher link's overflow left out of the other-drop sum) is
caught by the drops test's overflow of superlayer 0. It survived the trial
run ``signoff_bxid_slice_4``, which ran before that test change.
Mutants 100 and 108 of the slice and 23 and 99 of the top were proved
equivalent and are left out of the count.

Release 1.6
-----------

Release 1.6 changes the slice's ingest, window control, seeder and segment
queue and the top's hit path, pair link and bridge, so the mutants are drawn
anew. CI now runs the slice's mutants as it runs the top's. In ``ci18`` (a
clean clone at 94c093c) both levels pass the bars, the slice in 394 s and
the top in 822 s. The survivors:

::

   slice survivor 6 (all): rtl/slice/fit_lane.sv:94: g_lane[0].u_lane.front_tag[3] inverted
   slice survivor 30 (all): rtl/slice/seeder.sv:64: bit 1 of 'raw - 14'(CROSSINGS)' inverted, in the logic of u_seeder.stream1_earlier
   slice survivor 91 (control): rtl/slice/overlap_link.sv:67: u_front.u_overlap_link.col_send[1] stuck at 1 as the condition of the col_out_data load
   top survivor 23 (all): rtl/slice/overlap_link.sv:102: u_slice3.u_front.u_overlap_link.lower_is_row stuck at 1, in the logic of u_slice3's higher_data
   top survivor 91 (control): rtl/top/segment_merge.sv:185: u_segment_merge.stage1_valid is never reset
   top survivor 95 (control): rtl/top/hit_router.sv:95: the router's step 2 valid flop of slice 3 in superlayer 1 is never reset
   top survivor 111 (control): rtl/slice/hit_ingest.sv:251: the queue's "last entry leaves now" term stuck at 0, in u_slice3's last_stays

Slice 91 and top 23 change only data flops that no valid flag reads (the
link's data register loads without a copy to send, and slice 3 has no
higher neighbour), so no test at the ports can see them. Slice 6 inverts a
tag bit that the lane carries but never compares while one lane holds the
slot, as in release 1.5. Slice 30 changes the seeder's crossing distance
only for marker pairs on both sides of the orbit's end with the two
streams' markers apart, and top 111 only a token that meets a queue whose
last entry leaves in the same cycle. Top 91 and 95 drop the reset of a
valid flop that the first cycles after reset overwrite; the bench starts
every run from reset, and the four-state reset check (``make
reset-check``), which would see an unknown valid, is not part of the mutant
runs. No better test was written for them in this release, and they stay
listed in the README's known limits.

Release 1.7
-----------

Release 1.7 changes only the seeder's issue rule (the evaluation stages
hold on a full candidate queue). The top's mutants in
``signoff_bxid_17`` leave survivors 23, 91 and 95, at 29 of 30 and 18 of
20 in control. The slice's in ``signoff_bxid_slice_16`` (both in
``make_signoff_17``) leave the same three survivors as in ``ci18``, at 28
of 30 and 19 of 20:

::

   survivor 6 (all): rtl/slice/fit_lane.sv:94: g_lane[0].u_lane.front_tag[3] inverted (Yosys's $dff, pin Q, bit 3 of 5)
   survivor 30 (all): rtl/slice/seeder.sv:64: bit 1 of 'raw - 14'(CROSSINGS)' inverted, in the logic of u_seeder.stream1_earlier
   survivor 91 (control): rtl/slice/overlap_link.sv:67: u_front.u_overlap_link.col_send[1] stuck at 1 as the condition of the col_out_data load

Each survivor of ``ci18`` was looked at again, and a test was written for
the one that a port can see:

* Top 111 (the ingest queue's "last entry leaves now" term stuck at 0) is
  seen. The ``drops`` run now sends, in each slice and both superlayers, a
  lone hit in the last cycle of a crossing, which leaves the empty queue in
  the cycle that brings the next marker, and then a hit of the window that
  marker closes. The marker must take an entry of its own, so the second
  hit is late, and ``HITS_DIRECT`` and ``LATE_HITS`` must each read 8 in
  every slice. With the mutation applied by hand to slice 3's superlayer 1
  path in a copy of the RTL, the marker joins the leaving entry and is
  lost, and the run fails::

     ERROR cycle 47965: hits behind a leaving hit in slice 3: 12 written and 4 late, expected 8 of each

  On the RTL every run of the bench passes. The mutants are drawn anew
  for every RTL, and release 1.7's draw of the top (``signoff_bxid_17``,
  survivors 23, 91 and 95) does not hold this mutant (its mutant 111 is an
  enable of the offset table's SRAM port, caught by ``backpressure``), so
  the sign-off mutant check has not judged the new test. It came after
  ``make_signoff_17`` was started, and both release runs, which pass, ran
  with it (``release_bxid_slice_9``, ``release_bxid_9``).
* Slice 30 changes ``crossing_distance`` only where the raw difference is
  1,782 or more, and there the result lies in -1,782 to -1. Flipping bit 1
  moves it by 2, never to 0 or above, so ``stream1_earlier``, which reads
  only the sign, never changes for crossing numbers of 0 to 3,563. A
  script over every pair of legal indices found 1,588,653 pairs with a
  changed distance and none with a changed sign. Only indices of 3,564 and
  more, which the interface forbids and ``window_control`` never builds,
  change it.
* Slice 6 inverts the flop's output, and the flop's hold path goes through
  that output too, so the stored bit toggles while no pass starts and reads
  right at even distances from its load. Its only reader takes it exactly
  8 cycles after the load, and no start can come sooner. A copy of the RTL
  with the inversion on the reader's side only fails ``workload`` at once,
  and a copy with the mutant's hold path passes ``workload``,
  ``fitstress`` and ``throughput``.
* Slice 91 and top 23 change only data registers that no valid flag reads,
  as argued above. They were checked by reading the RTL and not simulated.
* Top 91 and 95 drop the reset of a valid flop whose input comes from flops
  that the same core reset clears, so the flop reads 0 from the first clock
  edge of any reset. The interface asks for at least 8 clocked cycles of
  reset, so no legal reset can show the difference. A copy of the RTL with
  both mutants, probed inside, had both flops at 0 after the first edge of
  every reset of the ``resets`` run, which passes.

Release 1.8
-----------

Release 1.8 changes the top's crossing pipeline (it holds while a hit
waits at the pins and passes a restart step on at once) and the slice's
ingest (no token joins a restart token's entry, markers held at a full
buffer), so both levels draw anew. The slice's mutants leave survivors 6
and 91, the same mutations as in release 1.7 and argued above, at 29 of
30 and 19 of 20 (``ci21`` at 0d6e00b, ``signoff_bxid_slice_17``). The
top's left six in ``ci21`` and, with the first new test, four of them and
one more in ``signoff_bxid_18`` (6bba403), at 28 of 30 and 16 of 20:

::

   survivor 25 (all): rtl/top/crossing_input.sv:16: bit 8 of 'a - b + CROSSINGS' stuck at 1 in 'plain[12] ? a - b + CROSSINGS : plain[11:0]', in the logic of u_crossing_input.jump_next
   survivor 105 (control): rtl/slice/hit_ingest.sv:514: 'held_count == 2'(i + 1)' inverted, in the logic of u_slice1.u_front.u_hit_ingest.g_path[0].tail_restart
   survivor 107 (control): rtl/top/crossing_input.sv:51: u_crossing_input.jump_next stuck at 0 in '!stage_waiting || jump_next', in the logic of u_crossing_input.slice_load
   survivor 111 (control): rtl/slice/hit_ingest.sv:514: 'held_count == 2'(i + 1)' stuck at 0, in the logic of u_slice3.u_front.u_hit_ingest.g_path[0].tail_restart

(107 survived in ``ci21`` only, 111 in ``signoff_bxid_18`` only, and 23, 91
and 95 in both.)

* Top 25 forces bit 8 of a wrapped difference in the step check, which
  matters only while a hit waits at the pins. In the check's first
  comparison it reads the wrap from 3563 to 0 as a restart, and in its
  second it reads a step back of up to 64 over the wrap as one. Either way
  the value before it passes ahead of the waiting hit. Top 107 holds a
  real restart step with the waiting hit, so the windows restart from the
  held value and the windows closed by the value before the step are
  skipped. The ``backpressure`` run now closes held round 9's window with
  the wrap (6bba403), and ends with three held step rounds: a hit for
  another slice waits across a track's closing value and a restart step
  of +500 or -300, and a track's own eighth hit waits across its closing
  value (5) and a step back by 30 to 3539 (0b577ec). Each mutation,
  applied by hand to a copy of the RTL (25 in either comparison), fails
  the run::

     ERROR cycle 36388: held round 9: 0 segments of window 3547 in slice 2
     ERROR cycle 37456: held step round, step of 500: 0 segments of window 277 in slice 3
     ERROR cycle 38871: held step round, step of -30: 0 segments of window 3552 in slice 2

  ``signoff_bxid_18`` ran with round 9 and the two restart rounds but
  before the step back, and its survivor 25 is the mutation of the second
  comparison. The sign-off mutant check of 0b577ec ran in ``ci22``.
* Top 105 and 111 spoil the restart flag of the last held marker at one
  write port (slice 1 or 3, superlayer 0): 105 reads another entry's
  flag, 111 reads 0. A marker after a held restart marker can then join it
  and replace its window, so that path writes a new-epoch marker of a
  later window in place of the restart marker. The seeder restarts at the
  earlier of its two streams' new-epoch heads, and the other stream of the
  slice carries the restart marker's own window, because its write port is
  not mutated, so the seeder restarts there, removes that marker and then
  evaluates every window up to the later one, as without the mutant. Hits
  that reach a write port with markers held are dropped in both cases, but
  the mutated port holds one marker fewer, so it writes its held markers a
  cycle sooner. A hit that reaches that port in the cycle in which the
  unmutated port would still write its last held marker is written instead
  of dropped, which moves one count from ``DROPPED_FULL`` to
  ``HITS_DIRECT`` and leaves their sum as it was. The bench checks the sum,
  because the split depends on the cycle in which the seeder frees the
  buffer, and no run pins it. With mutation 105 on slice 1's superlayer 0
  port in a copy of the RTL, a probe showed the restart marker of the
  ``drops`` run's round 3 replaced by every later marker, and the run
  passes. On every port at once the run fails at once (``restart at full
  buffers, round 0: WINDOWS 219, 219, 207 and 219``). Their segments and
  windows are therefore those of the RTL, and both stay listed survivors.
* Slice 6 and 91 and top 23, 91 and 95 are the survivors of release 1.7,
  argued in the sections above; their RTL is unchanged.

Release 1.9
-----------

Release 1.9 changes the top's crossing pipeline (the log in
``crossing_input``, the pin register and restart flag in ``crossing_pins``
and the admission of hits in ``hit_gate``) and the slice's room flag, so
the mutants are drawn anew. In ``ci24`` (a clean clone at 6163c18) both
levels pass the bars. The slice leaves survivors 6 and 91, the same
mutations as in release 1.8. The top leaves six:

::

   top survivor 25 (all): rtl/slice/overlap_link.sv:102: u_slice3.u_front.u_overlap_link.lower_is_row stuck at 1, in the logic of u_slice3's higher_data
   top survivor 28 (all): rtl/top/crossing_pins.sv:42: 'equal[1] && (above[0] || equal[0])' stuck at 0, in the logic of u_crossing_pins.from_low
   top survivor 91 (control): rtl/top/segment_merge.sv:185: u_segment_merge.stage1_valid is never reset
   top survivor 95 (control): rtl/top/hit_router.sv:95: u_hit_router.g_superlayer[1].g_north[3].step2_valid is never reset
   top survivor 105 (control): rtl/slice/hit_ingest.sv:525: 'held_count == 2'(i + 1)' inverted, in u_slice1's tail_restart
   top survivor 111 (control): rtl/slice/hit_ingest.sv:525: 'held_count == 2'(i + 1)' stuck at 0, in u_slice3's tail_restart

Top 25 is release 1.6's top 23 (slice 3 has no higher neighbour), and 91,
95, 105 and 111 are the survivors argued above; their RTL is unchanged.

Top 28 drops the lowest 4-bit group from the comparison of the pins'
crossing number with the low end of the window of 64 crossings. A step
back to within the low end's 16-crossing group, which every step back by
64 is, then reads as a restart where ``hit_gate`` admits new hits, and
both readies fall for a cycle. The log and the slices judge the step from
their own comparison, so windows and segments are unchanged, and the
rounds that step while a hit waits cannot see a ready that would be low
anyway. The ``backpressure`` run now ends with a quiet step round (ef74edb):
after a reset, with one hit every seventh cycle and nothing waiting, the
crossing number steps by 64, 49, -64, -64, -63, -56, -49 and 64, and both
readies must stay high from 10 cycles before each step to 30 after it. The
mutation, applied by hand to a copy of the RTL in the low end's comparison
alone (``bench_19``) and in both comparisons (``bench_18``), fails the run::

   ERROR cycle 48372: quiet step round, step of -64 from 20 to 3520: hit0_ready low 2 cycles after the step
   ERROR cycle 48425: quiet step round, step of -64 from 3535 to 3471: hit0_ready low 2 cycles after the step

The project's ``make crossing-window`` proof also fails on such a copy
(``crossing_window_2``). The sign-off mutant checks of ef74edb, dcccc8a and
73a6ef1 count it as killed (``ci25``, ``ci26``, ``ci27``): the top keeps
29 of 30 and 16 of 20.

Release 1.10
------------

Release 1.10 changes the top's hit gate and log (waiting hits with no cut,
a hit's last waiting slot logged without a cut) and the slice's ingest
(strides and spans of held markers, seven tokens an entry), so both levels
draw anew. With the testbench of 9bfe4c4 the slice kept 28 of 30 and 16 of
20 and the top 28 of 30 and 15 of 20, above the bars (``ci29``,
``signoff_bxid_slice_19``). Most survivors were in the held markers'
strides, which the ``drops`` run's long stall of 2,250 crossings could not
see: its held entries span under 2,300 windows, so a marker written after
one stride too soon still lay within the seeder's reach, no held entry
other than the last one ever strode, and no check read the ECC counters
after the strides. Two stride rounds now end the ``drops`` run (333bd91),
one with ``seg_ready`` low for 3,300 crossings across the orbit's wrap and
one for 4,700 crossings with a restart of +1,000 after 1,500 of them, and
they check every slice's ``WINDOWS``, every segment, the hits written and
dropped and ``BUF_SINGLE`` and ``BUF_DOUBLE``. Applied by hand to a copy of
the RTL, these mutations fail them:

::

   slice 0, 109 (tail_stride_far inverted, stuck at 0): stride round 0, seg_ready low for 3300 crossings: WINDOWS 1606, 1606, 1606 and 1606 in slices 0 to 3, expected 5170
   slice 106 (held_far stuck at 1): stride round 1, ...: WINDOWS 33873, 33872, 33923 and 33949 in slices 0 to 3, expected 7269
   top 20 (a check bit of slice 1's stride markers): WINDOWS 1642, 1606, 1641 and 1641 ... expected 5170, and BUF_DOUBLE 6 in slice 1
   top 107 (tail_restart inverted): stride round 1, ... step of 1000 after 1500: WINDOWS 4106, 4070, 4105 and 4105 in slices 0 to 3, expected 7269

With them the slice keeps 29 of 30 and 18 of 20 and the top 29 of 30 and
17 of 20 (``ci30`` at 81ea03e):

::

   slice survivor 6 (all): rtl/slice/fit_lane.sv:94: g_lane[0].u_lane.front_tag[3] inverted
   slice survivor 91 (control): rtl/slice/overlap_link.sv:67: u_front.u_overlap_link.col_send[1] stuck at 1
   slice survivor 95 (control): rtl/slice/hit_ingest.sv:680: '!s5_restart' stuck at 1, in g_path[0].lost_carry
   top survivor 26 (all): rtl/slice/overlap_link.sv:102: u_slice3.u_front.u_overlap_link.lower_is_row stuck at 1
   top survivor 91 (control): rtl/top/segment_merge.sv:185: u_segment_merge.stage1_valid is never reset
   top survivor 96 (control): rtl/top/hit_router.sv:95: u_hit_router.g_superlayer[1].g_north[3].step2_valid is never reset
   top survivor 108 (control): rtl/slice/hit_ingest.sv:733: u_slice3 g_path[1].join_span[7] inverted in 'lost_carry ? join_span : SPAN_BITS'(s5_step)'

Slice 6 and 91 are the survivors of every release since 1.7, and top 26,
91 and 96 are release 1.9's top 25, 91 and 95; their RTL is unchanged and
they are argued above. Slice 95 and top 108 spoil only the span that a
marker lost behind a held restart passes on (``lost_carry``). A marker is
lost only when all three held entries are taken and it can join none of
them, which needs a second restart while a restart marker is held. The
path's room flag stays low while a restart token is on its way to its hit
buffer and until the marker is written, and the top passes no restart
while a flag is low (specification, section Crossing windows), so no
input at the ports sets ``lost_carry``, and both stay listed survivors.
Top 98, which leaves a non-last held entry's span unwritten, fails the
stride rounds in the four-state simulator (``hit_buffer: write to a full
buffer``) and is caught by the sign-off mutant check.
