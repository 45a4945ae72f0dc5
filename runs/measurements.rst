Measurements across the levels
==============================

Sign-off times each level on its own, with the slice as a Liberty view at
the top. A path between two slices, or between a slice and the top, is
then timed only through that view, the top's H-tree is never seen together
with the slices' trees, and the drops of the two grids are never added up.
Four make targets measure these from the two levels' own databases,
netlists and SPEF files. Each writes a short report under
``build/reports`` and fails when an input, a report section or a figure is
missing, or when a limit is missed.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - sessions
     - limits
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - slow and fast, each in ``func`` and ``shift``
     - setup and hold WNS >= 0, tap spread <= 60 ps, hold buffers <= 8% of
       cell area
   * - ``clock-report``
     - ``scripts/clock_report.tcl``
     - slow and fast, ``func``
     - insertion delay <= 5.1 ns, skew over both levels <= 0.6 ns, tap
       spread <= 60 ps
   * - ``layout-figures``
     - ``scripts/layout_figures.tcl``
     - slice database, then top database
     - channels <= 60 um, the slice's outline the same at both levels,
       hold buffers <= 8%, utilization against the 54% target
   * - ``ir-share``
     - ``scripts/ir_share.tcl``
     - slice database, then top database, typical corner
     - drop of both levels added <= 3% of the supply per rail

By default the targets read the final stage of each level
(``12_finish.odb``, ``final.v`` and ``final.spef`` of the slice and
``10_finish.odb``, ``final.v`` and ``final.spef`` of the top). One extraction
serves both corners at each level, as the kit's pattern rules do.
``PARASITICS=estimate`` takes the placed databases instead and estimates
their wires from the placement, with the flow's own estimate settings,
propagated clocks and a free ``scan_en``. Every report of such a run says
``ESTIMATE`` and marks each estimated SPEF. One level can still be given
its extracted netlist and SPEF on the command line, for example::

   make flat-timing clock-report PARASITICS=estimate \
     FLAT_SLICE_NETLIST=build/bxid_slice/final.v \
     FLAT_SLICE_SPEF_slow=build/bxid_slice/final.spef \
     FLAT_SLICE_SPEF_fast=build/bxid_slice/final.spef

The sessions run with four threads (``REPORT_THREADS``). A flat session of
the whole block (about 290,000 instances) takes about 15 s, so the flat
timing takes about a minute and the clock report about 40 s, estimates
included.

How the figures are taken
-------------------------

The flat design links the top's netlist with the slice's netlist as the
``bxid_slice`` module. Each copy reads the slice's SPEF with
``read_spef -path u_sliceN``, and the top reads its own. The SPEF files are
read ahead of the constraints, because the port budgets count from the
registers' mean clock arrival, which the constraints work out as they are
read.

* Setup and hold WNS and TNS are taken over every path group, so recovery,
  removal, clock gating and the reset ``set_max_delay`` count too.
* A cross-partition path is sorted by the level of its start and end
  registers (slice to slice, slice to top, top to slice). Top ports are
  left out. The slices' boundary pins are not used as ``-through`` points
  because a link net joins two slices directly, both pins fall on one
  wire, and the timer then finds no path.
* A clock arrival is the rising edge's arrival midway between early and
  late, as the port budgets count it. The tap of a slice is the cell input
  that its ``clk`` pin drives, which is the first buffer of its tree.
* The insertion delay is the latest register arrival of either level. The
  skew is the latest minus the earliest arrival over the registers of both
  levels. ``report_clock_skew`` between related registers is printed
  beside it for comparison only.
* SRAMs, clock gates and the divider register are no sinks of the tree and
  are left out. The registers behind a clock gate whose enable is tied off
  (the column link inputs of slices 0 and 3, 104 registers) see no clock,
  and are counted apart.
* Hold buffers are the cells that hold repair inserts, named ``holdN``.
  Their share counts all four slice copies and the top, over the
  standard-cell area without SRAMs, fill and decap cells.
* Slice utilization is the standard-cell area over the core area less the
  SRAMs grown by the flow's 40 um halo (overlapping halos counted once).
  The 54% target holds at RTL freeze, so the figure is reported against it
  and not judged, since the tree and the repairs add area later.
* A channel is the gap between the facing edges of two slice copies that
  overlap along the other axis. The copies take the slice's own outline,
  which must be the one that the top was placed with.

Drop shares
-----------

Each level's sign-off run already judges its own grid's worst static drop
against that level's share, 2% for the slice and 1% for the top, and the
top's run counts each slice copy with the slice's own power. What it leaves
out is the sum that a slice cell sees: the top's drop at the copy's supply
pins plus the slice's own drop. ``ir-share`` adds these for each copy and
rail and holds the sum to the 3% of the rail. It runs
``analyze_power_grid`` at the typical corner, with the supply from the
cell library (1.20 V) and the timer's default activity, since no workload
activity is read. Each grid is fed over its top layer, which holds the
level's supply pins (TopMetal1 straps in the slice, TopMetal2 straps and
ring at the top). Each slice copy takes the slice's power from the first
session, which its timing view does not carry. The level shares are
printed below the sums for reference.

Runs
----

Every run reads the final stage of both levels, with extracted SPEF: the
slice's ``12_finish`` database, ``final.v`` and ``final.spef``, and the
top's ``10_finish`` database, ``final.v`` and ``final.spef``, which was
placed and routed on that slice's abstract. The final pass comes first.
The runs on ``top_route_16``, ``top_route_13`` and the top before them are
kept below for the record, with three earlier runs on estimated parasitics
that developed the scripts.

Final pass, on slice_route_6 and top_route_18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs ``scan_shift_3``, ``flat_timing_3``, ``clock_report_3``,
``layout_figures_3`` and ``ir_share_3`` are part of ``make_signoff_2``, the
sign-off from a clean clone at commit e54d98c. They read the slice of
``slice_route_6`` (packed offset-table arrays, electrical ECO stage) and
the top of ``top_route_18`` (setup repair in the ECO). The same targets on
the working copy before it gave the same figures. Every figure is within
its limit, and no session missed one.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - slow
     - +0.042
     - +0.216
   * - func
     - fast
     - +1.621
     - +0.060
   * - shift and capture
     - slow
     - +3.226
     - +0.139
   * - shift and capture
     - fast
     - +7.087
     - +0.060

TNS is 0 for setup and hold in every session. The tightest crossing is
again a configuration request from ``u_config_bridge`` into a slice's
response register, +0.528 ns at slow (``u_slice2``). Crossing hold is at
least +0.211 ns at fast in func and +0.136 ns in shift and capture.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - slice taps (ns)
     - 0.594 to 0.595
     - 0.266 to 0.267
     -
   * - tap spread (ps)
     - 1.4
     - 1.7
     - 60
   * - slice registers, mean (ns)
     - 2.046 to 2.048
     - 0.936 to 0.938
     -
   * - top registers, earliest to latest, mean (ns)
     - 2.182 to 2.316, 2.240
     - 1.004 to 1.147, 1.058
     -
   * - insertion delay (ns)
     - 2.316
     - 1.147
     - 5.1
   * - skew, both levels (ns)
     - 0.340
     - 0.268
     - 0.6

The slices' registers sit 1.452 ns after their taps on average at slow, and
the top's mean lies 0.19 ns after theirs.

Slice utilization is 56.91% against the 54% target, with 261 hold buffers
(0.239% of its cell area). The channels are 60.00 um (vertical) and
56.70 um (horizontal). Hold buffers take 0.685% of the cell area of the top
and four slices (4,008 cells; 2,964 at the top, 5.100% of its own area).
At the timer's default activity (0.313 W a slice copy, 1.330 W for the
block) the drop of both levels added is at most 18.01 mV on VSS (1.501%)
and 15.11 mV on VDD (1.259%) at a slice copy, against 3%. The slice's own
grid drops 14.80 mV on VDD and 17.70 mV on VSS, the top's own 2.61 mV and
3.14 mV. The scan shift passes through all 18 chains (37,980 scan flops,
4,522 cycles).

Stages on top_route_16
~~~~~~~~~~~~~~~~~~~~~~

Runs ``flat_timing_2``, ``clock_report_2``, ``layout_figures_2`` and
``ir_share_2`` read the slice of ``slice_route_4`` and the top of
``top_route_16`` (the top with the divider on a scan chain, its tree
levelled to the slice's views and the electrical ECO), both extracted, with
``make scan-shift-final flat-timing clock-report layout-figures ir-share``.
Every figure is within its limit, and no session missed one.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - worst hold path
   * - func
     - slow
     - +0.237
     - +0.220
     - write pointer into a hit buffer SRAM, in ``u_slice2``
   * - func
     - fast
     - +1.648
     - +0.056
     - ingest word into a hit buffer SRAM, in ``u_slice3``
   * - shift and capture
     - slow
     - +4.226
     - +0.106
     - ``u_config_bridge/slice_shown_ready[3]`` into its synchronizer
   * - shift and capture
     - fast
     - +7.530
     - +0.056
     - the same SRAM input as func

TNS is 0 for setup and hold in every session. The AXI read data, which
had missed hold at fast in shift and capture by 66 ps on ``top_route_13``,
now pass: the test select's delay cells are levelled at fast, with
``test_mode`` at 1, to the slices' registers.

.. list-table::
   :header-rows: 1

   * - paths
     - setup, func slow (ns)
     - hold, func slow (ns)
     - hold, func fast (ns)
     - hold, shift fast (ns)
   * - slice to slice (links)
     - +4.51 to +5.27
     - +0.90 to +1.44
     - +0.30 to +0.53
     - +0.30 to +0.53
   * - slice to top
     - +1.31 to +2.31
     - +0.59 to +0.78
     - +0.24 to +0.27
     - +0.13 to +0.27
   * - top to slice
     - +0.66 to +1.95
     - +1.12 to +1.21
     - +0.40 to +0.46
     - +0.40 to +0.46

The tightest crossing is still the configuration request from
``u_config_bridge`` into a slice's response register (+0.660 ns at slow).

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - slice taps (ns)
     - 0.615 to 0.618
     - 0.291 to 0.293
     -
   * - tap spread (ps)
     - 2.3
     - 1.6
     - 60
   * - slice registers, mean (ns)
     - 2.127 to 2.131
     - 0.983 to 0.986
     -
   * - top registers, earliest to latest, mean (ns)
     - 2.267 to 2.474, 2.362
     - 1.045 to 1.213, 1.090
     -
   * - insertion delay (ns)
     - 2.474
     - 1.213
     - 5.1
   * - skew, both levels (ns)
     - 0.430
     - 0.279
     - 0.6

The top's registers were levelled in the tree stage to the taps plus the
slice view's tree delay with the placement's wire estimate. With the
extracted wires of the routed top their mean lies 0.23 ns after the
slices' at slow and 0.10 ns at fast, so the skew over both levels grew from
0.322 to 0.430 ns at slow. It stays within the 0.6 ns limit, and the
flat timing above includes it.

Slice utilization is 56.94% against the 54% target, the channels are
60.00 um (vertical) and 56.70 um (horizontal), and hold buffers take
0.735% of the cell area of the top and four slices (4,512 cells; 3,272 at
the top, 5.70% of its own area). The drop of both levels added is at most
1.317% on VDD and 1.150% on VSS at a slice copy, against 3%; the top's own
grid drops at most 2.36 mV on VDD and 3.27 mV on VSS (0.27%). The scan
shift passes through all 18 chains (38,044 scan flops, 4,530 cycles) and
through the slice's four (8,617 flops).

Final stages, extracted, on top_route_13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``flat_timing`` read the slice of ``slice_route_4`` and the top of
``top_route_13``. Its shift and capture hold miss at fast was mended by the
levelled test select of ``top_route_14`` and 15, and ``flat_timing_2``
above passes in every mode, as does ``flat_timing_3``.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
     - worst hold path
   * - func
     - slow
     - +0.237
     - +0.220
     - 0
     - write pointer into a hit buffer SRAM, in ``u_slice3``
   * - func
     - fast
     - +1.641
     - +0.056
     - 0
     - ingest word into a hit buffer SRAM, in ``u_slice2``
   * - shift
     - slow
     - +3.741
     - +0.071
     - 0
     - ``u_axi_regs/s_axi_rdata[22]`` to its port
   * - shift
     - fast
     - +7.251
     - -0.066
     - -1.522
     - ``u_axi_regs/s_axi_rdata[22]`` to its port

Setup TNS is 0 everywhere. The functional mode passes at both corners, and
the worst setup path lies inside a slice, in a fit lane's moment sums
(``u_slice3/g_lane[1].u_lane``). In shift mode at fast, the AXI read data
leave their registers before the mean clock arrival, which the outputs'
0 ns minimum budget does not allow, so shift hold missed by 66 ps in
this run (it passes by +0.056 ns in ``flat_timing_2``). Note
that the port budgets count from the mean arrival over the registers of
both levels here, while the top's sign-off run counts only the top's own
registers, whose mean lies 0.11 ns later at fast. That later reference
makes the same miss larger there.

.. list-table::
   :header-rows: 1

   * - paths
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - slice to slice (links)
     - +4.53 to +5.28
     - +0.90 to +1.44
     - +0.30 to +0.53
   * - slice to top
     - +1.62 to +1.73
     - +0.73 to +0.95
     - +0.23 to +0.28
   * - top to slice
     - +0.73 to +2.09
     - +1.03 to +1.09
     - +0.39 to +0.40

The tightest crossing is the configuration request from
``u_config_bridge`` into a slice's response register (+0.734 ns at slow).
The slice copies that are not neighbours have no path between them.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - slice taps (ns)
     - 0.608 to 0.611
     - 0.274 to 0.277
     -
   * - tap spread (ps)
     - 3.0
     - 2.6
     - 60
   * - slice registers (ns)
     - 2.036 to 2.225
     - 0.917 to 1.051
     -
   * - top registers (ns)
     - 2.198 to 2.358
     - 1.025 to 1.186
     -
   * - insertion delay (ns)
     - 2.358
     - 1.186
     - 5.1
   * - skew, both levels (ns)
     - 0.322
     - 0.269
     - 0.6

The slice's tree takes 1.43 to 1.61 ns from its tap at slow, and the top's
own registers land 0.13 to 0.16 ns after the slices' registers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - slice utilization
     - 56.94%
     - target 54%
   * - channels, vertical and horizontal (um)
     - 60.00, 56.70
     - 60
   * - hold buffers in the slice
     - 310 cells, 0.24% of its cell area
     -
   * - hold buffers at the top
     - 3,405 cells, 5.88% of its cell area
     -
   * - hold buffers, top and four slices
     - 4,645 cells, 0.75% (38,852 of 5,191,381 um2)
     - 8%

The flat count and the layout count of hold buffers agree. The slice
outline in the top's database is the slice's own.

.. list-table::
   :header-rows: 1

   * - rail
     - slice's own drop (mV)
     - top at the copies (mV)
     - worst sum
     - limit
   * - VDD
     - 15.5 (1.29%)
     - 0.23 to 0.30
     - 1.317%
     - 3%
   * - VSS
     - 13.5 (1.13%)
     - 0.23 to 0.30
     - 1.150%
     - 3%

The slice draws 0.302 W per copy and the block 1.28 W at the default
activity. The top's own grid drops at most 2.75 mV on VDD and 3.54 mV on
VSS (0.30%), away from the slices.

On the top's previous ``10_finish`` the same run read setup +0.237 and
hold +0.220 ns at slow and +1.585 and +0.019 ns at fast in the functional
mode, and missed shift hold at both corners (-0.057 ns at slow, -0.128 ns
at fast, both on ``s_axi_rdata``). Its skew was 0.309 ns and its hold
buffers 0.77% of the cell area.

Earlier runs on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - slice input
     - top input
   * - placed
     - ``8_detail_place``, estimated
     - ``5_detail_place``, estimated
   * - tree
     - ``9_clock``, estimated
     - ``6_clock`` (earlier abstract), estimated
   * - routed slice
     - ``12_finish``, ``final.v`` and ``final.spef``, extracted
     - ``6_clock`` (earlier abstract), estimated

Neither placed database has a clock tree, and with propagated clocks their
unbuffered clock nets give arrivals of 130 to 180 ns, so the placed run
only showed that the targets run from end to end. The top's ``6_clock``
database of that time was built on an earlier abstract of the slice, with
the divider register behind a 7 ns chain of delay cells, so its clock and
hold figures said nothing about the design. The estimates follow the
flow's own estimate settings of each level, so they move when those
settings change.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, func slow (ns)
     - hold WNS, func slow (ns)
     - skew, slow (ns)
     - channels (um)
     - worst drop sum
   * - placed
     - -173.1
     - -376.0
     - 170.5
     - 61.92, 60.48
     - 2.122%
   * - tree
     - -1.412
     - -7.894
     - 0.717
     - 69.60, 68.04
     - 1.952%
   * - routed slice
     - -1.412
     - -7.894
     - 0.757
     - 69.60, 68.04
     - 1.952%

These runs found two faults of the scripts' first versions, both mended:
links that join two slices directly were missed by a search through the
slices' boundary pins, and the SRAMs counted as standard cells in the
hold-buffer share, because a Liberty-only design marks no cell as a macro.
They also showed the outline check at work. Both top databases had been
placed with an earlier, larger abstract of the slice (1620.48 x 1549.80 um
and 1628.16 x 1557.36 um, against 1618.56 x 1546.02 um), so with the
slice's own outline every channel read wider than 60 um, while the top's
database alone read 60.00 and 56.70 um.

Cross-check with OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~~

The flat script also runs unchanged in ``sta``, where one session takes
about 14 minutes against 15 s in the layout tool. On the top's previous
final stage (``func``, slow) the two agree within 1 ps on setup WNS (+0.238 ns in
``sta``), exactly on hold WNS, the tap spread and the hold-buffer share,
and within 7 ps on every cross-partition path.

On the routed-slice run's inputs they had differed on setup WNS, -6.273 ns
in ``sta`` against -1.412 ns:

.. code-block:: text

   Startpoint: axi_rst_n (input port clocked by axi_clk)
   Endpoint: u_clock_root.u_divider_sync.stage$_DFF_PP0_
   Path Group: path delay
      0.000    8.212 ^ input external delay
      9.044   data arrival time
      3.000    3.000   max_delay
     -6.273   slack (VIOLATED)

``sta`` starts the reset's input delay at the AXI clock's propagated edge,
8.21 ns behind the divider's delay chain in that earlier top tree, although
the ``set_max_delay`` on the reset pins ignores clock latency. The layout
tool starts it at 0. Sign-off times with OpenSTA, so it reads such a path
as ``sta`` does. The final top's AXI clock comes early enough that the
path no longer binds, but the reset's input delay is best tied to a clock
whose edge comes straight from the pin.

``sta`` also finds pins in the SPEF files that the netlists lack: 220 in
the final top's (such as ``scan_lockup_1_tie:3``) and 17 per copy in an
earlier slice's, all on tie cells whose net carries the cell's own name.
The layout tool passes over them without a word.

Worst paths by group
--------------------

Beside its slack figures, each flat timing session writes the worst setup
and the worst hold path of nine groups, so that every figure comes with the
path behind it. The target collects them in
``build/reports/worst_paths.rpt``. A group is set by where a path starts
and ends:

.. list-table::
   :header-rows: 1

   * - group
     - startpoints
     - endpoints
   * - ``within-slice``
     - registers of one slice
     - registers of the same slice
   * - ``within-top``
     - top registers
     - top registers
   * - ``top-to-slice``
     - top registers
     - slice registers
   * - ``slice-to-top``
     - slice registers
     - top registers
   * - ``slice-to-slice``
     - registers of one slice
     - registers of the other slices (the overlap links)
   * - ``input-to-register``
     - input ports other than ``clk``
     - registers of both levels
   * - ``register-to-output``
     - registers of both levels
     - output ports
   * - ``axi-to-core``
     - AXI registers
     - all other registers
   * - ``core-to-axi``
     - all other registers
     - AXI registers

A register ends a path at its data or reset pin, and a clock gate at its
enable, so the slice-to-slice setup path here (+4.467 ns at slow in func,
into a clock gate) is tighter than the crossing table of the flat report,
which stops at register pins. The AXI registers are the ones that the
clock tree reaches from the AXI clock select's output
(``u_clock_root.u_axi_clock_select.u_cell/X``). In func the session
requires them to be exactly the registers on ``axi_clk``. In shift and
capture the select passes ``clk``, and the same 351 registers are found.
The two sortings overlap, so a path from a slice into the AXI registers
counts in ``slice-to-top`` and in ``core-to-axi``.

Each line gives the slack, the depth (cells on the data path between
startpoint and endpoint, buffers and hold cells included), the common
point and the CRPR credit. The common point is the last pin that the launch
and capture clock paths of the expanded report share. An input's delay
counts from a register's clock arrival, which the timer takes as the port's
own reference without CRPR credit, so input paths show ``none``. So do the
reset paths under ``set_max_delay``, which have no capture clock. Slack and
credit are checked against the expanded report. A session fails when a
group has no path (its line then gives the reason), when a line cannot be
formed, or when the block's worst setup or hold path falls in no group.
In ``flat_timing_4`` every group has paths in every mode.

Run ``flat_timing_4`` is ``make flat-timing`` at commit 28977a3 on the
routed layouts of commit 4ade42d, whose design is that of release 1.0
(e54d98c). Its slack figures equal those of ``flat_timing_3``, and TNS is
0 for setup and hold in every session. It took 71 s.
AXI clock and capture mode in the clock report
----------------------------------------------

The AXI clock's divider, its clock buffer and the test clock select are to
move from the west entry to the clock root, with an AXI branch back to the
AXI registers. To compare that layout with release 1.0 in like figures,
``clock-report`` now also measures the AXI registers, runs a capture-mode
session per corner (``constraints/bxid_capture.sdc``, ``test_mode`` high)
and reports where the divider stands. It runs four sessions, func and
capture at slow and fast, in about 35 s. Each session times one corner
only, because with several corners loaded the timer gives a divided clock
the slow corner's latency up to its divider at the fast corner too. Every
report says so in its header.

The divider and the AXI registers are found by query, not by name:

* The test clock select is the one cell on the top's ``clk`` network that
  takes inputs other than ``clk``. Back from its other input through
  buffers lies the divider's output flop. In func, ``axi_clk`` must be
  defined on that path (at the divider's clock buffer) and the flop must be
  in its fan-in.
* The AXI registers are the registers behind the select. In func they must
  be exactly the registers on ``axi_clk``, and their arrival is that of
  ``axi_clk`` from the ``clk`` pin, the divider's source latency included.
  In capture every register runs on ``clk``, and the AXI registers are
  taken apart from the core registers. The divider's flop stays out in both
  modes.
* The cell centres come from the top's DEF (``TOP_DEF``, by default the DEF
  beside the top's layout) with the cell sizes from the LEF, and the
  distance is the straight line to the die centre.
* The AXI clock path is listed level by level from the select's output to
  the leaf buffers. The AXI branch is the leading levels of repeaters named
  ``clock_axi``. Without them the select drives the local tree, and the
  branch ends at the select's output.

The limits hold in both modes: tap spread 60 ps, skew over both levels
0.6 ns with and without the AXI registers, insertion delay 5.1 ns with and
without them. A missing input, object or figure stops the session, and the
target fails.

Release 1.0 layout, clock_report_4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_report_4`` ran ``make clock-report`` at commit 2d9105b on the
routed layouts of commit 4ade42d, whose design is that of release 1.0
(e54d98c). The ``clk`` figures equal those of ``clock_report_3`` at both
corners, and every limit is met in both modes:

.. code-block:: text

   clock report slow: insertion 2.316 ns, skew 0.340 ns, tap spread 1.4 ps, skew with AXI 0.340 ns, AXI offset +0.173 ns, 0 limits missed
   clock report fast: insertion 1.147 ns, skew 0.268 ns, tap spread 1.7 ps, skew with AXI 0.268 ns, AXI offset +0.007 ns, 0 limits missed
   clock report slow capture: insertion 2.316 ns, skew 0.340 ns, tap spread 1.4 ps, skew with AXI 0.418 ns, AXI offset +0.314 ns, 0 limits missed
   clock report fast capture: insertion 1.147 ns, skew 0.268 ns, tap spread 1.7 ps, skew with AXI 0.268 ns, AXI offset +0.082 ns, 0 limits missed

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - group
     - hold WNS (ns)
     - group
   * - func
     - slow
     - +0.042
     - ``within-slice``
     - +0.216
     - ``within-slice``
   * - func
     - fast
     - +1.621
     - ``register-to-output``
     - +0.060
     - ``within-slice``
   * - shift and capture
     - slow
     - +3.226
     - ``input-to-register``
     - +0.139
     - ``within-top``
   * - shift and capture
     - fast
     - +7.087
     - ``input-to-register``
     - +0.060
     - ``within-slice``

runs/worst_paths.txt is cut from that report: setup at slow and hold at
fast for every group, and both checks at both corners for the two AXI
groups. Some of its lines:

.. code-block:: text

   mode    corner check group              slack ns depth   CRPR  common point                       startpoint -> endpoint
   func    slow   setup within-slice          0.042    26  0.116  u_slice1/clkbuf_1_0_0_clk/X        u_slice1/g_lane[1].u_lane/front_lat[3]$_DFFE_PP_ -> u_slice1/g_lane[1].u_lane/u_moments.c13[12]$_DFF_P_/D
   func    slow   setup axi-to-core           4.544     0  0.087  u_clock_root.divider_out$_DFF_PN0_/CLK scan_lockup_1 -> u_clock_root.divider_out$_DFF_PN0_/SCD
   func    fast   hold  within-slice          0.060     0  0.064  u_slice0/clkbuf_2_1_0_clk/X        u_slice0/g_lane[1].u_lane/front_window[7]$_DFFE_PP_ -> u_slice0/g_lane[1].u_lane/back_window[7]$_DFFE_PP_/SCD
   shift   slow   setup input-to-register     3.226    31  0.000  none                               rst_n -> u_hit_router/g_superlayer[0].g_north[2].u_step2/in_ready$_DFF_PN0_/RESET_B

The func setup WNS is a fit lane's moment sum in ``u_slice1``, 26 cells
deep. The hold WNS at fast is a scan hop inside a fit lane with no cell
between the flops, and the shift and capture setup WNS is the reset route
from ``rst_n`` to a hit-router register, 31 cells. Shift and capture give
the same lines. In func the worst AXI-to-core and core-to-AXI setup paths
are the scan chain's hops across the two domains, since the scan inputs
are timed in every mode. The AXI-to-core one ends on the divider register,
whose clock pin lies on the divided clock's own path, so that pin is the
common point.

Run ``flat_timing_fail_1`` shows the summary failing on a bad input. It ran
the same target on a copy of the shift constraints that holds
``test_mode`` at 0, so that the AXI clock select passes the divided clock,
which shift does not define::

   make flat-timing REPORTS=build/reports_fail FLAT_CONSTRAINTS=build/bad_constraints \
     REPORT_MODES=shift REPORT_CORNERS=slow

The session's slack figures passed (setup +7.855 ns, hold +0.216 ns, no
limit missed), but the summary found no AXI path, and the target failed:

.. code-block:: text

   shift   slow   setup axi-to-core            none  FAIL, no path: no clock reaches its launching registers in this mode
   shift   slow   setup core-to-axi            none  FAIL, no path: no clock reaches its capturing registers in this mode
   worst paths shift slow: 9 groups, setup 7.855 ns in register-to-output, hold 0.216 ns in within-slice, 4 failed

The summary was not run in ``sta`` or on estimated parasitics, and not
within ``make signoff``. The common point is read from the report's pin
list. The timer does not report its own CRPR pin, so only the credit is
compared. A path from an input port straight to an output port belongs to
no group and is caught only if it is the block's worst.
   * - figure (ns unless given)
     - func, slow
     - func, fast
     - capture, slow
     - capture, fast
     - limit
   * - core registers of both levels, mean
     - 2.063
     - 0.947
     - 2.063
     - 0.947
     -
   * - AXI registers (350), earliest to latest
     - 2.216 to 2.254
     - 0.944 to 0.976
     - 2.357 to 2.395
     - 1.018 to 1.051
     -
   * - AXI registers, mean and spread
     - 2.236, 0.038
     - 0.955, 0.032
     - 2.377, 0.038
     - 1.029, 0.032
     -
   * - AXI mean minus core mean
     - +0.173
     - +0.007
     - +0.314
     - +0.082
     -
   * - tap spread (ps)
     - 1.4
     - 1.7
     - 1.4
     - 1.7
     - 60
   * - skew over both levels, core registers
     - 0.340
     - 0.268
     - 0.340
     - 0.268
     - 0.6
   * - skew over both levels with the AXI registers
     - 0.340
     - 0.268
     - 0.418
     - 0.268
     - 0.6
   * - insertion delay, core registers
     - 2.316
     - 1.147
     - 2.316
     - 1.147
     - 5.1
   * - insertion delay with the AXI registers
     - 2.316
     - 1.147
     - 2.395
     - 1.147
     - 5.1
   * - select output
     - 1.516
     - 0.632
     - 1.658
     - 0.706
     -
   * - AXI leaf buffers' outputs, mean
     - 2.234
     - 0.953
     - 2.375
     - 1.028
     -

In func the AXI registers fall inside the range of the core registers at
both corners, with their mean 4 ps ahead of the top's own registers at slow
(2.236 against 2.240 ns), since the tree stage levels the AXI subtree to
the same target as the top's other subtrees. On the placement's estimate
the tree stage had put them at 2.079 ns (``top_route_18``). In capture the
select's own delay cells bring them 0.141 ns later at slow, and the skew
with them grows to 0.418 ns. At fast, where those cells were levelled,
they lie 0.082 ns after the core mean.

The divider stands at the west entry, 1.73 to 1.74 mm from the die centre
(1799.28, 1799.28 um):

.. list-table::
   :header-rows: 1

   * - cell
     - instance
     - type
     - centre (um)
     - from die centre (um)
   * - divider flop
     - ``u_clock_root.divider_out$_DFF_PN0_``
     - ``sg13g2_sdfrbpq_1``
     - 70.32, 1733.13
     - 1730.22
   * - clock buffer
     - ``u_clock_root.u_divider_buffer.u_cell``
     - ``sg13g2_buf_4``
     - 57.12, 1740.69
     - 1743.14
   * - test clock select
     - ``u_clock_root.u_axi_clock_select.u_cell``
     - ``sg13g2_mux2_2``
     - 57.84, 1736.91
     - 1742.56

There is no ``clock_axi`` repeater, so the branch ends at the select's
output and the path is the local tree alone: one ``sg13g2_buf_16``, then
four buffers (one ``buf_16``, one ``buf_8``, two ``buf_4``), seven (one
``buf_16``, six ``buf_8``) and 48 ``sg13g2_buf_4`` leaf buffers. These
clock the 350 AXI registers and the lockup latch ``scan_lockup_1``.

Bad input, clock_report_fail_1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_report_fail_1`` ran the same target on a damaged copy of the top's
SPEF, with 2 pF added to the select's output net (``_1400_``, a ground
capacitance at its node next to the subtree's first buffer, and the net's
total raised to match). The copy was passed as ``FLAT_TOP_SPEF_slow`` and
``FLAT_TOP_SPEF_fast``. Every session wrote its report, the AXI registers
came 5.3 ns (slow) and 2.1 ns (fast) later than in ``clock_report_4``, the
skew with them missed its limit in all four sessions and the insertion
delay with them at slow, and the target failed:

.. code-block:: text

   clock report slow: insertion 2.316 ns, skew 0.340 ns, tap spread 1.4 ps, skew with AXI 5.600 ns, AXI offset +5.499 ns, 2 limits missed
   clock report fast: insertion 1.147 ns, skew 0.268 ns, tap spread 1.7 ps, skew with AXI 2.188 ns, AXI offset +2.097 ns, 1 limits missed
   clock report slow capture: insertion 2.316 ns, skew 0.340 ns, tap spread 1.4 ps, skew with AXI 5.746 ns, AXI offset +5.645 ns, 2 limits missed
   clock report fast capture: insertion 1.147 ns, skew 0.268 ns, tap spread 1.7 ps, skew with AXI 2.263 ns, AXI offset +2.172 ns, 1 limits missed
   make: *** [flow/reports.mk:108: clock-report] Error 1

A ``TOP_DEF`` that is not there stops each session at once
(``TOP_DEF names build/bxid/nothing.def, which is not there``).

Picture of the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

``make pictures`` now also draws the top's clock tree into
doc/images/bxid_clock_tree.png (500 pixels across) with
``scripts/clock_picture.tcl``: the trunk and branches (nets with the rule
``clock_trunk``) in yellow, the root, entry and branch buffers in red, the
divider cells in magenta, the AXI branch in cyan and the subtrees' buffers
and nets in green, over the other cells' grey outlines. The committed
picture comes from the release 1.0 layout above. That layout has no AXI
branch, which the script logs and leaves out. On the placed top
(``5_detail_place.def``) the script stops with ``no net with the rule
clock_trunk``.

Not checked: the listing of ``clock_axi`` levels has not yet met a layout
that has them, and the new sessions were not run with
``PARASITICS=estimate``.

Release 1.1 layout against release 1.0
---------------------------------------

``clock_report_8``, ``flat_timing_8`` and ``rule_spacing_6`` ran in
``make_signoff_4``, the clean-clone run of release 1.1, on ``top_route_22``
(the top with the AXI clock divided at the root) over the slice of
``slice_route_7``. Every limit is met in every session: tap spread, skew
with the AXI registers and insertion in func and capture at both corners,
and setup and hold in func, shift and capture at both corners. The release
1.0 column is ``clock_report_4`` and ``flat_timing_4``, the same scripts on
the layouts of release 1.0. Distances are from the die's centre at
(1,799.28, 1,799.28) um; the root buffer stands 67 um from it, at the centre
of the slice array. The first layout with the divider at the root,
``top_route_20``, read within 0.04 ns of these figures (``clock_report_5``,
``flat_timing_5``, ``rule_spacing_2``, on the working copies at 18486e6 and
71d2f2d), and the run record Top routing gives the two fixes after it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - divider flop, from the die's centre (um)
     - 1,730.2
     - 76.3
   * - test clock select, from the die's centre (um)
     - 1,742.6
     - 67.7
   * - select output, arrival slow / fast (ns)
     - 1.516 / 0.632
     - 1.405 / 0.588
   * - AXI branch, select output to subtree buffer, slow (ns)
     - none
     - 0.330, two repeaters
   * - AXI registers, mean slow / fast (ns)
     - 2.236 / 0.955
     - 2.216 / 0.947
   * - AXI registers, spread slow / fast (ns)
     - 0.038 / 0.032
     - 0.031 / 0.027
   * - AXI mean less the mean of all registers, func slow / fast (ns)
     - +0.173 / +0.007
     - +0.140 / -0.006
   * - the same in capture, slow / fast (ns)
     - +0.314 / +0.082
     - +0.098 / -0.013
   * - tap spread slow / fast (ps)
     - 1.4 / 1.7
     - 1.1 / 0.8
   * - skew over both levels with the AXI registers, func slow / fast (ns)
     - 0.340 / 0.268
     - 0.338 / 0.261
   * - the same in capture, slow / fast (ns)
     - 0.418 / 0.268
     - 0.338 / 0.261
   * - insertion delay with the AXI registers, func slow / fast (ns)
     - 2.316 / 1.147
     - 2.324 / 1.145
   * - hold buffers, share of cell area over both levels
     - 0.69%
     - 0.68%

The tightest paths between the AXI and core registers, from the worst-path
summary (slack in ns, the clock paths' common point in brackets). In func,
shift and capture the worst setup paths between the domains are scan hops
into a flop's scan input, so the hold rows tell more. In release 1.1 every
path between the domains shares the clock from the root buffer's output,
where in release 1.0 it shared it only from the entry buffer's.

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0
     - release 1.1
   * - func setup, AXI to core / core to AXI, slow
     - 4.544 / 0.666
     - 3.518 / 1.060
   * - func hold, AXI to core / core to AXI, slow
     - 0.900 / 0.282
     - 0.823 / 0.351
   * - func hold, AXI to core / core to AXI, fast
     - 0.264 / 0.179 (``clock_entry``)
     - 0.245 / 0.237 (``clock_root``)
   * - shift and capture setup, AXI to core / core to AXI, slow
     - 16.737 / 17.047
     - 15.964 / 17.265
   * - shift and capture hold, AXI to core / core to AXI, slow
     - 1.040 / 0.139
     - 0.786 / 0.400
   * - shift and capture hold, AXI to core / core to AXI, fast
     - 0.337 / 0.103 (``clock_entry``)
     - 0.241 / 0.246 (``clock_root``)

Shift and capture give the same lines in both releases. The worst setup of
the whole block stays +0.042 ns inside a slice (func, slow) and the worst
hold +0.060 ns inside a slice (fast), and shift and capture setup rose from
+3.226 to +4.676 ns at slow. ``rule_spacing_6`` passes at both levels, the
least margin being 0 um on the AXI branch's TopMetal2 wire (4.000 um against
4.000).

Bad inputs
----------

Each script was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - target
     - input
     - message
   * - all four
     - final inputs of the top not built yet
     - ``TOP_NETLIST names build/bxid/final.v, which is not there``
       (``LAYOUT`` for the layout and drop targets)
   * - ``flat-timing``
     - the slice's netlist given as the top's
     - ``No module bxid has been read``
   * - ``clock-report``
     - an empty slice SPEF
     - ``syntax error at the end of the file``
   * - ``layout-figures``
     - the top's database given as the slice's
     - ``u_slice0 is a bxid_slice, not one of the slice's SRAMs``
   * - ``layout-figures``
     - the top placed with an older abstract of the slice
     - ``slice outline in the top and in the slice  differs  same  FAIL``
   * - ``ir-share``
     - the slice's database given as the top's
     - ``create_generated_clock: it names no pin``

Each session of the runs above that missed a limit wrote its report and
then failed, and so did its target.

Not run
-------

No workload activity is read for the drop, and sign-off's own drop
figures were not yet there to compare with. The fast corner and the shift
mode were not cross-checked in ``sta``. Of the 290 drivers that carry no
parasitics in the final run, 72 per slice copy are the unused port-A
outputs of the SRAMs and tie cells. An earlier slice SPEF also left 87
loads of 56 nets without resistors to their drivers, and the final one no
longer does.

Spacing of the non-default-rule nets
------------------------------------

The top's clock trunk and branches are routed under the rule
``clock_trunk``, at twice the LEF width and spacing, and the slice's tree
builder gave the upper levels of the slice's tree a rule of its own
(``CTS_NDR_0``). The sign-off routing check passes at both levels, but it
does not hold these nets to their rules' spacing. Its note in
``signoff_bxid_6`` and ``signoff_bxid_slice_5`` reads:

::

   note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

``make rule-spacing`` (``scripts/rule_spacing.py``, run by ``openroad
-python``) stands in for that item and writes
``build/reports/rule_spacing.rpt``. It reads the routed DEF of each level
with its LEF files, because openroad cannot read the layout tool's
databases. The stage writes the DEF beside its database. The rule's spacing
on each layer is read from the DEF's ``NONDEFAULTRULES`` section through the
database. For every net that carries a rule, on every layer where it has
wire, the check finds the least edge-to-edge distance from the net's wire
and via shapes to any shape of anything else on that layer: other nets'
wires, vias and patches, the special nets' straps, rings and vias, the pins
and obstructions of cells and blocks, and the ports. Corners count
diagonally, as a spacing rule does. The report gives, per net and layer,
the rule's spacing, the least distance, the nearest other net or object and
the midpoint of the gap, and the target fails on any distance under the
rule, a rule net without wire, a layer with wire but no spacing in the
rule, a level with no rule net or nothing measured, and a missing or
unreadable input. ``make signoff`` runs it with the other measurements.
``RULE_SPACING_TOP_DEF`` and ``RULE_SPACING_SLICE_DEF`` name other DEF
files. The two levels take about 40 s together.

Wire that the router drew as ``TAPER`` takes the default rule by the DEF's
definition. They are mostly the pin accesses on the lower metals, and the
report counts them but does not hold them to the rule. The database's path
iterator leaves out wire patches (DEF ``RECT``), so the script reads them
from the DEF text and stops when their count for any net differs from the
database's.

.. list-table:: Rule spacing as read from the DEF (um), with the LEF's minimum
   :header-rows: 1

   * - layer
     - LEF
     - ``clock_trunk`` (top)
     - ``CTS_NDR_0`` (slice)
   * - Metal1
     - 0.180
     - 0.360
     - 0.520
   * - Metal2
     - 0.210
     - 0.420
     - 0.560
   * - Metal3
     - 0.210
     - 0.420
     - 0.440
   * - Metal4
     - 0.210
     - 0.420
     - 0.560
   * - Metal5
     - 0.210
     - 0.420
     - 0.440
   * - TopMetal1
     - 1.640
     - 3.280
     - 3.280
   * - TopMetal2
     - 2.000
     - 4.000
     - 4.000

Release 1.0 (rule_spacing_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``rule_spacing_1`` read the routed layouts of release 1.0, the top of
``top_route_18`` (``10_finish.def``) on the slice's abstract and the slice
of ``slice_route_6`` (``12_finish.def``), with ``make rule-spacing``. Both
levels pass:

::

   rule spacing: pass; bxid 19 nets, 45 net-layer pairs measured, 34 tapered only (6 nets tapered throughout),
   least margin +0.000 um (clock_branch_north21132 Metal3, 0.420 against 0.420); bxid_slice 17 nets,
   51 net-layer pairs measured, 18 tapered only, least margin +0.004 um (clknet_3_3__f_clk Metal2, 0.564 against 0.560)

At the top, 19 nets carry ``clock_trunk``: the trunk, the root's net, the
two branches and 15 nets of the levelling delay cells, which took the rule
when the cells were inserted on ruled nets. Six of those delay nets are
drawn tapered throughout, so none of their wire is held to the rule. The
tree proper reads as follows.

.. list-table:: Top, rule_spacing_1: the trunk, the root's net and the branches (um)
   :header-rows: 1

   * - net
     - layer
     - rule
     - least
     - nearest
   * - ``clock_trunk21134``
     - Metal1
     - 0.360
     - 0.370
     - VSS pin of ``clock_entry21133``
   * -
     - Metal2
     - 0.420
     - 0.495
     - ``net17770``
   * -
     - Metal3
     - 0.420
     - 0.540
     - ``net17614``
   * -
     - Metal4
     - 0.420
     - 0.530
     - ``net17766``
   * -
     - Metal5
     - 0.420
     - 2.530
     - ``clk``
   * -
     - TopMetal1
     - 3.280
     - 4.467
     - ``clock_divider_delay21157``
   * -
     - TopMetal2
     - 4.000
     - 4.000
     - ``clock_divider_delay21157``
   * - ``clock_root21133``
     - Metal2
     - 0.420
     - 0.933
     - ``clock_top_south21129``
   * -
     - Metal3
     - 0.420
     - 0.535
     - ``net22027``
   * -
     - Metal4
     - 0.420
     - 0.430
     - ``clock_branch_south21131``
   * -
     - Metal5
     - 0.420
     - 0.540
     - ``clknet_3_4_0_clock_top_north21130``
   * -
     - TopMetal1
     - 3.280
     - 4.260
     - VDD strap
   * - ``clock_branch_south21131``
     - Metal2
     - 0.420
     - 0.639
     - ``clock_top_south_delay21135``
   * -
     - Metal3
     - 0.420
     - 0.420
     - obstruction of ``u_slice1``
   * -
     - Metal4
     - 0.420
     - 0.430
     - ``clock_root21133``
   * -
     - Metal5
     - 0.420
     - 0.730
     - obstruction of ``u_slice0``
   * -
     - TopMetal1
     - 3.280
     - 3.420
     - ``u_hit_router/g_superlayer[1].g_south[1].u_step2/east_lane16646``
   * - ``clock_branch_north21132``
     - Metal2
     - 0.420
     - 1.235
     - ``net20811``
   * -
     - Metal3
     - 0.420
     - 0.420
     - obstruction of ``u_slice2``
   * -
     - Metal4
     - 0.420
     - 0.530
     - ``clock_top_north21130``
   * -
     - Metal5
     - 0.420
     - 0.730
     - obstruction of ``u_slice3``
   * -
     - TopMetal1
     - 3.280
     - 3.280
     - VDD strap

The root's net and the branches reach their cell pins on Metal1 through
tapered wire only. Four pairs of the tree, and the delay net beside the
trunk on TopMetal2, sit at exactly the rule's spacing, where the router
spaced them at the rule's value. The delay nets
and the slice's 17 nets are summed up by layer below, each row giving the
least margin over the nets.

.. list-table:: Least distance by layer, rule_spacing_1 (um)
   :header-rows: 1

   * - level, nets
     - layer
     - rule
     - least
     - net, nearest
   * - top, delay nets (23 pairs)
     - Metal2
     - 0.420
     - 0.425
     - ``clock_top_north_delay21146``, ``clock_top_north_delay21148``
   * -
     - Metal3
     - 0.420
     - 0.489
     - ``clock_test_select_delay21160``, ``net19413``
   * -
     - Metal4
     - 0.420
     - 0.530
     - ``clock_top_south_delay21137``, ``net17999``
   * -
     - Metal5
     - 0.420
     - 0.540
     - ``clock_divider_delay21151``, ``net17690``
   * -
     - TopMetal1
     - 3.280
     - 4.220
     - ``clock_divider_delay21157``, VSS strap
   * -
     - TopMetal2
     - 4.000
     - 4.000
     - ``clock_divider_delay21157``, ``clock_trunk21134``
   * - slice (51 pairs)
     - Metal2
     - 0.560
     - 0.564
     - ``clknet_3_3__f_clk``, ``g_lane[1].u_lane/_17649_``
   * -
     - Metal3
     - 0.440
     - 0.470
     - ``clknet_3_1__f_clk``, ``clknet_leaf_4_clk``
   * -
     - Metal4
     - 0.560
     - 0.595
     - ``clknet_1_0_0_clk``, VDD strap
   * -
     - Metal5
     - 0.440
     - 0.551
     - ``clknet_1_0_0_clk``, VDD strap

The slice's rule nets have no wire on TopMetal1 or TopMetal2, and only
tapered wire on Metal1.

Damaged top (rule_spacing_fail_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``rule_spacing_fail_1`` read a copy of the top's DEF in which one
TopMetal2 wire of ``net17910`` was moved down to y = 1740.000 um, where it
runs over the trunk for about 275 um with its lower edge 3.0 um above the
trunk's upper edge, which lies inside the rule's 4.0 um and outside the
LEF's 2.0 um. The slice was read as released.

::

   sed 's/NEW TopMetal2 ( 115140 3358000 ) ( 388740 \* )/NEW TopMetal2 ( 115140 1740000 ) ( 388740 * )/' \
     build/bxid/10_finish.def > build/damaged/10_finish_moved.def
   make rule-spacing RULE_SPACING_TOP_DEF=build/damaged/10_finish_moved.def

The target failed, on that wire alone, with every other figure as in
``rule_spacing_1``:

::

   clock_trunk21134  TopMetal2  6  0  4.000  3.000  -1.000  net17910  (251.940, 1737.500)  FAIL
   FAIL bxid: clock_trunk21134 TopMetal2: 3.000 um to net17910 at (251.940, 1737.500), against 4.000 um
   rule spacing: FAIL; bxid 19 nets, 45 net-layer pairs measured, 34 tapered only (6 nets tapered throughout),
   least margin -1.000 um (clock_trunk21134 TopMetal2, 3.000 against 4.000), 1 short or unchecked; ...

Given a missing DEF, or the placed top, whose nets carry no rule yet, the
script also failed (``DEF ... is not there``, ``no net carries a non-default
rule``).

What the check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Tapered wire. The 34 tapered-only layer pairs at the top and 18 in the
  slice, the tapered stubs on the other layers, and six delay nets drawn
  tapered throughout are held only to the LEF's spacing, by the router and
  the sign-off routing check.
- Only the rule's one spacing value is checked. Its width, the cut layers,
  the LEF's wider spacing for wide wires and line ends, and spacing within
  one net are not.
- At the top each slice is its abstract, whose obstruction covers the whole
  outline on Metal1 to TopMetal1, so the top's rule wires are held to the
  slice's outline and not to its real wires. A rule wire reaching a block
  pin inside such an obstruction would read 0 um. The branches reach the
  slice clock pins through tapered wire, so this does not arise here.
- Each net and layer reports its nearest neighbour only. A net with several
  shortfalls fails as one row.
- The DEF is read, not the stage's database. A polygon obstruction, an
  unparsed wire patch or a patch count that disagrees with the database
  stops the check.
