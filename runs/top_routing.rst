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

Not run or open
---------------

- The sign-off runs of top_route_16 to 18 are in the run record Sign-off
  runs, the flat timing and the clock figures in the run record
  Measurements across the levels.
- The kit's stricter antenna deck was not run as a check of the project.
- The routed top is proved against the placed one (``make
  equivalence-top-route``, 18,935 compare points), and the placed one
  against the RTL (``make equivalence-top``); see the run record on
  equivalence (section eq_4: the final pass).
