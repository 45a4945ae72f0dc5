Top routing
===========

These runs take the top (``bxid``) from detailed placement to GDS: scan
chains, the clock H-tree, repair at the slow and fast corners, global route,
antenna cells, detailed route, extraction and the GDS merge. The four slices
are read as abstracts (LEF and one Liberty per corner). Runs 1 to 4 used the
views of the placed slice, the later runs the views of the routed slice.

Congestion at the mouths of the vertical channel
------------------------------------------------

The global route trial of the earlier flow overflowed by 7,132 tracks, and
the same flow on today's placement by 8,559, nearly all of it in the
vertical channel within 300 um of its south mouth and, less, at its north
mouth. A cut across the channel 50 um above the south mouth met 280 to 290
routes against 170 tracks:

::

   violation type: Vertical congestion
       comment: capacity:27 usage:36 congestion:9
       bbox = (1792.8000, 208.8000) - (1800.0000, 216.0000) on Layer -
   [INFO GRT-9011] Tightest area (1756.8, 201.6) (1785.6, 230.4) um: 401% of what detailed routing can fill

There were two causes.

- Demand. The slices' pin order puts both the segment pins and the hit pins
  of a slice at the end of its channel edge nearest its own margin. For the
  south pair that end is the south mouth, so every net between the south
  margin and anything above it passes there: the segment buses of slices 0
  and 1 down to the pair link (134), the router's streams from its first
  step to the four slices (112 to the south pair, 58 north-bound), and the
  pair link's output north (36). That is about 340 nets through a 60 um
  opening.
- Supply. The channel's TopMetal1 power straps (four 6 um straps, a VDD and
  VSS pair every 18 um) drop via stacks to the Metal1 rails of every row, and
  these take the Metal2 and Metal4 tracks under them: 170 of the 276 raw
  vertical tracks were left.

The fixes are in the top's pin plan, placement and layer use. The design
and its constraints are unchanged.

- One narrow strap pair in the vertical channel (3 um, 16 um apart, a set
  every 72 um): the mouth keeps 195 tracks after derating.
- The hit pins move along the south edge under the south-east slice (centre
  400 um from the core's east edge). The pin registers and the router's
  first step get a region of their own at the east end of the south margin,
  filled to 40%.
- Nets between the south margin and the channel or the north margin run
  round by the east margin through repeaters (``buf_8`` at most 500 um apart,
  placed by the global placement stage). A chain into the channel crosses
  the slice in one leg on TopMetal2, driven by a ``buf_16``. The repeaters
  and their nets are dont_touch in the database, since timing repair
  otherwise rebuffered them along the straight line through the mouth. The
  buffers that timing-driven placement adds along straight lines go first,
  and the chains are planned from legal positions.
- Channel regions grow away from the nearer mouth, so no cell stands in it.
- With the south mouth clear, the west end of the horizontal channel
  overflowed (96 tracks): it carried the configuration buses of all four
  slices. The buses of slices 1 and 2 now go round by the north and east
  margins into the channel's east end, on the same kind of chain, spread a
  row apart over the north margin's depth.
- Layer derating was relaxed (Metal2 0.2, Metal3 0.05, Metal5 and TopMetal2
  none), since the channels hold buses and few cells.

326 nets run on the east lane through 3,052 repeaters. The global route
stage now stops when the router's final count shows any overflow, at each
of its three routes. After repair had added its 3,300 hold buffers, the
incremental reroute left 8 to 19 single-track overflows (runs 9 to 12), so
the stage routes the whole top again after repair.

.. list-table:: Global route, before and after
   :header-rows: 1

   * - figure
     - before (today's placement)
     - top_route_13
   * - overflow (tracks), first route / after repair / after antennas
     - 8,559
     - 0 / 0 / 0
   * - vertical tracks at the south mouth (derated)
     - 170
     - 195
   * - routes 20 um inside the south mouth, Metal2 / Metal4 (of 125 each)
     - about 285 in all
     - 84 / 101
   * - routes 20 um inside the north mouth, Metal2 / Metal4
     -
     - 69 / 82
   * - routes at the west end of the horizontal channel, Metal3 / Metal5 (of 135)
     - 102 / 107, and 96 tracks over
     - 72 / 74

Timing closure
--------------

The first full run (top_route_1) routed with 109 tracks over and missed
setup by 0.88 ns and hold by 1.80 ns at global route. The top's clock
subtrees, built on estimates for Metal1 and Metal2, came out 0.6 ns late
and 1 ns uneven on the routed lower layers. They now keep to Metal4 and
above, with estimates to match, and repair also runs on the global route.

Extraction then read the long chains 1.3 ns slower than the global route
(top_route_2): repair had sized their repeaters and the gates behind them
down for area while they had slack. The repeaters are now held at their
size, repair sizes nothing down, and it keeps 0.3 ns of setup in hand on
placement and, against the global route, 1.1 ns of setup, 0.2 ns of hold
and 15% of each capacitance limit. The hold margin costs 3,405 hold buffers,
5.9% of the top's cell area (472,488 um2, 26,353 cells).

.. list-table:: Runs (setup at the slow corner, hold over slow and fast)
   :header-rows: 1

   * - run
     - change
     - overflow
     - WNS (ns) on the global route
     - WNS / hold (ns) extracted
   * - top_route_1
     - narrow straps, hit pins in the south-east, east lane for the hit
       streams and the pair link, no repair on the route
     - 109
     - -0.878
     - not reached
   * - top_route_2
     - clock subtrees on Metal4 and up, repair on the route, eastern
       configuration buses round the margins
     - 0
     - +0.164
     - -1.287 / +0.049
   * - top_route_3
     - repeaters held at ``buf_8``, no sizing down, setup margin
     - 0
     - +0.727
     - -0.154 / -0.028
   * - top_route_4
     - margins of 0.9 ns setup and 0.1 ns hold on the route
     - 0
     - +0.846
     - +0.290 / -0.047
   * - top_route_5
     - hold margin of 0.2 ns on the route
     - 0
     - +0.815
     - +0.319 / +0.074
   * - top_route_6
     - routed slice views, divider out of the chains
     - 0
     - +0.449
     - +0.148 / +0.191
   * - top_route_7
     - test clock select on the trunk, setup margin 1.1 ns
     - 0
     - +0.734
     - +0.534 / +0.099
   * - top_route_8 to 12
     - capacitance margin, select lag, derating, hits region and lanes;
       stopped at global route
     - 0 to 19
     -
     -
   * - top_route_13
     - whole top routed again after repair
     - 0
     - +0.660
     - +0.446 / +0.187
   * - top_route_14, 15
     - divider flop on a chain, top subtrees levelled to the slice view's
       tree, test select levelled at fast and kept
     - 0
     - +0.770
     - see below
   * - top_route_16
     - electrical ECO stage after detailed routing
     - 0
     - +0.770
     - +0.451 / +0.126
   * - top_route_17
     - clean clone at b14400e, on the slice of slice_route_5
     - 0
     - +0.742
     - -0.123 / +0.065
   * - top_route_18
     - setup repair in the ECO, Metal1 kept in the south-east corner, on
       the slice of slice_route_6
     - 0
     - +0.704
     - +0.435 / +0.133
   * - top_route_19
     - ECO settings and setup repair in the top's own ECO script, rebuilt
       from the ECO stage on
     - 0 (top_route_18)
     - +0.704 (top_route_18)
     - +0.435 / +0.133

Run 8 stopped at the first version of the overflow check, which counted the
router's congestion report. Its 48 entries were over in the two-dimensional
grid only, and the router's own total was 0, so the check now reads that
total.

Clock tree
----------

The trunk runs on TopMetal2 from the west pin to the root at the centre,
the branches on TopMetal1 down the vertical channel to the branch points
level with each pair of slice clock pins (801 um either side of the root),
all at double width and spacing. The top's registers hang below the branch
points behind delay cells that level them to the slices' taps plus 1.5 ns
(runs up to 13) or plus the slice view's own tree delay, 1.603 ns at slow
(runs 14 on). The divider, its clock buffer and the test clock select stand
beside the clock pin and tap the trunk there. Hung on the root, the divided
clock had reached the AXI registers 1.6 ns after the core registers
(top_route_1). This departs from the requirements, which divide the clock at
the root, and the specification's clock section says so. In the tree stage
of top_route_16 the AXI registers' mean arrival was 2.146 ns at slow against
the 2.126 ns aimed at, with one delay cell.

In the global route of runs 13 to 16 the router gave up the rule for its own
estimate on the two branch nets (``clock_branch_south``,
``clock_branch_north``) after 35 of its extra iterations, with 8 tracks
short on 4 edges at the die's north and south edges, away from the branches,
and then ended with no overflow. The rule stays on both nets in the
database, and the detailed route drew them with it: in the final DEF both
carry ``NONDEFAULTRULE clock_trunk``, and their TopMetal1 and Metal5 wires
are drawn at the rule's width, only the pin accesses tapered. The sign-off
routing check notes that it holds nets with a non-default rule to the LEF's
spacing, not to the rule's, so the double spacing is not checked by it.

.. list-table:: Clock, top_route_13, extracted
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - tap spread (ps)
     - 3.1
     - 2.8
     - 60
   * - insertion (ns)
     - 2.36
     - 1.19
     - 5.1
   * - top registers, mean (ns)
     - 2.26
     - 1.07
     -
   * - slices' registers, taps plus the slices' own tree (ns)
     - 2.21
     - 1.05
     -

Scan
----

The top's 3,575 flops form two chains (scan_in[17:16] to scan_out[17:16]),
ordered by location within each branch of the clock tree (south, AXI,
north), with a lockup latch where a chain changes branch and at each end:
four latches in all. No chain ends on a synchronizer's first stage. Up to
run 13 the divider flop stayed a plain flop out of the chains, since it
only makes the AXI clock, which test mode replaces, and the top was not
full scan by that flop. From run 14 on it is a scan flop in a branch of its
own, with its lockup latch (``scan_lockup_divider``) hung on the divider's
clock behind the levelling cells, so the two chains hold 1,788 flops each
and the scan shift of all 18 chains passes on the routed netlists
(38,044 scan flops). The order is written to ``build/bxid/scan_chains.txt``.

Test select levelling (top_route_14, 15)
----------------------------------------

On top_route_13 the flat timing missed hold in shift and capture at the
fast corner by 66 ps on the AXI read-data outputs: in test mode their
registers take ``clk`` through the test select's delay cells, and timing
repair had removed two of its three cells, since functional timing never
sees them. The cells are now levelled at the fast corner with ``test_mode``
at 1 to the taps plus the tree delay of the slice's fast view, and marked
dont_touch. On top_route_15 flat timing met hold in every mode, +0.056 ns at
fast (shift and capture setup +4.226 ns at slow).

Electrical ECO (top_route_16)
-----------------------------

The full sign-off run on top_route_15 failed its electrical check at the
slow corner in func and shift: ``u_segment_merge/max_length18010/X`` drove
319.2 fF against its 300 fF limit. Sign-off counts the extraction rules'
nominal capacitance 12% higher at the slow corner, and the global route's
estimate had read less load on this long net than extraction does. Stage
``9_1_eco`` (``flow/bxid/eco.tcl``) now follows detailed routing: it
extracts, reads the parasitics at every corner, repairs design rules with
the capacitance margin, legalizes only new or changed cells with the others
locked, takes up the wires of every net on such a cell and routes those
nets again, then fills and checks antennas. On the same routed database
it resized 2 cells, inserted 1 buffer and routed 3 nets again, with no
router violation and no antenna violation. The finish stage then read
setup +0.451 ns and hold +0.126 ns. Every stage before the ECO was
identical to top_route_15's; a rebuild from the floorplan gave the same
databases byte for byte at four threads.

Final pass (top_route_17, 18)
-----------------------------

top_route_17 rebuilt the top from a clean clone at b14400e on the slice of
slice_route_5. Its electrical ECO left the finish stage at -0.123 ns setup
at slow, and its sign-off run read -0.396 ns (``signoff_bxid_4``). The
ECO then repaired design rules only, so nothing mended the setup paths that
extraction made slower than the global route had estimated.

The ECO now also repairs setup on the extracted wires, keeping 0.4 ns in
hand, with no cell sized down and no pin swapped. On the rebuilt slice's
views one gcell edge in the south-east corner of the margins stayed a
track over Metal1's adjusted capacity, where the east lane turns north
past slice 1's corner and its repeaters' pins crowd Metal1. The real tracks
were free, and Metal1 now keeps more of its tracks within 50 um of that
corner (adjustment 0.6), so the corner routes with no overflow.

top_route_18 carries both changes. The flow ends at +0.435 ns setup and
+0.133 ns hold after extraction, and the sign-off run reads +0.288 ns setup
(func, slow) and +0.087 ns hold (shift, fast) (``signoff_bxid_6``). The
clock stage levels the top's registers to the slice view's tree of
1.544 ns at slow. The layout was built on the working copy and rebuilt bit
for bit in ``make_signoff_2``.

.. list-table:: top_route_18 by stage (setup at slow, hold over slow and fast)
   :header-rows: 1

   * - stage
     - cells
     - WNS (ns)
     - hold WNS (ns)
   * - global placement
     - 19,312
     - -0.083
     -
   * - detailed placement
     - 20,992
     - +0.338
     -
   * - clock tree
     - 21,591
     - +0.318
     - -0.061
   * - repair
     - 21,721
     - +0.687
     - +0.050
   * - global route
     - 26,616
     - +0.704
     - +0.125
   * - ECO and finish
     - 26,616
     - +0.435
     - +0.133

ECO script of the top (top_route_19)
------------------------------------

The top's ECO settings (slew margin 0 and the setup margin of 0.4 ns)
moved out of the top's layout settings into its own ECO script,
``flow/bxid/eco.tcl``, together with the setup repair on the extracted
wires, a step that only the top runs. The capacitance margin of 15% stays
with the layout settings, since the repair and global-route stages use it
too. The shared part of the round (extraction, legalization with the
standing cells locked, the reroute of the changed nets, fillers and the
antenna check) is left in the flow library, which both levels' scripts
call, and the library is now summed with the rest of the flow library.

top_route_19 rebuilt ``9_1_eco`` and ``10_finish`` at four threads on the
working copy at 78c92ff, from the detailed-route database and the slice
views of the release 1.0 build, after slice_route_7. The detailed-route
stage was held with make's ``-o`` option, as for the slice:

::

   make -o build/bxid/9_detail_route.sum -o build/bxid/9_detail_route.odb build/bxid/10_finish.odb

Both stages match the release 1.0 build, whose figures are those of
top_route_18:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - top_route_19
   * - ECO: cells resized by design repair, by setup repair
     - 1, 2
     - 1, 2
   * - ECO: nets routed again, router violations
     - 7, 0
     - 7, 0
   * - cells, design area (um2)
     - 26,616, 10,485,594
     - 26,616, 10,485,594
   * - WNS, hold WNS after extraction (ns)
     - +0.435, +0.133
     - +0.435, +0.133
   * - sha256 of ``10_finish.def``
     - 1ae57bbaba439de202bb8e0ef142dae5505f2a895a74698b99737f51f29868db
     - 1ae57bbaba439de202bb8e0ef142dae5505f2a895a74698b99737f51f29868db

As for the slice, the DEF holds no date or header comment, and the sum is
the same with such lines filtered out. The stage reports, the routed clock
figures, ``final.v``, ``final.spef`` and both databases are identical byte
for byte. Not run: the stages before the ECO, the GDS, the flat timing and
the sign-off. A plain ``make`` now redoes every stage of the top, since
the layout settings and the flow library changed, and that full rebuild
has not been run.

AXI clock divider at the root (top_route_20)
--------------------------------------------

Release 1.0 placed the AXI clock's divider, its clock buffer and the test
clock select at the west entry, because in top_route_1, with the top's
subtrees still on Metal1 and Metal2 estimates, the divided clock hung on
the root had reached the AXI registers 1.6 ns after the core registers.
That was never tried again with the tree that later closed. For
top_route_20 the three cells are fixed in a column 8 um east of the array's
centre and hang on the root buffer's output. A trunk-size buffer beside the
select drives a TopMetal2 branch with the trunk's rule back west to a
subtree buffer at the centroid of the 351 AXI clock pins (89.9, 1,739.6 um),
and the AXI registers' own tree hangs below it. The AXI reset's
synchroniser, retiming flop and test select moved from the centre region
to the west region, with the registers they release. The toggle flop stays
on the north subtree.

The tree stage levelled the AXI registers at slow with two fine delay cells
in front of the divider's clock pins, against five coarse ones at the west
entry in release 1.0:

::

   clock: 351 AXI registers around (89.9, 1739.6), divider at (1825.7, 1736.9)
   clock: slice taps at 0.510 ns, top registers aimed at 2.054 ns
   clock: clock_top_south mean arrival 2.012 ns for 2.054 at slow, 2 delay cells
   clock: clock_top_north mean arrival 2.056 ns for 2.054 at slow, 3 delay cells
   clock: clock_divider mean arrival 2.027 ns for 2.054 at slow, 2 delay cells
   clock: clock_test_select mean arrival 0.859 ns for 0.852 at fast, 2 delay cells

The test select's target is the functional AXI arrival at fast, read in the
tree stage's session, which holds both corners. A session of the same
database with the fast corner alone read 0.853 ns for it, so the known
mix-up of a divided clock's latency between corners does not touch this
figure. The AXI branch runs 1.7 mm and adds 0.328 ns at slow from the
select's output to the subtree buffer (``clock_report_5``).

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_19 (release 1.0)
     - top_route_20
   * - delay cells on the divider, on the test select
     - 5, 2
     - 2, 2
   * - global route overflow, final
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - WNS, hold WNS after extraction (ns)
     - +0.435, +0.133
     - +0.458, +0.131
   * - sign-off slack and electrical groups, setup and hold (ns)
     - +0.288, +0.087 (``signoff_bxid_6``)
     - +0.224, +0.130

The last row for top_route_20 is from ``signoff run signoff/bxid.toml --only
slack,electrical`` on its database (19 of 19 electrical items). As in
release 1.0, the global router gave up the trunk rule on the two branch nets
to relieve congestion (GRT-0273), and the final route has no overflow. The
flat figures of both levels are in the run record Measurements across the
levels (``flat_timing_5``, ``clock_report_5``). One attempt met every clock
target, so no second design was tried.

Scan input buffer and branch stubs (top_route_21, 22)
-----------------------------------------------------

The clean-clone run of top_route_20 (``make_signoff_3``) signed off both
levels, but its hand-off failed one check: the top's slow Liberty view gave
``scan_in[16]`` a setup slack 74.6 ps below flat timing and a hold slack
57.9 ps above it, against the 30 ps allowed (``handoff_5``). The AXI reset
flops' move to the west had changed the chain order, so the chain on
``scan_in[16]`` now began at the ``axi_phase`` flop beside the west pins.
Timing repair had replaced the buffer beside the east pin by one 2.4 mm
away, and the pin carried that whole wire, which the view lumps into its
pin capacitance. The buffer beside each scan input pin is now kept out of
repair (``flow/bxid/detail_place.tcl``). top_route_21 then met every timing
figure, but ``make rule-spacing`` failed:

::

   FAIL bxid: clock_branch_south21280 TopMetal1: 2.600 um to clock_root21282 at (1829.700, 925.470), against 3.280 um

The root net and the south branch net ended on the same TopMetal1 track
above the south branch buffer, line end to line end. The branch nets are
short horizontal stubs from the branch buffers to the slices' clock pins,
which are on Metal3, but they were held to TopMetal1, a vertical layer. In
top_route_22 the root net alone is held to TopMetal1 and the stubs to
Metal3 to Metal5. The global router still gives up the rule on the two
stubs (GRT-0273), as in every earlier run, and the rule spacing passes.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_20
     - top_route_21
     - top_route_22
   * - WNS, hold WNS after extraction (ns)
     - +0.458, +0.131
     - +0.485, +0.133
     - +0.521, +0.133
   * - rule spacing, least margin (um)
     - 0.000, pass
     - -0.680, FAIL
     - 0.000, pass
   * - hand-off port check, largest difference (ps)
     - 74.6, FAIL (``handoff_5``)
     -
     - 3.9, pass (trial, ``handoff_6``)
   * - AXI registers' arrival at slow, tree stage (ns)
     - 2.027
     - 2.034
     - 2.034

``handoff_6`` ran ``make handoff`` on the working copy's top_route_22 with
the sign-off reports of ``make_signoff_3`` copied in, since the hand-off
only checks that they exist. It is a trial of the port check; the hand-off
of record is the one in the clean-clone run.

Sign-off checks
---------------

On top_route_6, ``signoff run signoff/bxid.toml --only slack,electrical,clocks``
passed electrical and clocks and failed slack:

::

   fail setup/func/slow_1p08V_125C: -0.07934 ns (at least 0), u_config_bridge/cfg_req_write$_DFFE_PP_/Q to u_slice1/cfg_req_write; 4 of 7927 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.62944 ns (at least 0), u_config_bridge/response_rdata[6]$_DFFE_PP_/Q to u_config_bridge/response_rdata_axi[6]$_DFF_P_/D; 89 of 7923 endpoints miss

The clock select's test input sat on a leaf of the north subtree, so that in
shift mode the AXI registers were clocked 1.2 ns after the core registers.
It now taps the trunk beside the divider, levelled to the divided clock,
and the setup margin against the global route went from 0.9 to 1.1 ns. On
top_route_7 two drivers were 10% over their 300 fF limit and the AXI read
data missed output hold in shift mode at the fast corner by 22 ps, since
the select's delay cells shrink faster than the core's tree towards that
corner. The capacitance margin and a 0.12 ns lag of the select's input at
the slow corner followed. On top_route_13 the three groups pass:

::

   PASS  electrical   19 of 19 items passed, 176 s
   PASS  slack        45 of 45 items passed, 177 s
   PASS  clocks       13 of 13 items passed, 268 s
   figures: period_ns=7.518 setup_slack_ns=0.11264 hold_slack_ns=0.012456

The layout groups pass on the same database (``--only
placement,macros,grid,routing,antenna``):

::

   PASS  placement    3 of 3 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  routing      5 of 5 items passed, 209 s
   PASS  macros       7 of 7 items passed, 212 s
   figures: die_area_um2=1.295e+07 core_area_um2=1.2358e+07 cell_area_um2=4.7249e+05 wire_length_um=3.2612e+06

Antenna checks with the kit's deck and a stricter copy
------------------------------------------------------

The router checks antennas on the slices' abstracts. These give the gate
area behind 225 of the 228 slice inputs (0.109 to 1.451 um2) but none of
the slice's own wiring, and the kit's antenna deck takes a gate as
protected once any diffusion joins its net, at whatever layer. A net that
crosses a slice's edge can therefore pass both and still break the rule.
``make antenna-strict`` (``flow/antenna.mk``) runs a copy of the kit's deck
that is derived at run time and counts a diffusion only from the layer at
which it joins the gate's net. The derivation stops if one of its edits no
longer matches the kit's deck. Since ``antenna_strict_5`` the target also
runs the kit's deck unchanged (see below). Every marker of either deck
fails it, so no ratio between 200 and 220 is allowed to stand, and none was
found.

.. list-table:: Runs of the antenna decks
   :header-rows: 1

   * - run
     - layout
     - decks
     - markers
     - deck run time
   * - antenna_strict_fail_1
     - sample layout (``scripts/antenna_sample.py``): a floating gate, one
       whose diffusion joins over Metal2, one joined on Metal1, each on a
       200 um Metal1 wire
     - stricter
     - 14 on 2 gates, ratio 616.0 (Ant.b_Metal1 to Ant.b_TopMetal2), FAIL as
       meant; the gate joined on Metal1 passes
     - 3 s
   * - antenna_strict_1
     - release 1.1 top, ``bxid.gds`` as built at 3be47a6 (sha256 8f2a41e1...)
     - stricter
     - 0
     - 34.5 min
   * - antenna_kit_1
     - the same
     - kit's, by hand (``klayout -b -r`` on the kit's deck, threads=1)
     - 2 on 2 gates, Ant.e_TopMetal2, ratio 20,007.9 against 20,000
     - 61 min, part of it on a busy core
   * - antenna_strict_3
     - the same with its 1,773 slice diodes taken out of the top cell by
       KLayout's Python module
     - stricter
     - 212 on 52 gates of 21 nets, worst 3,189.1 (Ant.b_Metal3)
     - 47.5 min, part of it on a busy core
   * - antenna_strict_2
     - antenna_route_1, the first version of the procedure below
     - stricter
     - 0
     - 33.9 min
   * - antenna_strict_4
     - antenna_route_2 (bc1be07)
     - stricter
     - 0
     - 34.9 min
   * - antenna_strict_fail_2
     - sample layout
     - both
     - stricter 14 on 2 gates, kit's 7 on 1 gate (the floating one), FAIL as
       meant
     - 3 s each
   * - antenna_strict_5
     - antenna_route_3 (06bf7b0)
     - both
     - 0 and 0, PASS
     - 34.6 and 38.1 min, side by side

``antenna_strict_fail_1`` ends with

::

   antenna strict: 14 markers on 2 gates, worst ratio 616.0 against 200 (Ant.b_Metal1, antenna_sample at 0.500, 0.250); summary in build/reports/antenna_strict_fail_1/antenna_summary.txt
   antenna strict: FAIL

The derivation was also seen to stop on a copy of the kit's deck with the
diode's area threshold changed (``antenna deck: edit 'diode flag': 0
matches``), and the summary to fail on a missing and on a truncated result
database.

What the slice diodes protect (antenna_strict_3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 passes the stricter deck. With its slice diodes taken out, 21
nets go over 200, all of them across a slice's edge. The markers lie on the
gates of the slices' input buffers (two gates each), and on two top gates
that a slice drives. Each was related to its net by the gate's instance in
the slice's or the top's DEF.

.. list-table:: Nets over 200 without the slice diodes, release 1.1 top
   :header-rows: 1

   * - net
     - gate
     - ratio
     - cause
   * - net17717
     - ``u_slice3/scan_in[0]``
     - 3,189.1
     - 2.95 mm of Metal3 from the port buffer on the east edge, which
       joins over a short piece of Metal4
   * - net19626
     - ``u_slice0``, ``u_slice3/cfg_req_addr[7]``
     - 1,585.8
     - the driver joins over TopMetal2, TopMetal1 on the gates' side
   * - net17722
     - ``u_slice0/scan_in[2]``
     - 1,538.8
     - Metal5 and TopMetal1 on the gate's side, the port buffer on the
       east edge joined over TopMetal2
   * - _0873_
     - top gate ``.../g_south\[1\].u_step2/_175_`` (A), driven by
       ``u_slice1/hit1_ready``
     - 422.9
     - Metal4 on the gate's side
   * - 13 nets
     - hit data inputs of slices 0, 2 and 3
     - 203.1 to 356.0
     - Metal2 to Metal4 on the gates' side in the vertical channel
   * - 6 nets
     - configuration inputs of all four slices
     - 209.3 to 283.6
     - Metal3 and Metal4 on the gates' side
   * - net17791
     - top gate ``output17790`` (A), the port buffer of
       ``u_slice2/scan_out[1]``
     - 232.5
     - Metal3 on the gate's side

A cap that the stricter deck drops (antenna_kit_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's own deck fails the release on one net:

::

   antenna kit: 2 markers on 2 gates, worst ratio 20007.9 against 20000 (Ant.e_TopMetal2, bxid at 611.645, 1690.695)

The two gates are those of ``input9388`` (``sg13g2_buf_1``, 0.1807 um2), the
buffer behind ``u_slice0/scan_in[2]``. Its top net, net17722, runs 2.9 mm
from the ``scan_in[2]`` port buffer on the east edge: 1,667 um of TopMetal2
and 1,233 um of Metal5, which alone give 18,469 and 1,316 times the gate
area. With a diode on the net the kit's deck holds the whole net to 20,000
times the gate area (Ant.e), however large the diode. The router's rules in
the technology LEF let the ratio grow with the diffusion on the net, up to
2,000,000 at 100 um2, and the stricter deck treats every net as one without
a diode, so it never applies that cap. The stricter deck therefore no
longer runs alone. The other three scan inputs that come from the east edge
into slices 0 and 3 ran on Metal3 or Metal5 and were not marked.

Fix in the top's flow
~~~~~~~~~~~~~~~~~~~~~

``place_slice_antennas`` (``flow/lib/slice_antennas.tcl``) replaces the
inline diode code of the global-route stage and is called once there,
before the first global route. It finds the slices as the instances whose
master is a block and their pins from the instances' terminals, so it
assumes nothing of the floorplan.

- Each diode goes straight on the free row site nearest its pin, with
  placed cells, the slices with any halo and hard placement blockages taken
  as occupied, so detailed placement moves none. The inline code put each
  diode at the pin's corner or at the gate's origin and left it to the
  legalizer, which moved diodes up to 41.6 um.
- Diodes already on a net are no longer counted as gates that a slice
  drives. On nets from one slice to another, the inline code had put 162
  diodes beside the receiving slice's own.
- Tied slice inputs get none. Repair gives each tied pin a tie cell of its
  own, and the inline code's 116 diodes stayed behind on nets without a gate.
- A slice input whose driver is so far off that its net, laid on the widest
  layer (TopMetal2, 2.0 um), could reach 14,000 times the pin's gate area
  (``slice_input_ratio``, the cap of 20,000 less 30%) gets a buffer beside
  its pin. The smallest buffer with a large enough input gate is taken,
  held dont_touch, and given a diode at its input. On this floorplan these
  are the four scan inputs from the east edge, each now behind a
  ``sg13g2_buf_8``.

The stage prints (antenna_route_3):

::

   antenna: 1499 diodes, at 796 block inputs, 699 gates driven by blocks and 4 buffers of far inputs
   antenna: 116 tied block inputs left to their tie cells
   antenna: distance from pin to diode 6.60 um mean, 43.10 um worst

and ``antenna_strict_5`` ends with

::

   antenna strict: 0 markers on 0 gates; summary in build/reports/antenna_strict_5/strict_summary.txt
   antenna strict: PASS
   antenna kit: 0 markers on 0 gates; summary in build/reports/antenna_strict_5/kit_summary.txt
   antenna kit: PASS

.. list-table:: Before and after (flow figures after extraction)
   :header-rows: 1

   * - figure
     - release 1.1 (top_route_22)
     - antenna_route_2
     - antenna_route_3
   * - diodes at the slices
     - 1,773
     - 1,495
     - 1,499
   * - diodes moved by the legalizer, largest move
     - all, 41.6 um
     - none
     - none
   * - diodes beside another slice diode, on a tie cell's net
     - 162, 116
     - 0, 0
     - 0, 0
   * - buffers beside far slice inputs
     - 0
     - 0
     - 4
   * - cells
     - 25,891
     - 25,405
     - 25,473
   * - global route overflow, router violations, router antenna violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - stricter deck, markers
     - 0 (antenna_strict_1)
     - 0 (antenna_strict_4)
     - 0 (antenna_strict_5)
   * - kit's deck, markers
     - 2, ratio 20,007.9 (antenna_kit_1)
     - not run
     - 0 (antenna_strict_5)
   * - WNS, hold WNS (ns)
     - +0.521, +0.133
     - +0.576, +0.133
     - +0.552, +0.133
   * - sign-off slack group, setup and hold (ns)
     - +0.458, +0.118
     - +0.132, +0.124
     - +0.316, +0.118

The release's column was rebuilt from its repair database with the
release's own scripts, and its final DEF came out identical to the release
build's. Each later column was built at the commit named, from the
floorplan on, at four threads. The sign-off row comes from ``signoff run
signoff/bxid.toml --only slack,electrical`` on each database (19 of 19
electrical items pass on all three). Its setup figure moves with small
changes of placement: antenna_route_1 read +0.297 ns (pair link to segment
merge), antenna_route_2 +0.132 ns (``axi_rst_n`` to the divider's reset
synchroniser, through seven buffers in place of four), and antenna_route_3
+0.316 ns, again on the pair link. All meet, with less margin than the
release's +0.458 ns.

Left open on antenna_route_3:

- The diodes go in before the global-route stage's repair. Repair then adds
  12 buffers behind slice outputs whose inputs have no diode, and rebuilds
  the scan-enable tree so that the nearest diode on ``u_slice1/scan_en``'s
  net is 2.4 mm off. The release has the same 12 and the same scan enable.
  Neither deck marks them.
- 38 slice inputs in the crowded centre of the vertical channel
  (``crossing_number``, ``row_in_valid``, ``rst_n``) have their diode 25 to
  45 um from the pin.
- Not run on antenna_route_3: the full sign-off (DRC, LVS and its own antenna
  group among them), flat timing, the clock report, the routed top's
  equivalence proof and the hand-off. The flow library changed, so the
  slice's stage sums change too, and the next ``make signoff`` rebuilds the
  slice, which does not call the procedure. That rebuild was not run.

Release 1.2 (antenna_strict_6, 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The procedure and the buffers at far slice inputs went into the new
floorplan (section Release 1.2 below), where 67 slice inputs have a far
driver, most of them the eastern slices' configuration inputs. On
top_route_44 the stricter deck found no marker, and the kit's deck marked
one net, the clock branch from the root along the horizontal channel: 0.9
mm of TopMetal2 at double width that ended on a delay cell's input, 33,212
times its gate area against the cap of 20,000 (``Ant.e_TopMetal2``,
antenna_strict_6, 30 and 34 minutes). The cause was the levelling cell at
the far end of a thick branch. The channel's levelling cells now stand at
the root, in front of the branch, which then ends on the subtree buffer's
gate of 0.73 um2, a ratio of about 5,000 (top_route_45). On the release layout, whose GDS ``make_signoff_7``
rebuilt byte for byte, both decks pass with no marker (antenna_strict_7,
27 and 30 minutes).

The slice's own nets were checked in the top's merged GDS as well, since
the decks read the GDS flat. The 12 buffers behind slice outputs without
a diode and the scan enable's far diode noted above stand as in release
1.1, and neither deck marks them.

Release 1.2: a smaller die (top_route_23 to 43)
-----------------------------------------------

Release 1.1 had a 3,598.56 um die, set by its height: the north margin was
sized for the merger at 50% over 40% of its edge (249.48 um) and the west
and east margins were widened by about 52 um each to square the die. For
release 1.2 each margin is sized for what it holds (specification, section
Die), with the slices, the RTL and the testbench as released. The whole top
flow takes two to three minutes on four threads, so every attempt below was
judged at the tree stage (levelling), at the first global route (overflow
and the new track report of each channel and margin at its tightest cut),
after the repair's full route, and on the routed layout with the clock
report, flat timing and the top's own static drop.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - change
     - what it showed
   * - top_route_23
     - margins from area and the lane's tracks: south and north 128.52 um, west 46.56 um, east 65.76 um, die 3,490.08 um; a 3 um strap pair in the middle of each side margin
     - first route over by 23 tracks, all at the vertical channel's south mouth (Metal4 111 of 125): 47 legs of the east lane into the channel found no TopMetal2 track over slice 1 and ran round through the south margin and the mouth (37 in release 1.1)
   * - top_route_24
     - side pairs moved to the core's edge, clear of the lane's repeaters
     - 12 tracks over, spread over the mouth, the north margin's lowest rows and two corners
   * - top_route_25
     - legs drawn out 1.75 times their height above the slice's outer edge, with a repeater in the channel at each leg's end
     - no overflow in the first route; the mouth fell to 71% of Metal4, but the west margin's tightest cut reached 96% of Metal2: 64 configuration chains of the eastern slices climbed it beside 74 nets of the AXI slave spread along the edge. The east lane's tightest cut held 199 chains, the figure that sizes the east margin
   * - top_route_26
     - eastern configuration buses in chains along the horizontal channel, narrower side straps (1.64 um), east margin 63.84 um
     - 208 tracks over: the channel's west end took 259 nets (Metal3 101%), since the buses of both pairs of slices entered it from the west margin
   * - top_route_27
     - the AXI slave and the bridge may use the channel's west arm; the eastern buses left to repair, straight along the channel
     - west margin 75%, channel's west end 61%, but the routes after repair 25 tracks over on Metal1 in the arm beside the western slices' pins. A Metal1 region adjustment over the arm made it worse (21 in the first route)
   * - top_route_28
     - routability-driven global placement
     - 159 and 192 tracks over; dropped
   * - top_route_29, 30
     - the arm's region starts beyond the slices' pins; then signals from Metal2 up
     - the overflow moved to Metal3 (64 tracks) at the columns of the channel's strap pairs between x = 286 and 734 um: each pair's via stacks to the rails take about a third of Metal3 and Metal5 under its straps
   * - top_route_31, 32
     - the channel's rails fed at every fourth pair; then at none along the first 720 um
     - 31 tracks over at the two kept columns in the arm; then 7 at the bridge's west edge
   * - top_route_33, 34
     - the arm's region from the channel's west end again; then placement density 0.50 for 0.55
     - 4 tracks over; then every route of the stage without overflow and no router violation, but the finishing stage's grid check found 252 unconnected Metal5 fill patches left at the removed stacks
   * - top_route_35, 36
     - the patches removed with their stacks; then the legs' channel repeaters at the channel's east side, clear of the centre pair
     - one track over in the channel; then a clean route, with the skew of both levels at 0.679 ns (limit 0.6): the top's registers came 0.36 ns after the tree stage's aim, the slices' 0.03 ns
   * - top_route_37
     - the top's registers aimed 0.3 ns earlier at the tree stage
     - skew 0.313 ns, but the top's own static drop 63 mV: TopVia2 needs 1.9 um of strap, so the 1.64 um side straps were fed only from the ring
   * - top_route_38
     - side straps 2.0 um, east margin 64.80 um, die 3,489.12 um
     - the top's own drop 25 mV against its share of 12 mV, at the bridge's rails in the arm, fed 820 um apart
   * - top_route_39
     - the diode procedure and the buffers at far slice inputs (section Antenna checks), one feeding pair in the arm's stretch
     - drop 11.2 mV, but the skew 0.595 ns: the bridge's core registers in the arm, 800 um from either branch point, came 0.4 ns after the rest
   * - top_route_40 to 42
     - a subtree of its own for the core registers in the horizontal channel; feeding of the stretch varied
     - one to three tracks over at feeding columns in the arm, or a drop of 15 mV with the stretch fed at one pair only
   * - top_route_43
     - in the stretch every pair feeds every other rail of its net, in turn
     - no overflow after repair, no router violation, drop 4.9 mV, skew 0.217 ns; at sign-off's slow corner 13 pins on the eastern slices' configuration nets, 3 mm along the channel on repair's buffers, were up to 21% over the slew limit
   * - top_route_44
     - the ECO's electrical repair keeps 15% of slew in hand
     - the ECO inserted 45 buffers and resized 83 cells, and sign-off's electrical group passes 19 of 19 (``precheck_top``); the kit's antenna deck marks the channel branch, 0.9 mm of TopMetal2 at double width ending on a delay cell's gate: 33,212 times its gate area against the cap of 20,000 (``antenna_strict_6``)
   * - top_route_45
     - the channel subtree's levelling cells at the root, in front of its branch, so that the branch ends on the subtree buffer
     - the release layout: first route 5 tracks over, then no overflow, no router violation; skew 0.206 ns, tap spread 1.1 ps, the top's own drop 4.5 mV

The first route of each stage serves the repair's estimates only. From
top_route_27 on it prints its overflow and the track report and carries
on, and the full route after the repair and the antenna route stay held to
no overflow, as before. In top_route_45 the first route was 5 tracks over
the adjusted capacity, with real tracks free at every one of those gcell
edges (GRT-9010).

::

   floorplan: lane 199 chains at 3.958 tracks per um, 64.33 um
   floorplan: margins south 128.52 north 128.52 west 46.56 east 64.80 um
   floorplan: slices 1618.56 x 1546.02 um, die 3489.12 x 3489.12 um
   grid: 45 strap pairs over the array, side pairs at 51.32 and 3437.80 um
   east lane: 210 nets through 1428 repeaters, at most 18 on a net
   clock: 4 slice pins, 1126 south, 1941 north and 161 channel sinks, 2 divider pins and 1 clock select at the root
   clock: slice taps at 0.516 ns, top registers aimed at 1.760 ns
   clock: clock_top_channel mean arrival 1.808 ns for 1.760 at slow, 1 delay cells
   antenna: 1562 diodes, at 796 block inputs, 699 gates driven by blocks and 67 buffers of far inputs

The track report of top_route_45's first route at the tightest cut of each
channel and margin is in the specification, section Channels. The
measurements against release 1.1 are in the run record Measurements across
the levels, section Release 1.2 against release 1.1. The first
floorplan's die already met the area target of 12.2 mm2, so the floorplan
itself was not designed again. The later runs moved the west margin's
logic, the channel's power feed and the clock tree until the layout routed
and met every clock and drop target.

Release 1.3: a buffer at the scan enable pin (top_route_46)
-----------------------------------------------------------

Release 1.2's hand-off port check failed on ``scan_en`` (run record
Hand-off, section Release 1.2): the setup repair of the repair stage had
replaced the port buffer with an inverter 2.8 mm from the pin. At the
placement stage, after the scan flops are swapped in and stitched, the pin
now drives a buffer (``sg13g2_buf_8``) placed beside it, ahead of all the
loads that the pin then has (the port buffer from global placement and the
top's scan flops), and the buffer and the pin's net are held dont_touch.
The enable's tree is left to the repairs behind the buffer. Nothing else
changed, so the floorplan, pins, grid, lane and clock tree are built by the
same scripts as in top_route_45; the placement around the new buffer
differs, and the layout with it.

::

   scan: scan_en drives 1 pin through scan_en_buffer18476
   east lane: 210 nets through 1428 repeaters, at most 18 on a net
   clock: 4 slice pins, 1126 south, 1941 north and 161 channel sinks, 2 divider pins and 1 clock select at the root
   clock: slice taps at 0.515 ns, top registers aimed at 1.759 ns
   clock: clock_top_channel mean arrival 1.767 ns for 1.759 at slow, 1 delay cells
   antenna: 1561 diodes, at 796 block inputs, 699 gates driven by blocks and 66 buffers of far inputs

The first route was 14 tracks over the adjusted capacity (top_route_45: 5),
printed as before; the route after the repair and the antenna route had no
overflow, and the detailed route and the ECO's route no violation. After
extraction the flow reads setup +0.430 ns and hold +0.154 ns. The router
again gave up the trunk rule on the two branch stubs (GRT-0273) and
reports the AXI branch off its layers (DRT-9860), but only 21 of its
1,704 um lie below TopMetal2 now (top_route_45: 1,499 of 1,579 um). The
whole flow from the floorplan to the GDS took 1.5 minutes at four threads.
Its channel and margin cuts are in the specification, section Channels;
the clean clone's sign-off of this layout is ``make_signoff_8``. The kit's
antenna deck and its stricter copy found no marker on its GDS
(``antenna_strict_8``, 35 and 39 minutes).

Release 1.4: the slices at sign-off's RC corners (top_route_47 to top_route_56)
-------------------------------------------------------------------------------

Release 1.4 places and routes the top again on the floorplan of release
1.2, with the slice's views written from its SPEF of each corner, the reset
pins' input delays counted from ``clk``, and an ECO stage that repairs on
the detailed route's SPEF at slow and fast, extracted as sign-off extracts.
The runs are listed, with their results, in the run record Measurements,
section Release 1.4: timing on the kit's library. In short:

- At a placement density of 0.50 the route after repair ended 3 tracks over
  the adjusted capacity on Metal4 beside the hit router's south step in the
  vertical channel, in 50 passes and in 150 (``top_route_47``,
  ``top_route_48``). At 0.45 it has no overflow; the channel's utilization
  is 35.8% (``layout_figures_11``).
- At 0.45 the clock rule spacing failed between the AXI branch and the root
  net on TopMetal1, 2.47 um against 3.28 um (``rule_spacing_9``): the
  branch climbed to TopMetal2 on the root net's track beside the select,
  and the root net stepped round it. The branch's driver now stands 10 um
  east of the select (``top_route_54``, ``rule_spacing_11``).
- ``top_route_56`` is ``top_route_54`` rebuilt from the committed files and
  is the release: its first global route is 13 tracks over the adjusted
  capacity with real tracks free, the route after repair and the antenna
  route have no overflow, detailed routing and the ECO route end with no
  violations. The ECO read setup -0.187 ns and hold +0.116 ns on the
  detailed route's SPEF, before its repair with 0.4 ns in hand. Sign-off's
  timing then reads setup +0.430 ns and hold +0.100 ns. The kit's antenna
  deck and its stricter copy found no marker on its GDS
  (``antenna_strict_10``, 23 and 25 minutes).

Release 1.4 as built (top_route_57 to top_route_70)
---------------------------------------------------

The top was placed and routed again with the slice rebuilt on estimates at
the slow corner's capacitance. The run record Measurements, section Release
1.4: port budgets and estimates at sign-off's corners, gives each run's
figures. In short:

- Per-corner layer values at placement read the routes more hopeful and
  the global route overflowed at 0.45 by 1 to 3 tracks (``top_route_57``,
  ``top_route_58``), by 32 with routability-driven placement
  (``top_route_59``); at 0.40 it routed (``top_route_60``), but the ECO
  began at -2.631 ns. The layers' own values came back.
- With release 1.4's top settings and the new slice (``top_route_61``) the
  ECO began at -0.796 ns with 220 slew and capacitance misses, and its
  reroute took one read-data net of the configuration bridge 5.7 mm round
  the north edge; sign-off failed that path (``top_timing_61``). A second
  ECO round (``top_route_63``, ``top_route_64``), length bounds on rerouted
  nets (``top_route_65``) and a slew margin at the global route
  (``top_route_66``, ``top_route_67``) left it failing.
- The global route's estimates from the rules at 1.12 times the
  capacitance (``top_route_68``): the ECO begins at -0.133 ns with 11 slew
  misses, the second round finds nothing to mend, and sign-off's timing
  passes (``top_timing_68``). The rules at every stage overflowed the
  global route by 3 tracks (``top_route_69``).
- The ECO's check of whole-net metal against the kit deck's Ant.e cap
  (``top_route_70``): four nets rerouted on Metal2-Metal5 in the first
  round, none left over. It is the release; its first global route is 37
  tracks over the adjusted capacity with real tracks free, and the routes
  that detailed routing takes have no overflow.

Not run or open
---------------

- The sign-off runs of top_route_16 to 18 are in the run record Sign-off
  runs, the flat timing and the clock figures in the run record
  Measurements across the levels.
- The kit's antenna deck and its stricter copy were run on release 1.1 and
  on antenna_route_1 to 3 (section on the antenna checks above). The kit's
  deck fails release 1.1 on one net, and antenna_route_3 is built to mend it.
- The routed top is proved against the placed one (``make
  equivalence-top-route``, 18,935 compare points), and the placed one
  against the RTL (``make equivalence-top``); see the run record on
  equivalence (section eq_4: the final pass).
