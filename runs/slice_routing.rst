Slice clock tree and routing
============================

The slice goes from detailed placement through four more stages: the
clock tree with repair at the slow and fast corners, global route with
repair and antenna diodes (filler cells go in at the end of this stage),
detailed route, and extraction with the final netlist. The GDS comes from
the router's DEF with the kit's cell and SRAM layouts merged in, and the
timing views for the top are written from the extracted database, one
corner per session. Each stage takes a minute or two on eight threads;
detailed routing takes about two.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - slice_route_1
     - first pass through global route
     - 10,934 hold misses at global route, 2,747 hold buffers, stopped
   * - slice_route_2
     - port budgets follow the tree in every later session
     - routed with no violations, WNS +0.153 ns, hold +0.034 ns
   * - slice_route_3
     - Metal2 global-route adjustment 0.65 to 0.5
     - first route overflow 63 to 2 tracks, WNS +0.090 ns
   * - slice_route_4
     - port buffers, zero-based segment store, eight threads pinned
     - WNS +0.046 ns, hold +0.056 ns after extraction
   * - slice_route_5
     - RTL with the other-drop count, from a clean clone
     - WNS +0.004 ns, hold +0.072 ns, sign-off failed (section Final pass)
   * - slice_route_6
     - packed offset-table arrays, electrical ECO stage
     - WNS +0.042 ns, hold +0.059 ns, signed off
   * - slice_route_7
     - ECO settings and SRAM input buffers in the slice's own ECO script,
       rebuilt from the ECO stage on
     - WNS +0.042 ns, hold +0.059 ns, routed DEF the same as release 1.0's

slice_route_1 read the constraints in the global-route session without
the flag that makes port budgets follow the clock arrival. The input
delays then stood 1.6 ns ahead of the register clocks, and hold repair
padded every input path. From slice_route_2 on, every session after the
tree sets the flag before it reads the constraints.

The first global route of slice_route_2 left 20 gcell edges one track over
the adjusted capacity on Metal2, in the 10 um strip west of the inner hit
buffer, where nets from the pin channel between the hit buffers leave the
SRAM stack. The strip had free tracks, but the adjustment of 0.65 left it
17 tracks per gcell. With 0.5 the overflow fell to 2 tracks and, in
slice_route_4, to 19 single-track edges east of the stack before repair and
none after the repair route. Detailed routing ended with no violations in
every run.

Sign-off of slice_route_3 (run slice_3 of the sign-off command) failed the
structure check on the lockup latches and two unread inputs, which are now
listed with their reasons, and the electrical check on 281 ports that met
logic with no buffer. Its RTL comparison paired 192 segment-queue
registers wrongly, because the RTL reader and synthesis name the bits of a
``[63:12]`` store differently. All 42 slack items passed.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_4
   * - sinks
     - 8,627
   * - clock buffers
     - 2,998
   * - insertion at slow (tree builder)
     - 1.570 to 1.715 ns
   * - mean insertion at slow (timer)
     - 1.610 ns, target 1.500 ns
   * - hold buffers (tree, global route)
     - 180, 130

The tree alone reaches 1.61 ns, so no padding cell goes in. It stands
0.11 ns over the 1.5 ns of the plan, because leaves of eight sinks give
ten levels across 8,627 sinks. The top's tree is balanced against the
insertion that the slice's timing view reports, not against the plan's
figure, and the specification's split now takes 1.6 ns for the slice's
tree.

Stage figures of slice_route_4
------------------------------

Slow corner for setup, fast for hold, 5% derates and 0.2 ns setup
uncertainty. Before the tree the clocks are ideal; from the tree on they
are propagated. Global-route figures use the router's estimates, the last
row the extracted wires.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - WNS (ns)
     - hold WNS (ns)
   * - global placement
     - 67,340
     - 1,105,913
     - -0.327
     -
   * - detailed placement
     - 68,484
     - 1,116,682
     - +0.345
     -
   * - clock tree
     - 71,637
     - 1,171,919
     - +0.087
     - +0.050
   * - global route
     - 72,017
     - 1,179,280
     - +0.087
     - +0.080
   * - extraction
     - 72,017
     - 1,179,280
     - +0.046
     - +0.056

Not run here: an ECO round on the routed database (none was needed for
timing) and metal fill, which the kit's fill script adds only inside a
seal ring.

Final pass
----------

slice_route_5 rebuilt the slice from a clean clone at b14400e, the RTL in
which the other-drop event became a count of up to three a cycle. Its
sign-off run (``signoff_bxid_slice_3``) failed the electrical check on SRAM
data pin slews, the RTL comparison and a stale size figure. The failures
and their fixes are recorded in the run record Sign-off runs (section Fixes
between the first and the final pass).

Two changes answer them in slice_route_6. The offset table keeps its
per-port registers as packed arrays, so that the sign-off comparison reads
the same register names as synthesis, and the routed slice goes through an
electrical ECO stage (``11_1_eco``) after detailed routing. The stage
extracts the routed wires, repairs slew and capacitance with 15% in hand,
and puts a buffer beside any SRAM input still over 85% of its slew limit.
In slice_route_6 it found nothing to do (no net repaired, no buffer
inserted), and the sign-off run of this layout passed
(``signoff_bxid_slice_5``). slice_route_6 was built on the working copy and
rebuilt bit for bit in ``make_signoff_2``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_5
     - slice_route_6
   * - sinks, clock buffers
     - 8,611, 3,068
     - 8,611, 2,853
   * - tree insertion at slow (tree builder)
     - 1.613 ns, no padding
     - 1.474 ns with one padding buffer
   * - mean insertion at slow (sign-off timer)
     - 1.642 ns
     - 1.483 ns
   * - placed cells
     - 73,078
     - 71,884
   * - cell area (um2)
     - 1,185,257
     - 1,178,622
   * - WNS, hold WNS after extraction (ns)
     - +0.004, +0.072
     - +0.042, +0.059

The tree of slice_route_6 now sits inside the planned 1.5 ns, so the
figure of 1.61 ns above belongs to slice_route_4 only.

Stage figures of slice_route_6, as for slice_route_4:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - WNS (ns)
     - hold WNS (ns)
   * - global placement
     - 67,218
     - 1,104,119
     - -0.185
     -
   * - detailed placement
     - 68,403
     - 1,113,430
     - +0.360
     -
   * - clock tree
     - 71,617
     - 1,172,877
     - +0.182
     - +0.050
   * - global route
     - 71,884
     - 1,178,622
     - +0.171
     - +0.057
   * - electrical ECO and extraction
     - 71,884
     - 1,178,622
     - +0.042
     - +0.059

ECO script of the slice (slice_route_7)
---------------------------------------

The slice's ECO settings (the 15% capacitance and slew margins, the SRAM
inputs' slew limit of 0.5952 ns and the ``sg13g2_buf_4`` put beside an
input over it) moved out of the slice's layout settings into its own ECO
script, ``flow/bxid_slice/eco.tcl``, together with the SRAM input buffers,
a step that only the slice runs. The flow library keeps the part that both
levels share: extraction at every corner before the repairs, then
legalization with the standing cells locked, the reroute of the nets on
new or changed cells, fillers and the antenna check. Stage ``11_1_eco``
now runs the slice's script, and the library is summed with the rest of
the flow library.

slice_route_7 rebuilt ``11_1_eco`` and ``12_finish`` at eight threads on
the working copy at 78c92ff, from the detailed-route database of the
release 1.0 build. Because the move changes the layout settings, which
every stage sums, the detailed-route stage was held with make's ``-o``
option on its database and its sum:

::

   make -o build/bxid_slice/11_detail_route.sum -o build/bxid_slice/11_detail_route.odb \
     build/bxid_slice/12_finish.odb

Both stages match the release 1.0 build, whose figures are those of
slice_route_6:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - slice_route_7
   * - cells, cell area (um2)
     - 71,884, 1,178,622
     - 71,884, 1,178,622
   * - WNS, hold WNS after ECO and extraction (ns)
     - +0.042, +0.059
     - +0.042, +0.059
   * - nets routed again by the ECO, router violations
     - 0, 0
     - 0, 0
   * - sha256 of ``12_finish.def``
     - 11ffca36bb090280f746f8a0faeb7ceb4d3cb16e45246735e81a12cd5d89d5b0
     - 11ffca36bb090280f746f8a0faeb7ceb4d3cb16e45246735e81a12cd5d89d5b0

The DEF holds no date or header comment, so the sum was taken of the
whole file, and it is the same with such lines filtered out. The stage
reports, ``final.v``, ``final.spef`` and both databases are identical byte
for byte as well. Only the logs differ, in run times and the build path.

Not run: the stages before the ECO, the timing views, the GDS and the
sign-off. A plain ``make`` now redoes every stage of the slice, since the
layout settings and the flow library changed. The moved settings are read
by no stage before the ECO, so we expect the same layout, but that full
rebuild has not been run.

Release 1.4 as built (slice_route_9)
------------------------------------

The slice was rebuilt from synthesis with estimates before routing on the
kit's rules at 1.12 times the capacitance (run record Measurements, section
Release 1.4: port budgets and estimates at sign-off's corners). Outline,
pins and RTL are unchanged. The tree stage read the tree at 1.643 ns on
the estimate and added no delay cell; the global route read -0.369 ns,
the detailed route's SPEF -0.015 ns at slow, and the ECO sized one cell and
added 381 hold buffers, after which the layout tool read +0.086 ns and
+0.096 ns. Sign-off's timing reads setup +0.141 ns and hold +0.096 ns
(``kit_timing_slice_3``). The routed DEF is identical in the working copy
and in the clean clones of ``make_signoff_11`` to ``make_signoff_13``.

Release 1.5: spare islands and decaps (slice_route_10)
------------------------------------------------------

The slice was placed and routed again with 46 spare islands, fixed before
global placement on a 7 by 7 grid, and with decaps in the empty sites before
the first detailed route (specification, section Spare cells and
decoupling). Synthesis, outline, pins and the stack are unchanged. We judged
the islands at global placement and at the tree stage, on the fit lanes'
worst endpoints and on the placement picture, before routing.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.4 (slice_route_9)
     - release 1.5 (slice_route_10)
   * - global placement, worst setup / fit lanes' worst (ns)
     - -0.288 / +0.290
     - -0.247 / +0.353
   * - detailed placement, worst setup (ns)
     - +0.353
     - +0.404
   * - tree stage, worst setup / hold (ns)
     - +0.098 / +0.050
     - +0.222 / +0.051
   * - global route, worst setup (ns), estimates
     - +0.102
     - +0.023
   * - ECO, before and after, on the extracted routes (ns)
     - -0.015 and +0.086
     - -0.052 and +0.051
   * - sign-off setup (slow) / hold (fast) (ns)
     - +0.141 / +0.096
     - +0.076 / +0.095
   * - cells at the tree stage
     - 71,548
     - 73,837
   * - decaps, area (um2)
     - none
     - 53,268, 606,650

The islands took 1,886 cells and 31,215 um2. The lanes read better at
placement than in release 1.4, because the islands stand at fixed places and
placement flows round them, and the remaining loss came at the global route
and in the ECO, where the lane's residual path now ends +0.076 ns at
sign-off. Decaps took every gap of four sites or more, and one in five was
taken out again, which left 40,123 um of row as fill for the ECO's 810 hold
buffers and sizing. The ECO removed fill cells only, and all 53,268 decaps
are in the finished DEF. The router ended with no violation, and sign-off's
DRC with the kit's main and extra rules and its LVS pass with the decaps in
(``signoff_bxid_slice_14``).

Release 1.8: a second ECO round (slice_eco_1, slice_route_12)
-------------------------------------------------------------

Release 1.8 adds the held-marker registers at each hit buffer's write port
and an 18th ingest queue entry per path. On the first build of its RTL,
laid out with one ECO round as before, the round read +0.041 ns of hold at
fast before its repair and +0.059 ns after it, but a sign-off run on the
finished slice in the working copy (``slice_eco_1``) failed hold on one SRAM
data input:

::

    fail hold/func/fast_1p32V_m40C: -0.040353 ns (at least 0),
      u_front/u_hit_ingest.g_path[0].held_word[0][7]$_DFFE_PP_/Q to
      u_front/g_buffer[0].u_hit_buffer.u_sram.u_macro/A_DIN[7]

The path runs from a held-marker flop through the write-data multiplexer
and two repair buffers to the SRAM's data pin, whose hold time at fast is
0.309 ns. The round's changes are routed only after its timing, so its own
figure for the changed nets rests on estimates. A second round now reads
the extraction of the first round's routes at the same corners, as the
top's does, and mends what it finds.

.. list-table::
   :header-rows: 1

   * - ``slice_route_12``
     - setup (ns)
     - hold (ns)
   * - first ECO round, before and after, on the detailed route's extraction
     - +0.172, +0.172
     - +0.041, +0.059 (525 hold buffers)
   * - second ECO round, before and after, on the first round's extraction
     - +0.172, +0.172
     - -0.041, +0.094 (47 hold buffers)
   * - sign-off, slow / fast (``signoff_bxid_slice_17``)
     - +0.186
     - +0.095

The router and the ECO rounds end with no violation, and the finished
slice has 85,556 cells and 1,449,971 um2 of standard cells (70% of the
core with the SRAMs, release 1.7: 1,431,068 um2).
