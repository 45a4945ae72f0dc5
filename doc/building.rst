Building and checking Sambre-BXID
=================================

The test command, which ``.ci/run`` calls, is ``make ci``.

It synthesizes the slice, places it through detailed placement (stopping on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an open supply pin), and then runs the model's tests, the sign-off
command's lock, design and testbench checks on both levels (with mutants on
the top), the floorplan and scan check, the two equivalence proofs of the
placed slice, the sign-off command's early constraint check on both levels,
its coverage check on both levels, the four-state reset check, the resets
from a random start state (``make reset-start``), the slice's other-drop
count under a flood of dropped overlap words (``make drop-count``), the
order of hits and crossing numbers from the pins to the slice ports under
random waits, steps, restarts and room flags, with the hit streams' rate
after a wait at the pins (``make crossing-order``), the
proof of the crossing pins' restart flag against the specification's rule
(``make crossing-window``) and the scan shift through the placed slice's
chains. It closes with a line
``N passed, N failed``. A check that fails while signoff/pending lists it as
``ci:NAME`` is printed as open and counted in neither number. At present
``check-floorplan`` is listed so, because the placed slice's utilization of
0.656 lies above the check's band of 0.50 to 0.60 (``ci21``).

The full sign-off is ``make signoff``.

It builds both levels from the netlists to GDS (slice: clock tree, global
and detailed route, extraction of the detailed route at the slow and fast
RC corners for the ECO stage, the ECO in two rounds, the second on the
extraction of the first round's routes, extraction of the finished layout at
the slow, typical and fast RC corners with ``scripts/extract_corners.tcl``,
GDS and one timing view per corner, each from its own corner's SPEF; top:
the same on the slice's views and GDS, with a third ECO round on the
extraction of the second round's routes), runs the sign-off command on each
level into build/signoff/bxid_slice and build/signoff/bxid, and then the
project's own measurements: the scan shift through every chain of both
routed netlists (``scan-shift-final``), flat timing of both levels in func,
shift and capture at the slow and fast corners with the worst setup and hold
path of each group (``flat-timing``, build/reports/worst_paths.rpt), the
clock figures in func and capture with the AXI registers and the divider's
place (``clock-report``), slice utilization, channel widths and the
utilization of the top's margins and channels (``layout-figures``), the
drop of both levels added together (``ir-share``), the spacing of the clock
rule nets against their rule (``rule-spacing``), which the sign-off routing
check leaves out, the hold at fast in shift mode of every link where the
top's scan chains pass
between clock subtrees (``scan-crossings``), the spare-cell islands of
each level with their share of the cell area and the registers' distance
to them (``spare-report``), and the agreement of the
layout tool's timing with sign-off's reports on each level's worst setup
and hold path at slow and fast and the top's reset paths
(``path-agreement``, within 10 ps; it reads the sign-off runs of the same
``make signoff``).
The proof of the placed top against its RTL (``equivalence-top``) and those
of each routed level against its placed netlist (``equivalence-slice-route``,
``equivalence-top-route``) run here too, since CI builds neither the top nor
the routed slice. Every step runs, and the list of failed steps closes the
output. In run ``make_signoff_18`` every step passed, with ``SIGNOFF PASS``
at both levels, in 1 h 46 min.

At the top, ``layout-figures`` also reports each margin and each channel:
its depth, its core area, the area left for cells and how much of that
the top's cells fill. The parts are derived from the slices' boxes and the
core area in the database, and the target fails when a part is too full or
when the geometry cannot be derived (run record Measurements across the
levels).

``spare-report`` finds the islands in each level's finished database by
the names of their cells (``spare_<island>_<n>``, such as ``spare_r3c4_12``
in the slice) and centres each island on the bounding box of its cells.
It holds each level to the limits below, writes build/reports/spare_report.rpt
with the farthest register from a spare of each cell and, for the spare
flops, from one on the register's own clock, and writes each level's spare
map for the hand-off into build/reports/spares. A check that cannot run,
such as a level with no spares, fails with its reason.

.. list-table::
   :header-rows: 1

   * - check
     - limit
   * - islands
     - at least one
   * - spare cell area, in % of the standard-cell area without fill, decap
       and antenna diode cells, SRAMs and slices
     - 1 to 3
   * - Manhattan distance from any register (a sequential cell that is not a
       spare) to the nearest island centre
     - 250 um at most
   * - the spare map that the layout wrote with the database
     - lists exactly the database's spares, with the same cells, clocks and
       places

The last check is the one that notices a lost island. With island r5c3
taken out of the test slice, every register still lay within 224 um of
another island, and only the map check failed (``spare_report_fail_1``):

.. list-table::
   :header-rows: 1

   * - run
     - slice database
     - islands
     - share (%)
     - farthest register (um)
     - slice verdict
   * - ``spare_report_1``
     - test slice, placed
     - 46
     - 2.72
     - 220.7
     - pass
   * - ``spare_report_fail_1``
     - the same without island r5c3
     - 45
     - 2.66
     - 223.7
     - FAIL, island r5c3 has none of its 41 cells in the database

``SPARE_SLICE_LAYOUT`` and ``SPARE_TOP_LAYOUT`` name another database, such
as the placed one or a damaged copy, and ``SPARE_SLICE_FLOW_MAP`` and
``SPARE_TOP_FLOW_MAP`` the map written with it.

The equivalence proofs of the layout's netlists leave out the spares that
nothing uses, because the RTL has none: a gate with open outputs and every
input on a tie cell, a flop with a tied D whose Q feeds only the scan path
(its chain is closed round it), and the tie cells then left without a load.
Any other spare, such as one that an ECO has taken, stays in the netlist
and is proved with the rest. The writer reads the spare map of the same
database and stops on a map entry that the database lacks, or on a database
with spares and no map. Without this filter the checker still passed the
test slice's placed proof, because it leaves registers free and the unused
spares feed nothing it compares, but it counted 188 more registers in the
placed netlist than in the synthesized one without naming them
(``eq_spares_1``). With it the difference is the four lockup latches
(``eq_spares_2``), a spare wired in by a trial ECO was kept and proved
(``eq_spares_3``), and the same spare dropped by force left its net
undriven, so the proof failed (``eq_spares_fail_1``).

The views for chip integration are built by ``make handoff`` after ``make
signoff``, into build/handoff/bxid_slice and build/handoff/bxid: GDS, abstract
LEF, Liberty at the slow, typical and fast corners, netlists with and without
supply pins, SPEF, standalone SDC files of each mode and corner, the spare
map and the routed databases, with a manifest that gives each file's sum, the
run that made it and the commit. The target then reads every view back in a
fresh session, checks the folder against the manifest, and fails unless all
16 checks pass (run record Hand-off). The spare maps are inputs, like the
routed databases, so the hand-off stops where they have not been written. Each check's input is a make variable, such as
``HANDOFF_SLICE_NETLIST``, which can name a damaged copy to see the check
fail. ``make release`` runs the sign-off command's release
bars on both levels after ``make signoff``, with nothing open and the main
figures within 2% of runs/signoff.csv, which ``make signoff
SIGNOFF_FLAGS=--record`` writes.

``make envelope`` runs the testbench once for each setting of ``MEANTIMER``
and prints the closest track spacing in one slice without a dropped hit or a
lost segment (run record Testbench runs). ``make signoff`` runs it as its
last step, and CI does not run it.

``make antenna-strict`` runs the kit's antenna deck and a stricter copy of
it on the top's merged GDS. The copy is derived from the kit's deck at run
time and counts a diffusion only from the layer at which it joins a gate's
net, so it sees nets across a slice's edge that the kit's deck and the
layout tool pass. It does not know which nets have a diode, so it cannot
apply the kit's cap on the metal of a whole net with a diode, and the kit's
deck runs beside it for that. ``ANTENNA_GDS``, ``ANTENNA_TOP_CELL`` and
``ANTENNA_REPORTS`` name another layout, its top cell and the report folder
(by default build/reports/antenna_strict). The target prints a line
``antenna strict: N markers ...`` and a line ``antenna kit: N markers ...``,
and fails on any marker of either deck, on a missing GDS and on a result
database that it cannot read (run record Top routing). Each deck runs on one
thread, and on the top the two took 71 and 73 minutes side by side
(``antenna_strict_14``), so the target is best started in the background with
``make -j 2``. Neither CI nor ``make signoff`` runs it.

Other targets: ``make synth-slice``, ``make place-slice``, ``make clock-slice``,
``make route-slice``, ``make finish-slice``, ``make gds-slice``,
``make abstract-slice``, ``make synth-top``, ``make place-top``, ``make clock-top``,
``make route-top``, ``make finish-top``, ``make gds-top``, ``make equivalence-slice``, ``make equivalence-slice-route``, ``make equivalence-top``, ``make equivalence-top-route``,
``make check-floorplan``, ``make coverage``, ``make reset-check``, ``make reset-start``, ``make drop-count``, ``make crossing-order``, ``make crossing-window``,
``make scan-shift-slice``, ``make scan-shift-top``, ``make pictures``
(the routed top and slice, and the top's clock tree) and ``make
path-compare``, which times slice paths in the slice alone, in the flat
block and through the slice's timing view, with the flow's and with
sign-off's parasitics and cell library (``SIGNOFF_SLICE`` names the
sign-off run to read). The
reference model writes the test cases with
``python3 model/gen_cases.py --out tests/cases``.

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - rtl/
     - SystemVerilog: common wrappers, slice units, top units
   * - tb/
     - self-checking top-level testbench, four-state and random-start reset testbenches, scan shift testbench
   * - model/
     - bit-exact reference model and case generator
   * - tests/
     - generated cases and the model's tests
   * - constraints/
     - SDC by level and mode
   * - flow/
     - Tcl flow library, per-level stage scripts, measurement rules
   * - scripts/
     - GDS merge, pictures, floorplan check, scan shift, flat timing and other measurements
   * - signoff/, designs/
     - sign-off configuration and design descriptions
   * - doc/
     - specification, interface, design review, integration notes
   * - runs/
     - run table, run records and sign-off excerpts
   * - tools/
     - everything that names the implementation tools
