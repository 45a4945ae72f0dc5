Sambre-BXID design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. Each row gives a case that
failed on the plan, its severity, what changed, and the testbench run or flow
run that shows the fix. Rows R1 to R16 come from that review, rows C1 to C6
from a second reading of the plan, rows D1 onwards from later changes of the
architecture, and rows F1 onwards from defects seen at the ports of a
release. The testbench runs named below are the twelve runs of the
top-level testbench, and all of them passed in the bench check of the
sign-off runs ``signoff_bxid_slice_5`` and ``signoff_bxid_6``. Every other
row names its latest run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Refits shared the lane's starts with new candidates, so with one refit per candidate a lane took a new candidate every 32 cycles while a count of passes still read 8.
     - serious
     - A lane starts a pass every 8 cycles and holds two at once. New candidates take at most every other start. The throughput figure counts finished candidates.
     - testbench run ``workload`` (``FIGURE fit_interval_cycles``, passes per cycle and refit fraction): 5.69 cycles per finished candidate in the worst slice, 0.30 refits per pass (``signoff_bxid_6``)
   * - R2
     - The overlap copy of a hit on wire 24 presented with the closing crossing number reached slice 0 after its window closed, so the two slices fitted different hit sets.
     - serious
     - Windows close a fixed allowance after the slice sees the closing crossing number, which covers ingest, the overlap hop and internal stalls. The allowance was 12 cycles, 10 since D3, and gave way to closing in arrival order in F1.
     - testbench run ``overlap`` (boundary hit in the closing cycle in both superlayers at once, one segment, no late count)
   * - R3
     - A register write on table port A while port B looked up the same entry read undefined data from the macro.
     - serious
     - Each entry lives on the port of its superlayer, so every access to a word is ordered on one port.
     - testbench run ``ecc`` (offset writes on a wire that receives a hit every cycle) and the SRAM wrapper's assertion
   * - R4
     - A register write between a scrub read and its write-back was undone by the write-back.
     - serious
     - The scrub read and write-back form a pair, and a register write to that entry in between cancels the write-back.
     - testbench run ``ecc`` (injected single error, register write during the scrub, new value read back)
   * - R5
     - Under full traffic on both superlayers a register access to the table never found a free cycle.
     - moderate
     - Each table port reserves a slot every ``SLOT_INTERVAL`` cycles, and register requests go first in it. A table access answers at most ``SLOT_INTERVAL + 5`` cycles after its acceptance.
     - testbench run ``table_access``
   * - R6
     - Error injection was consumed by whichever write came next, a scrub write-back included, with no stated outcome.
     - moderate
     - Injection is armed per target and taken by the first hit record (or table register write) to that target, never by a scrub write-back or a marker.
     - testbench run ``ecc``
   * - R7
     - A register access in the first cycle after a core reset reached a slice still in reset and got no response.
     - moderate
     - The core reset is retimed by equal depth everywhere. The configuration bus has a ready that is low in reset, and the bridge answers SLVERR until it has been seen high.
     - testbench run ``resets``
   * - R8
     - In shift mode, resets driven by synchroniser and retiming flops cleared every chain when a 0 was shifted through them.
     - moderate
     - In test mode every asynchronous reset comes straight from its pin through a test-mode select.
     - scan shift simulation through every chain of both routed netlists, with runs of 0s shifted through the synchroniser and retiming flops: all 18 chains pass, 37,980 scan flops (``scan_shift_3``)
   * - R9
     - Crossing arithmetic modulo 4096 lost hits and produced crossings that do not exist across the orbit wrap.
     - moderate
     - Crossing numbers run 0 to 3563, and every window, time and offset calculation is done modulo 3564 crossings.
     - testbench run ``wrap``
   * - R10
     - The SRAMs did not fit along a slice's outer edges in R0 or MX, and R90 turned their pins the wrong way.
     - moderate
     - The macros form a stack in the slice's outer corner, the hit buffers facing each other across one pin channel and the table beyond them, R0 and MX only.
     - floorplan script and the CI floorplan check, which fails on a copy with the table in R90 (``slice_place_1``); no overflow around the stack in the slice's global route (``slice_route_6``)
   * - R11
     - The 60 um vertical channel could not carry the planned buses and also hold the merger.
     - serious
     - The merger and the output go to the north margin, north-bound hits drop reserved bits, and the south pair's segments travel as one 34-bit link in two beats.
     - top global route: no overflow at any of its three routes (``top_route_18``); 195 vertical tracks at the south mouth after derating, 84 and 101 of 125 routes on Metal2 and Metal4 20 um inside it (``top_route_13``)
   * - R12
     - With a 2.5 ns slice tree and top registers on the branch points, the top's registers led the slices' by about 2.3 ns.
     - serious
     - Each slice's tree has a known insertion from its clock pin, read from its timing view, and the top's own subtrees get a matching delay. The first pass's slice tree took 1.610 ns at slow (``slice_route_4``), and the split was revised for it. The rebuilt slice meets the plan's 1.5 ns with 1.483 ns (``slice_route_6``, ``signoff_bxid_slice_5``), and the top is levelled to the view's 1.544 ns (``top_route_18``).
     - flat timing and clock figures across both levels at slow and fast: hold +0.060 ns at fast in every mode (``flat_timing_3``), skew 0.340 ns at slow against 0.6 ns, insertion 2.316 ns against 5.1 ns (``clock_report_3``), hold buffers 0.685% of the cell area (``layout_figures_3``)
   * - R13
     - The slice size counted no scan flops, so a placed slice read about 58% against the 54% target.
     - moderate
     - The floorplan is sized from the synthesized count with scan flops.
     - CI floorplan check of slice utilization after scan insertion, 0.537 (``slice_place_1``); 56.91% after routing (``layout_figures_3``)
   * - R14
     - ``axi_phase`` came from the root divider, 1.1 mm from its pin.
     - moderate
     - ``axi_phase`` has its own flop beside the west pin.
     - sign-off clocks check and testbench run ``registers`` (``axi_phase`` against the AXI handshakes), both passing in ``signoff_bxid_6``
   * - R15
     - Choosing ``FIT_LANES`` by nearness to 18,000 cells alone could pick one lane, which misses the throughput.
     - moderate
     - ``FIT_LANES`` is the value nearest 18,000 cells among those that meet the throughput, so at least 2.
     - runs ``synth_slice_lanes2`` and ``synth_slice_lanes3`` (run record Slice synthesis)
   * - R16
     - Mirrored copies put each link pin opposite the neighbour's pin of the same name, so every link net crossed the others.
     - moderate
     - Link in and out pins are interleaved bit by bit.
     - pin placement script and the CI pin-side check; top global route with no overflow (``top_route_18``)
   * - C1
     - Each crossing has its own window, and the seeder re-read shared hits from the buffer for every window through one port, so with more than three hits per window it fell further behind at every window.
     - serious
     - The seeder reads each hit once into per-layer registers of four entries and evaluates windows from them, one window per cycle. Hits beyond four in a layer within the drift span replace the oldest and are counted.
     - testbench run ``workload`` (backlog, no seeder overflow expected at the stated rate)
   * - C2
     - One overlap link carried both superlayers, so twelve boundary copies in eight cycles left four cycles late and no fixed allowance was enough.
     - serious
     - Each link direction has one stream per superlayer, each feeding its superlayer's write port, so the allowance covers the hop and a bounded arbitration.
     - testbench run ``overlap``
   * - C3
     - The south pair's 32-bit link had no capacity left for the end-of-window markers of two slices.
     - serious
     - The pair's markers are combined into one single-beat marker per window before the link, for a load of at most 0.8 beats per cycle.
     - testbench runs ``workload`` and ``backpressure``
   * - C4
     - A stalled seeder could find its window's entries retired and overwritten by new hits.
     - moderate
     - The hit buffer is a FIFO whose entries are freed only when the seeder has read them. A hit at a full buffer is dropped and counted, and every window still gets its marker.
     - testbench run ``backpressure``
   * - C5
     - Scan capture was never timed, although the test clock select changes the AXI clock's latency.
     - moderate
     - A capture mode (``test_mode`` 1, ``scan_en`` 0, 25 MHz) is timed by the project's flat timing of both levels at both corners. The test select's delay cells are levelled at fast with ``test_mode`` at 1 and kept from timing repair.
     - flat timing in capture and shift: setup +3.226 ns at slow, hold +0.060 ns at fast (``flat_timing_3`` on ``top_route_18``). The AXI outputs' hold miss of 0.066 ns at fast on ``top_route_13`` (``flat_timing``) led to the levelled select (``top_route_14``, 15).
   * - C6
     - The divider and the ``axi_phase`` flop toggled on their own, so after separate resets ``axi_phase`` could stay inverted for good.
     - moderate
     - One toggle flop drives both: the divider output loads it and the ``axi_phase`` flop loads its inverse in every cycle, so they realign from any state.
     - testbench run ``resets`` (random start, each reset alone)
   * - D1
     - With the rule that a new candidate may not follow a new one, a refit always fell two starts after its own pass, so with one refit per candidate every third start stayed empty and a lane finished a candidate only every 24 cycles.
     - serious
     - The rule is withdrawn. A refit keeps priority, and a new candidate takes any start that no refit needs, which gives 16 cycles per candidate with one refit.
     - testbench run ``workload`` (``FIGURE fit_interval_cycles``): 5.69 cycles per finished candidate in the worst slice (``signoff_bxid_6``)
   * - D2
     - With the mean-timer test, the earliest-hit selection lets an older track's hits spoil a newer track's windows for about 16 crossings, so a slice forms at most one clean candidate per 9 to 17 crossings and its lanes can never be loaded to the stated rate.
     - moderate
     - ``MEANTIMER`` in ``WINDOW`` switches the test off, so every window with enough layers is fitted and the fitted time picks the owning window. Closely spaced tracks in one slice remain a known limit of the mean-timer mode.
     - testbench run ``workload`` (throughput phase with the mean-timer off); envelope runs ``envelope_1`` (17 crossings between tracks in one slice, mean-timer on) and ``envelope_2`` (30 crossings, mean-timer off)
   * - D3
     - The front end (six-stage ingest, read-ahead buffer) and the seeder (input buffer, planning cycle, four stages) took 8 cycles more than their rows in the latency budget, and the latency run read 90 cycles against 88.
     - serious
     - The window allowance is cut from 12 to 10 cycles, which still covers the overlap hop with five cycles to spare. The latency run reads 88 cycles with no margin left.
     - testbench runs ``latency`` and ``overlap``: 88 cycles (``bench_latency_cycles`` in ``signoff_bxid_6``)
   * - D4
     - The requirements divide the AXI clock at the clock root in the block's centre. In the first full run of the top the divided clock, hung on the root, reached the AXI registers beside the west pins 1.6 ns after the core registers (``top_route_1``), while the top's subtrees were still built on Metal1 and Metal2 estimates. Release 1.0 therefore placed the divider at the west entry, a departure that the tree which later closed never tested.
     - moderate
     - The divider's output flop with its lockup latch, its clock buffer and the test clock select stand beside the root buffer and hang on its output. A trunk-size buffer drives the AXI clock back west on TopMetal2 with the trunk's rule to a subtree over the AXI registers, which is levelled with delay cells at slow to the slice taps plus the slice view's tree delay, like the other subtrees. The test path through the select is levelled at fast to the functional AXI arrival there. The AXI reset's synchroniser and retiming flop stand with the AXI registers. The toggle flop stays on a levelled subtree, since on the root's clock it would miss hold into the ``axi_phase`` flop by about 1.8 ns.
     - top clock stage: AXI registers' mean arrival 2.034 ns against 2.054 ns aimed at, at slow, with two fine delay cells (``top_route_22``); clock report: AXI registers 0.140 ns after the mean of all registers at slow, skew with them 0.338 ns (``clock_report_8``); flat timing in func, shift and capture at both corners (``flat_timing_8``); sign-off clocks check (``signoff_bxid_9``)

Review of release 1.0
---------------------

Release 1.0 was read again against the requirements after its sign-off.
Each row gives a finding, what changed for release 1.1, and the run that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - row
     - finding
     - change
     - covered by
   * - V1
     - The AXI clock was divided at the west entry, not at the root, on the strength of one early run (row D4).
     - The divider and the test clock select stand at the root, with an AXI branch back west (row D4).
     - ``top_route_22``, ``clock_report_8``, ``flat_timing_8``, ``signoff_bxid_9``
   * - V2
     - Of the hand-off's view checks only the LEF check had been seen to fail on a damaged view.
     - Every check's input is a make variable, the manifest is read back as a check of its own, and each check was run once on a damaged copy of its view. The netlist check now fails on a cell that the link left as a black box, and the port check compares every port.
     - ``handoff_fail_2`` to ``handoff_fail_6``, ``handoff_7`` (run record Hand-off)
   * - V3
     - The sign-off routing check holds nets with a non-default rule to the LEF's spacing, so the clock trunk's double spacing was checked by nothing.
     - ``make rule-spacing`` measures every rule net's distance to other nets on its layer against the rule, and the pending list carries a ``tool:`` row.
     - ``rule_spacing_1``, ``rule_spacing_fail_1``, ``rule_spacing_6``
   * - V4
     - The run records gave the worst slack of each mode and corner but named no path.
     - The flat timing writes the worst setup and hold path of every group, with depth and common clock point, and runs/worst_paths.txt keeps an excerpt.
     - ``flat_timing_4``, ``flat_timing_8``, ``flat_timing_fail_1``
   * - V5
     - The release tag was not part of the repository, so a reader could not see which commit release 1.0 was.
     - The README's release table names each release's commit and sign-off runs, and how to rebuild it.
     - README, section Releases
   * - V6
     - The requirements describe setup, floorplan, clock and ECO files per block, but the ECO was one library script with its settings in each block's setup.
     - Each level has its own ECO file with its settings and steps, calling the library's routines. The routed layouts came out unchanged byte for byte.
     - ``slice_route_7``, ``top_route_19``
   * - V7
     - A constraints comment said that ``axi_clk`` is divided at the clock root, which release 1.0 did not do.
     - The layout now divides it there, and the reset comment names where each synchroniser stands.
     - constraints of the top, functional mode

Review of release 1.1
---------------------

Release 1.1 was read again for its area: the die was set by its height,
and the margins ran near 24% utilization. Release 1.2 takes the top's
floorplan and everything after it, with the slices, the RTL and the
testbench as released. Each row gives a finding, what changed, and the runs
that settle it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - row
     - finding
     - change
     - covered by
   * - W1
     - The die was set by its height. The north margin was sized for the merger at 50% over 40% of its edge (249.48 um), and the west and east margins were then widened by about 52 um each to square the die.
     - Each margin is sized for its own units over the share of the edge that they use, with the area that routing adds, the merger along the whole north edge. The die is now set by its width, 3,489.12 um square (12.17 mm2), and south and north are equal.
     - specification, section Die; ``top_route_45``, ``layout_figures_8``, ``signoff_bxid_10``
   * - W2
     - The east margin was sized as if it held only the scan pins' buffers, though the east lane's chains fill its tracks.
     - Its depth comes from the lane's chains at its tightest cut, the vertical tracks per micron after the router's adjustments, a fifth spare and its two straps.
     - ``top_route_25``, channel and margin report of ``top_route_45``
   * - W3
     - In a narrow west margin the AXI slave and the bridge spread along the edge, and with the eastern slices' configuration chains climbing it the margin's tightest cut reached 96% of Metal2.
     - The AXI slave and the bridge may use the horizontal channel's west arm, and the eastern slices' configuration buses run straight along the channel. The channel's rails are fed more sparsely under the bridge's buses.
     - ``top_route_25`` to ``top_route_45`` (run record Top routing)
   * - W4
     - The TopMetal1 strap pairs stood at a 72 um pitch from the vertical channel's centre line, so a side margin narrower than about 73 um could hold one net's strap alone and leave the other net's rails unfed.
     - The pairs repeat over the array only, and each side margin has a pair of its own, wide enough for TopVia2 from the die's straps.
     - sign-off grid and IR checks, ``ir_share_6``; ``top_route_37`` (straps too narrow for TopVia2)
   * - W5
     - The kit's stricter antenna deck was never run on the top's GDS, where the slices' edges can hide antenna faults from the sign-off check.
     - ``make antenna-strict`` runs the kit's deck and its stricter copy on a merged GDS. Release 1.1 passed the stricter copy and broke the kit's cap on one scan input net (20,008 against 20,000). A slice input with a far driver now gets a buffer beside its pin, and the clock branch along the channel ends on its subtree buffer, not on a delay cell. Release 1.2 passes both decks with no marker.
     - ``antenna_strict_1``, ``antenna_kit_1``, ``antenna_strict_6``, ``antenna_strict_7`` (run record Top routing)
   * - W6
     - The slice's own sign-off reads +0.166 ns of setup at slow and the flat timing +0.042 ns on the same path.
     - The 124 ps come from the inputs, not from the block. Sign-off reads an older revision of the cell library and scales its slow capacitances by 1.12, and the flat timing reads the flow's extraction. The slice's timing views carry the flow's figure.
     - ``slice_timing_1``, ``slice_path_1`` (run record Measurements, section Slice margin at two levels)
   * - W7
     - The sign-off routing check holds nets with a non-default rule to the LEF's spacing (row V3).
     - Tried again with sign-off 1.6d, which notes the same, on release 1.1 and on release 1.3. The pending row and ``make rule-spacing`` stand.
     - ``routing_retry_1``, ``signoff_bxid_11``, ``rule_spacing_7``, ``rule_spacing_8``
   * - W8
     - The hand-off's port check holds every port of the top's Liberty view to flat timing within 30 ps.
     - Not mended in release 1.2: ``scan_en``'s view slack was 82.9 ps off, since repair left the pin driving 2.8 mm of wire. Release 1.3 puts a buffer beside the pin, kept out of repair with the pin's net, as for the scan inputs; every port is then within 6.3 ps, ``scan_en`` within 3 ps, and the pending row is gone.
     - ``handoff_8``; ``top_route_46``, ``handoff_9`` (run record Hand-off, section Release 1.3)

Review of release 1.3
---------------------

Release 1.3 was read again for what its timing rests on: the sign-off
command timed both levels with the flow platform's older copy of the cell
library, and the flow timed its routed layouts with its own extraction at
the nominal figure for both corners. Release 1.4 times every corner with
the kit's library at sign-off's RC corners in both places, closes the
slice there and places and routes the top again on the floorplan of
release 1.2. The function does not change. Each row gives a finding, what
changed, and the runs that settle it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - row
     - finding
     - change
     - covered by
   * - K1
     - The sign-off configuration named no corner, so sign-off timed with the flow platform's copy of the cell library (revision 0.1.3), whose input capacitances have no range. With the kit's library the slice's moment sum missed setup by 0.124 ns on two endpoints.
     - Both configurations name the three corners with the kit's Liberty files in ``libs.ref``, as synthesis and layout use them (specification, section Sign-off corners and parasitics).
     - ``kit_timing_slice_1``, ``kit_timing_top_1``; the release runs of make signoff
   * - K2
     - The flow timed every routed stage at the extraction rules' nominal capacitance at both corners, where sign-off counts 1.12 times it at slow and 0.88 at fast.
     - The ECO stages, views, flat timing and reports read one SPEF per corner, scaled as sign-off scales it. The estimates before routing stay at the nominal figure (known limit).
     - ``slice_route_8``, ``top_route_54``, ``flat_timing_12``
   * - K3
     - The slice's timing views and the top's hand-off views were written from the single nominal SPEF, so the fast views carried slow-corner wire loads.
     - Each view is written in its own session from its own corner's SPEF; the hand-off gives three SPEF files a level.
     - ``slice_route_8`` (views), hand-off of release 1.4
   * - K4
     - The top's scan chains pass between clock subtrees without a lockup latch, and only the worst shift hold inside the top (0.155 ns, not on a crossing) had been read.
     - ``make scan-crossings`` finds every such link and times its hold at fast in shift mode: two links, least +0.233 ns, so no latch was added.
     - ``scan_crossings_1``, ``scan_crossings_fail_1``
   * - K5
     - The top's routed picture drew the slices from their abstract, the two mirrored ones as solid colour.
     - The picture is drawn from the merged GDS, every cell from its own layout.
     - ``make pictures`` on ``top_route_54``
   * - L1
     - The flow's nominal SPEF put 7.6 fF more than sign-off's on the slice path's drivers: the layout tool's extraction engine is not sign-off's, and read 5% more capacitance over the whole slice (per net from 2% less to 22% more), with or without its coupling, context and resistance options.
     - The routed layouts are extracted in openroad with sign-off's settings (``scripts/extract_corners.tcl``); its SPEF equals sign-off's but for the date.
     - ``extract_trace_1``, ``extract_corners_fail_1`` (run record Measurements, section Release 1.4: timing on the kit's library)
   * - L2
     - No baseline had been taken with the kit's library and each corner's parasitics.
     - Sign-off's timing alone and flat timing of func, shift and capture at slow and fast on release 1.3's layouts: one failing group, the slice's moment sum at -0.126 ns flat (-0.124 ns in sign-off).
     - ``kit_timing_slice_1``, ``kit_timing_top_1``, ``flat_timing_11``
   * - L3
     - The top's worst sign-off path, ``axi_rst_n`` to the divider's reset synchroniser, started at the divided clock's propagated edge in the static timer and at zero in the layout tool, so repair did not see it.
     - The reset pins' input delays count from ``clk``; both tools read the path alike (+0.972 ns in each).
     - ``kit_timing_top_5``, ``path_agreement_1``
   * - L4
     - The hand-off carried one SPEF a level and a manifest note that one extraction served every corner.
     - Three SPEF files a level, each top view written from its own corner's, the port check reading each corner's own files, the note corrected.
     - hand-off of release 1.4 (run record Hand-off, section Release 1.4)
   * - L5
     - The flow's and sign-off's readings of the same paths had been compared on one path at one corner only.
     - ``make path-agreement`` compares each level's worst setup and hold path at slow and fast and the top's reset paths, within 10 ps. Nine of ten agree within 0.7 ps; the slice's worst setup at fast, a scan output budgeted from a reference register, reads 66 ps tighter in the layout tool, which takes that register's clock with the early derate and picks another register. Listed as open.
     - ``path_agreement_1``, ``path_agreement_fail_1``

Review of release 1.4's first candidate
---------------------------------------

Release 1.4's first candidate (commit 50821f2) was signed off with the
kit's library at every corner, but the flow's timing and sign-off's read
one named path 66.4 ps apart, and the estimates before routing stayed at
the rules' nominal capacitance. Release 1.4 as built mends both and is
rebuilt from synthesis; the function, the outline, the pins and the
floorplan do not change. Each row gives a finding, what changed, and the
runs that settle it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - row
     - finding
     - change
     - covered by
   * - M1
     - The port budgets counted from a reference register that the sign-off command's budget procedure picks by its own means in each tool, and the two timers took that register's clock with different derates: the slice's scan output at fast read 66.4 ps apart (row L5).
     - With one corner loaded, the budgets count from the registers' mean clock arrival as a number; with several, from the register nearest the mean, as before. The top's ``axi_clk`` ports keep the register, since the timer counts a divided clock's port delays from the divider.
     - ``budget_timing_1``, ``budget_timing_top_1`` (numbers on both clocks fail the AXI outputs' hold), ``budget_timing_top_2``, ``path_agreement_5``; ``path_agreement_8`` on the release
   * - M2
     - The estimates before routing read the rules' nominal capacitance at both corners, 0.28 ns hopeful on the slice's worst path at slow.
     - The slice's stages read the rules with capacitance times 1.12, since the layout tool holds one rules file for all corners of a session; at fast this reads hold tighter, on the safe side.
     - ``estimate_corners_2``, ``slice_route_9``, ``kit_timing_slice_3``
   * - M3
     - The top's layer values, scaled per corner as numbers, ended the layout tool's own model of the layers and read the global route more hopeful than the layers' own values.
     - Not kept: the top's placement estimates keep the layers' own values.
     - ``estimate_corners_3``, ``top_route_57`` to ``top_route_60``
   * - M4
     - With the new slice, extraction after the top's detailed route read -1.493 ns and 146 slew misses where the global route's layer estimates read +0.333 ns; the ECO's reroute then sent one net 5.7 mm round the north edge, and sign-off failed it in every variant of the ECO alone.
     - The top's global route forecasts extraction from the rules at 1.12 times the capacitance; a second ECO round reads the first one's routes as a guard.
     - ``top_route_61``, ``top_route_64`` to ``top_route_67``, ``estimate_corners_4``, ``top_route_68``, ``top_timing_68``
   * - M5
     - The sign-off command notes that it holds rule nets to the LEF's spacing (pending row ``clock_rule_spacing``), a fault of the command that may be mended in a later version.
     - Tried again with sign-off 1.6d on this release: the note stands, so the pending row and ``make rule-spacing`` stand.
     - ``signoff_bxid_13``, ``rule_spacing_15``
   * - M6
     - Each timing view must be written in a session of its own corner, or the fast view takes the slow corner's delays and hides hold misses at the top.
     - Already so since release 1.4's first candidate: each of the slice's three views and each of the top's hand-off views is written in a run of its own from its own corner's SPEF.
     - ``slice_route_9`` (views), ``handoff_11``
   * - M7
     - The kit's antenna deck caps a whole net's metal at 20,000 times its gate area (rule Ant.e), which neither the layout tool's antenna check nor sign-off's counts; a 5.7 mm scan link over the thick top metals read 29,929.
     - The top's ECO rounds sum each routed net's metal over its gate area; a net over 14,000 keeps to Metal2-Metal5 and is routed again, and the round stops if one stays over.
     - ``antenna_strict_11``, ``top_route_70``, ``antenna_strict_12``
   * - M8
     - The agreement check took the worst path from each reset pin from sign-off's setup report, which keeps five paths a group; with more setup slack at the top, ``axi_rst_n`` left the report and the check stopped.
     - A port missing from the report is looked up in the run's endpoint table; the check still stops when neither holds a path from the port.
     - ``make_signoff_12``, ``path_agreement_7``, ``path_agreement_fail_2``

Review of release 1.4 and of the plan for release 1.5
-----------------------------------------------------

Release 1.4 (commit 6fb7a49) was read as a hand-off, and three things that a
chip team expects of a production block were missing: spare cells,
decoupling capacitance and constraints that can be read without the
sign-off command. The plan for release 1.5 was then checked against the
flow's fill and ECO order, the distance rule, the clocks, the hold budget
and the area shares. Release 1.5 adds spare islands and decaps to both
levels and standalone constraints to the hand-off; the function, the
slice's outline and pins, and the top's floorplan, tree plan and grid do
not change. Rows N come from the reading of release 1.4, rows P from the
check of the plan, and row S from the building of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - row
     - finding
     - change
     - covered by
   * - N1
     - Neither level held a spare cell, so a logic fix after tape-out would need new base layers for the whole block.
     - Spare islands at both levels (section Spare cells and decoupling of the specification), every register within 250 um of one, 1% to 3% of each level's standard-cell area, and a spare map per level in the hand-off.
     - ``spare_report_3`` (slice 46 islands, 2.56%, 220.7 um; top 35 islands, 2.65%, 214.8 um), ``spare_report_fail_1``, ``signoff_bxid_slice_14``, ``signoff_bxid_15``
   * - N2
     - Neither level held decoupling capacitance: every empty site took a filler.
     - Decap cells in the empty sites before the first detailed route, one in five kept out as a reserve for ECO buffers and diodes.
     - Decap counts in the integration notes (section Fill, decaps and density); DRC with both rule sets in ``signoff_bxid_slice_14`` and ``signoff_bxid_15``
   * - N3
     - The hand-off's constraint files sourced the sign-off command's port budget helper, which a chip team does not have.
     - One file per level, mode and corner with every budget as the number that sign-off works out, nothing sourced; the hand-off's port check reads them against sign-off's endpoint tables.
     - ``handoff_standalone_1``, ``handoff_standalone_fail_1`` to ``_4``, ``handoff_12``
   * - N4
     - The layout stages' repair, with several corners loaded, counts the port budgets from the register nearest the mean arrival, while sign-off and the reports count from the mean as a number, so the repair reads port paths a little differently.
     - Recorded; flat timing across both levels stays the judge of the boundary.
     - ``path_agreement_10``, ``flat_timing_16``
   * - N5
     - The slice's tree ran 1.588 ns from pin to registers at slow, 0.088 ns over the plan's 1.5 ns, and the spare flops add sinks to it.
     - Reported again with the spares in; skew, taps and insertion are timed again.
     - ``signoff_bxid_slice_14``, ``clock_report_15``
   * - P1
     - Decaps placed after a detailed route, as the fill cells are put back in each ECO round, meet the router's Metal1 pin-access jogs with their Metal1 fingers and break rule M1.b, and the kit's DRC takes no waiver.
     - Decaps go in before the first detailed route, after the antenna repair and the last detailed placement. The ECO and antenna rounds remove fill cells only, the decaps stay locked in place, and only fill goes back after a round's detailed route.
     - ``slice_route_10``, ``top_route_71``, ``top_route_72``; DRC in ``signoff_bxid_slice_14`` and ``signoff_bxid_15``
   * - P2
     - At a 250 um pitch the point between four islands lies exactly 250 um away, and a fit lane's centre registers lie about 400 um from anything outside the lane.
     - A 7 by 7 grid in the slice (228.3 by 217.6 um, 223 um at worst), placed before global placement with the lanes included, and the rule measured on the legalized database.
     - ``spare_report_3``
   * - P3
     - Every spare flop on the core clock would leave a fix in the AXI registers a flop that samples each AXI value twice.
     - At the top, one of the two flops of each island within 250 um of an AXI register hangs on ``axi_clk``: 8 such flops, every AXI register within 203.2 um of one.
     - ``spare_report_3``, ``flat_timing_16``
   * - P4
     - The plan's first mix had no hold delay cell, while a buffer gives a tenth of the hold that a new path across the root's split can need.
     - Two ``dlygate4sd3_1`` in each slice island and one in each top island.
     - ``spare_report_3``
   * - P5
     - The top's share was not derived: some 30 islands at the full mix would take over 3% of its cells.
     - The top's islands carry about half the slice's mix, and each strip's spacing follows from its width.
     - ``spare_report_3`` (2.65%)
   * - P6
     - Spares left out of the equivalence proofs by name would drop a spare that a later fix takes into use.
     - The netlists for the proofs leave out only the unused spares of the spare map that the layout wrote with the database; a used spare is kept and proved.
     - ``eq_spares_2``, ``eq_spares_3``, ``eq_spares_fail_1``, ``eq_12``
   * - P7
     - One number per corner leaves out the derate spread of the reference edge against sign-off.
     - Sign-off itself counts from the mean as a number since release 1.4, so the standalone files carry sign-off's numbers per corner, and the port check holds them to sign-off's port slacks within 10 ps.
     - ``handoff_standalone_1``, ``handoff_12``
   * - S1
     - Found in building release 1.5: with the islands in, the clock trunk routed round the west ends of the die-wide TopMetal2 straps, through the 11 um gap at the die's edge, and its corner came 3.999 um from a VDD strap's corner against its rule's 4.000 um; the project's rule spacing check failed the first recorded sign-off.
     - TopMetal2 is closed to signal routing west of the straps' ends, so a route past the straps changes layer.
     - ``make_signoff_14`` (``rule_spacing_16``), ``top_route_72``, ``rule_spacing_17``
   * - F1
     - Release 1.5 closed a window a fixed 10 cycles after the slice saw the closing crossing number, and its marker went ahead of every hit at the write port, which also writes a marker every crossing and stalls in table slots. Hits presented in time but still waiting went behind the marker or were dropped: (a) boundary hits alternating between slice 0's and slice 2's wires, one a cycle, overflowed slice 1's overlap FIFOs (21 to 23 of 74 to 77 words); (b) a step of 8 to 48 crossings queued one marker a cycle ahead of the window's last hit, which gave 7-hit segments; (c) a burst of boundary hits up to the first cycle of ``k + L`` lost about one copy in ten as late (design review row C2).
     - serious
     - Each superlayer path keeps one queue in arrival order. Every hit takes a plain register at the slice port, and direct hits and neighbours' copies reach the queue three cycles after their slice port, and the token of each crossing number change follows the hits of its own cycle, carrying the last window it closes. Each slice's ``hit*_ready`` is a room flag, high up to eight queued entries, the pins take a hit only while all four are high, and the router never holds a word. A restart flips the markers' epoch bit and writes a marker.
     - testbench runs ``overlap`` (boundary bursts at every boundary in both directions, overlap load from both neighbours), ``wrap`` (forward steps of 1 to 64 crossings) and ``drops``
   * - F2
     - A step of the crossing number by more than 64 crossings restarted the windows but not the seeder. After a step back of 100 to 400 crossings no window was evaluated until the sequence passed the last evaluated window, and after a step ahead of 900 to 1,750 crossings the seeder evaluated every skipped window, one a cycle, while the buffers overflowed and tracks were lost.
     - serious
     - Every marker carries the epoch bit of its crossing sequence, and a restart writes a marker of the new sequence in order. A marker of the other epoch restarts the seeder as after a reset: its hit registers are cleared and its window counts as evaluated.
     - testbench run ``wrap`` (the restart case, steps back and ahead)
   * - F3
     - At one refit per candidate a three-pass candidate at the head of the 16-entry segment queue stopped the seeder for want of a queue credit while the lanes ran dry, so a slice took 8.28 cycles per finished candidate against 8.
     - serious
     - The segment queue holds 32 entries, enough for the windows issued while a three-pass head waits.
     - testbench run ``throughput``
   * - F4
     - Slice 0's marker took a pair-link cycle of its own before the link turned to slice 1, so a segment of slice 0 took 89 cycles against the bound of 88.
     - moderate
     - Slice 1's head is served in the cycle in which slice 0's marker leaves.
     - testbench run ``latency`` (a two-refit track in each slice)
   * - F5
     - The SEC-DED decoder took a single error from the parity alone, so three flips with a syndrome of 30 or 31 counted as a corrected single error and the altered record went on.
     - moderate
     - A syndrome outside the codeword with odd parity is a double error in every memory.
     - testbench run ``ecc`` (five three-bit masks on both hit buffers)
   * - F6
     - A core reset asserted at the edge that loads the bridge's response could let the toggle announce a response whose data flops held a mix of old and new.
     - moderate
     - The toggle moves one cycle after the data, from a flag that the core reset clears (specification, section Resets).
     - none: no simulation can place a reset edge in a flop's aperture, so the ordering is argued in the specification
   * - F7
     - With the segment queue at 32 entries a slice still took 8.08 cycles per finished candidate at 0.97 refits per candidate. Every issued window held one of four candidate credits through the four evaluation stages, so while the candidate queue was full no window was issued, and the windows without a candidate between two tracks were evaluated only after the lanes had begun to empty it, too late to refill it. A lane that misses its start by a cycle waits eight more.
     - serious
     - The candidate credits are gone: the evaluation stages advance together and hold only while stage 4 has a candidate and the candidate queue is full, so windows without a candidate pass while the lanes are busy and the next candidate waits in stage 4.
     - testbench run ``throughput``
   * - F8
     - A hit presented at the pins by its window's closing cycle but held there by ``hit*_ready`` missed the window, because the crossing number went on to the slices while the hit waited, so the closing token entered the ingest queue ahead of it, and the window was evaluated without it (a track's last hit, held 1 to 11 cycles, gave no segment).
     - serious
     - The top holds the crossing number that it passes to the slices while a hit waits at the pins on either stream, and passes the current value again with the cycle in which the hit is taken. A restart step is passed on as it came, so that the slices measure the step itself. Rows F10 and F11 replace both rules with the log of ``crossing_input``.
     - testbench run ``backpressure`` (20 rounds of a track's last hit held at the pins past its window's closing cycle)
   * - F9
     - A restart while a slice's ingest queue was long let the next tokens join the restart token's entry and replace its window, so that slice restarted a few windows late. Its marker sequence was then short by those windows, and the merge paired its window ``w + 1`` with the other slices' window ``w`` until a reset, which sent boundary tracks twice. A hit buffer that was full at the restart dropped the restart marker with the same result.
     - serious
     - A token never joins an entry that holds a restart token, and the queue has entries for it (19 in all, section Write-port arbitration). A marker that meets a full hit buffer is held at the write port, up to three with a restart kept apart, and written before any later word.
     - testbench runs ``wrap`` (cases ``restart_load_1`` to ``restart_load_3``, restarts behind long ingest queues) and ``drops`` (four restarts while a slice's hit buffers are full)
   * - F10
     - A small crossing step during a wait at the pins reached the slices as a restart. The top held the value that it passed on while a hit waited and then loaded the current one, so the slices measured the pin step plus every crossing passed during the wait (a step of 61 to 64 with a wait across it restarted every slice and lost the windows after the step).
     - serious
     - Changes that come while a hit waits go into a log in ``crossing_input`` and are replayed after the hit in steps of at most 64 crossings, so the slices read each step as the pins gave it.
     - testbench run ``backpressure`` (steps of 61 to 64 while hits wait); the ``crossing-order`` check
   * - F11
     - A restart during a wait at the pins still closed windows ahead of the waiting hit. The top passed the restart step on at once, and the value before it closed every window passed during the wait, so a track's last hit presented before its window's closing lost that window.
     - serious
     - A restart in the log is replayed only after every hit presented before it, so a hit presented before a restart stays in the old sequence, and a new hit is taken only while no restart waits in the log or in the two slots that it has not yet logged, so a hit presented after a restart is taken once the restart has been passed on.
     - testbench run ``backpressure`` (four restarts of +725 to -400 behind a track's own waiting hit); the ``crossing-order`` check
   * - F12
     - A second restart while a full hit buffer held three markers lost its marker. The marker that followed then joined a held marker of the first sequence, that slice skipped the windows of both restarts, and the merge paired different windows until a reset.
     - serious
     - A path keeps its room flag low while a restart token is on its way to its hit buffer, and the top passes a restart only while every flag is high and none came in the 12 cycles before. Restarts that come meanwhile are folded into one jump and the windows that they close, so every slice evaluates every window and no buffer holds two restarts.
     - testbench run ``drops`` (two and three restarts while a slice's hit buffers are full)
   * - F13
     - After any wait at the pins each hit stream took about one hit in six cycles for as long as hits kept coming. A new hit refused in a cycle whose crossing-number slot the gate had not seen became a waiting hit, a waiting hit went only once the value passed on stood at its place, and the changes logged meanwhile kept the log from emptying, so each stream's wait held the other's next hit in turn.
     - serious
     - A waiting hit with no change logged behind it goes while no restart waits in the log or in the two slots seen, since it may pass plain changes that came before it. A change in a hit's last waiting slot is logged without a cut, so a hit held for one cycle leaves none, and a hit with a cut still goes from the log's front (section Crossing-number pipeline).
     - testbench run ``backpressure`` (both streams, one stream and one hit in four cycles after a burst has held ``hit0``); the ``crossing-order`` check's rate phases
   * - F14
     - After an output stall of about 2,050 crossings or more every slice skipped about 2,700 windows and lost the tracks presented once the output ran again. A full hit buffer joined its held markers without bound, so the held marker came to lie more than half an orbit past the seeder's last window, and the seeder read it and every later marker as behind and removed them without a run.
     - serious
     - Every marker that ingest writes lies at most 512 windows past the one before it: a queue entry takes at most seven tokens, and a held entry keeps its span and goes out in strides of 512 windows. The seeder's head marker thus stays within 512 windows of its last evaluated window, or 1,536 after two markers lost to double errors (section Hit buffers).
     - testbench run ``drops`` (``seg_ready`` low for 7,500 cycles, with tracks before and after the stall)
