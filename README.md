# Sambre-BXID

Sambre-BXID is the drift-tube bunch-crossing identifier of the barrel muon
trigger ASIC, one per chamber. It takes the TDC's hits on two 32-bit
valid/ready streams (one per superlayer), buffers them in four identical
hardened slices (`bxid_slice`, each with two 256x32 hit buffers and a 256x16
offset table, all with SEC-DED), fits position, slope and crossing time by
least squares with up to two refits, and sends the two best segments of each
bunch crossing on a 64-bit stream. The top level `bxid` holds the slices, the
hit router, the segment merger and the AXI4-Lite registers. It is built in
IHP SG13G2 for a 133 MHz core clock, on a die of 3,489.12 um square.

<img src="doc/images/bxid_routed.png" width="450" alt="routed top level drawn from its merged GDS, four slices around the channels">
<img src="doc/images/bxid_islands.png" width="300" alt="placed top level with its spare islands in red along the margins and channels">

## Status

**Signed off at commit fc4dde3, release 1.5, with spare islands and decaps
at both levels and constraints in the hand-off that stand alone.** One
`make signoff` from a clean clone at that commit (run `make_signoff_15`)
gave `SIGNOFF PASS` for `bxid_slice` (run `signoff_bxid_slice_14`) and for
`bxid` (run `signoff_bxid_15`), each level timed at the slow, typical and
fast corners on the kit's standard-cell Liberty, and "all steps passed" for
the project's own checks in the same run: the scan shift through all 18
chains, the spare cell report, flat timing of both levels in func, shift
and capture at the slow and fast corners on each corner's own parasitics,
the clock figures, the layout figures, the shared IR drop, the clock rule
spacing, the hold of the scan chains' subtree crossings, the agreement of
the flow's timing with sign-off's on ten named paths, the three
equivalence proofs and the envelope runs. `make handoff` then passed all 16
of its checks (`handoff_12`) and `make release` both release runs.
Release 1.5 keeps the RTL, the slice's outline and pins, and the top's
floorplan, tree plan and grid. Both levels were placed and routed again
with the islands and decaps (specification, section Spare cells and
decoupling). The first recorded run of release 1.5 (`make_signoff_14`, at
2bb4dba) passed both levels but failed the project's clock rule spacing
check by 1 nm on the top's clock trunk, mended at fc4dde3 (listed below).
Every figure below comes from `make_signoff_15` unless the table names
another run. The releases are listed below.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, every corner and mode, 5% OCV, 0.2 ns uncertainty, the kit's cell library at sign-off's RC corners | 7.518 ns | slice setup +0.076 ns (func, slow), hold +0.095 ns (fast); top setup +0.329 ns (func, slow), hold +0.122 ns (fast), with the slices as their timing views | signoff_bxid_slice_14, signoff_bxid_15 | closed |
| flat timing of both levels, func, each corner's own parasitics | met at slow and fast | setup +0.076 ns (slow), hold +0.095 ns (fast), both inside a slice; AXI to core and core to AXI hold +0.123 and +0.266 ns (fast) | flat_timing_16 | closed |
| flat timing, shift and capture | met at slow and fast | setup +2.749 ns (slow), hold +0.095 ns (fast) | flat_timing_16 | closed |
| the flow's timing against sign-off's on the same files | within 10 ps on each level's worst setup and hold path at slow and fast and the top's reset paths (the project's release 1.4 target) | 10 of 10 paths within 0.5 ps | path_agreement_10 | closed |
| spare cells | every register within 250 um of an island, 1% to 3% of each level's standard-cell area | slice 46 islands, 2.56%, farthest register 220.7 um; top 35 islands, 2.65%, farthest register 214.8 um; every AXI register within 203.2 um of an `axi_clk` spare flop | spare_report_3 | closed |
| decoupling capacitance | decaps in the empty sites before the first detailed route, with a reserve | slice 53,268 decaps (606,650 um2), top 65,869 decaps (805,721 um2); one in five left out as fill; DRC clean with the kit's main and extra rules | slice_route_10, top_route_72, signoff_bxid_slice_14, signoff_bxid_15 | closed |
| throughput | at most 8 cycles per finished candidate per slice | 5.69 (worst slice, 0.30 refits per pass) | signoff_bxid_15 (bench) | closed |
| latency, two refits, no contention | at most 88 cycles | 88, no margin | signoff_bxid_15 (bench) | met, known limit |
| coverage, lines and branches | 90% each | slice 100% and 99.78%, top 100% and 99.85% | signoff_bxid_slice_14, signoff_bxid_15; in CI | closed |
| testbench mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | signoff_bxid_slice_14, signoff_bxid_15 | closed |
| slice cells | about 60,000 planned, 120,000 in the limits | 60,548 by the sign-off count (62,467 from synthesis), with 1,886 spare cells and 75,584 placed cells besides fill and decaps | signoff_bxid_slice_14 | closed |
| top cells | 10,000 planned, 20,000 in the limits | 13,884 by the sign-off count (15,260 from synthesis), 461,217 um2 of cells with 735 spare cells (release 1.4: 442,106 um2) | signoff_bxid_15 | closed |
| outline | slice at most 2,502,327 um2, die at most 12,949,635 um2; the project's release 1.2 target 12.2 mm2 | slice 1,618.56 x 1,546.02 um, die 3,489.12 um square, 12,173,958 um2 | signoff_bxid_slice_14, signoff_bxid_15 (goals) | closed |
| slice utilization | 54% at RTL freeze | 58.98% of the core less the SRAMs and halos after routing (56.78% in release 1.4), spares included | layout_figures_14 | reported |
| channels between slices | at most 60 um | 60.00 um vertical, 56.70 um horizontal | layout_figures_14 | closed |
| the top's margins | each under 70% (the project's bound) | south 24.1%, north 46.8%, west 26.6%, east 12.9%; channels 36.8% and 23.9% | layout_figures_14 | closed |
| AXI clock divided at the root | divider at the clock root | divider flop 12.5 um and test clock select 4.0 um from the die's centre, beside the root buffer | clock_report_15 | closed |
| tap spread | 60 ps | 3.0 ps slow, 2.7 ps fast | clock_report_15 | closed |
| skew over both levels, AXI registers included | 0.6 ns | 0.229 ns slow, 0.142 ns fast (0.155 ns at fast in func with the AXI registers) | clock_report_15 | closed |
| insertion delay | 5.1 ns | 2.236 ns slow, 0.981 ns fast | clock_report_15 | closed |
| AXI registers against all registers | (within the skew) | mean -0.077 ns slow, -0.076 ns fast in func; -0.064 and -0.063 ns in capture | clock_report_15 | reported |
| slice tree, pin to registers | 1.5 ns at slow (plan) | 1.606 ns mean with the 184 spare flops as sinks, 0.106 ns over the plan (1.588 ns in release 1.4); the top's subtrees are levelled to the slice's views, and the skew and insertion targets hold | signoff_bxid_slice_14 | over the plan, reported |
| hold buffers | under 8% of cell area | 0.84% over both levels | layout_figures_14, flat_timing_16 | closed |
| static IR drop, shared between levels | 3% per rail | 1.130% worst (VSS, the slice's own drop plus the top's at each copy, at the timer's default activity of 0.260 W a slice); the top's own grid 0.338%; sign-off alone: slice 0.190%, top 0.162% | ir_share_12, signoff_bxid_slice_14, signoff_bxid_15 | closed |
| routing | no overflow, no DRC | no overflow in the routes that detailed routing takes and no router violations at either level; DRC clean at both levels with the kit's main and extra rule sets; density not checked (left to the chip's fill) | slice_route_10, top_route_72, signoff_bxid_slice_14, signoff_bxid_15 | closed |
| antennas | the kit's rules | sign-off antenna check passes at both levels; the kit's deck and a stricter copy on the top's merged GDS: no marker from either | signoff_bxid_15, antenna_strict_13 | closed |
| clock rule spacing | the rule's double spacing | every rule net of both levels at or above its rule's spacing, least margin 0 um (the project's own check, see Pending); it failed release 1.5's first top by 1 nm (`rule_spacing_16`, mended in `top_route_72`) | rule_spacing_17 | closed, own check |
| LVS | clean | slice pass, top pass (the slice as a black box), decaps and spares in | signoff_bxid_slice_14, signoff_bxid_15 | closed |
| full scan | four chains per slice, two for the top | 18 chains shift without a corrupted bit, the 806 spare flops on them; the one link where the top's chains pass between clock subtrees without a lockup latch holds by +0.191 ns at fast | scan_shift_11, scan_crossings_6 | closed |
| equivalence with the RTL | proved | slice: synthesized against RTL, placed against synthesized (in CI), routed against placed; top: placed against RTL, routed against placed; scan_en and test_mode held low; the unused spares left out, read from each database's spare map | eq_12 | closed |
| hand-off | every view loads; standalone constraints within 10 ps of sign-off's port slacks | 16 of 16 checks pass; each level's standalone constraints, one file per mode and corner with nothing sourced, give every port sign-off's setup and hold slack within 0.1 ps in func and shift at slow, typical and fast; the top's Liberty gives every port's slack within 4.8 ps of flat timing at slow and fast; the spare map of each level is handed over | handoff_12 | closed |

Run names refer to runs/runs.csv and the records in runs/.

## Known limits

These targets are met, each with a caveat:

- Latency: 88 cycles against the bound of 88, with no margin
  (`bench_latency_cycles` in `signoff_bxid_15`).
- RTL comparison of the slice: the sign-off comparison passes, but 1,054 of
  its 26,379 compare points (the fit lanes' moment products and the offset
  table's data bit 15) rest on 20,000 random cycles instead of a proof
  (`signoff_bxid_slice_14`). The project's own proofs of the slice are
  complete (`eq_12`).
- Spare cells in the proofs: the equivalence checker leaves registers free
  rather than paired one to one, and a run with the unused spares left in
  also passed without naming the 188 extra registers (`eq_spares_1`). The
  proofs' netlists leave out the unused spares of each database's spare map
  and keep any spare that a fix has taken into use (`eq_spares_3`), but a
  used spare flop is not flagged by the checker itself.
- Spare distance: with one island of the slice removed, every register
  still lay within 223.7 um of another island, so only the report's check
  of the spare map against the database failed (`spare_report_fail_1`).
  The top's share is 2.65%, under the bound of 3% (`spare_report_3`).
- Estimates before routing: the layout tool holds one rules file for every
  corner of a session, so the slice's stages and the top's global route
  forecast extraction at the slow corner's capacitance at both corners,
  which reads hold at fast a few picoseconds tighter (`estimate_corners_2`).
  The top's placement stages keep the upper layers' own values; scaled per
  corner as numbers they read the top's routes more hopeful, not less
  (`estimate_corners_3`). The routed stages, views and reports read each
  corner's own extraction.
- The top's ECO routes its repair buffers only after its timing, and one
  reroute went 5.7 mm round a full channel (`top_route_61`); a second
  round reads the result and mends what it finds (nothing in
  `top_route_68`), but the reroutes themselves are not bounded.
- Slice margin: setup +0.076 ns and hold +0.095 ns at sign-off
  (`signoff_bxid_slice_14`; +0.141 ns and +0.096 ns in release 1.4). The
  islands cost nothing at placement and at the tree stage, where the fit
  lanes read better than in release 1.4, but the lane's residual path ends
  65 ps tighter after the global route and the ECO (`slice_route_10`). Flat
  timing reads the same inside the top (`flat_timing_16`).
- Slice tree: 1.606 ns from the clock pin to the registers at slow, 0.106 ns
  over the plan's 1.5 ns, with the spare flops as sinks
  (`signoff_bxid_slice_14`); the top's subtrees are levelled to the slice's
  views, and skew, taps and insertion hold (`clock_report_15`).
- Track spacing: with the mean-timer test on, one slice takes a track every
  17 crossings without a dropped hit or a lost segment (`envelope_17`); with
  it off and `MIN_LAYERS` at 6, every 30 crossings (`envelope_18`). The
  requirements state no track rate.
- Density is not checked by the sign-off DRC at either level, and fill is
  left to the chip.
- Clock rule: the global router gives up the trunk rule's double width
  and spacing on the two short stubs from the branch buffers to the slice
  pins, and the detailed router reports one rule net, the AXI branch, off its
  layers at its ends (DRT-9860, `top_route_72`); the rule spacing check
  passes on all of them.
- The first global route of the top, which serves only the repair's
  estimates, is over the adjusted capacity by 47 tracks with real
  tracks free; the routes that detailed routing takes have no overflow
  (`top_route_72`).
- Decaps raise the leakage: the slice's leakage at sign-off's power corner
  went from 0.015 to 0.053 mW and its power from 35.27 to 38.25 mW, the
  rest of the rise from the spare flops on the clock tree and the hold
  buffers (`signoff_bxid_slice_14`).

## Pending

signoff/pending lists what is open:

- `clock_rule_spacing` (a fault of the sign-off command, so its reason starts
  with `tool:`): the sign-off routing check notes that "nets with a
  non-default rule were held to the LEF's spacing, not to that rule's", so
  it checks nothing of the clock trunk's and branches' double spacing. It
  notes the same with sign-off 1.6d (`routing_retry_1`, and again on
  releases 1.3 and 1.4 in `signoff_bxid_11` to `signoff_bxid_13` and,
  tried again on release 1.5, `signoff_bxid_15`). The project's own
  `make rule-spacing` stands in. It holds the top's clock rule nets and the
  slice's upper clock tree to their rules' spacing, and passes at both
  levels with a least margin of 0 um (`rule_spacing_17`). It was seen to
  fail on a damaged DEF (`rule_spacing_fail_1`) and on real faults of
  working layouts (`rule_spacing_4`, `rule_spacing_9` on `top_route_51`,
  mended in release 1.4, and `rule_spacing_16` on `top_route_71`, mended in
  release 1.5). Tapered pin accesses, the rules'
  widths and the cut layers are not checked by it.

The project's row `path_agreement_port_budgets`, opened on release 1.4's
first candidate (the slice's scan output at fast 66.4 ps apart in the flow
and in sign-off, `path_agreement_2`), is gone: with the port budgets
counted from the mean clock arrival as a number, every named path agrees
within 10 ps (`path_agreement_8`). The row `kit_library_timing`, the
slice's -0.126 ns with the kit's library and sign-off's slow extraction
(`slice_path_1`), went with release 1.4's first candidate. The die-area
goal of the limits stays at release 1.1's 12.95 mm2, as a ceiling; the die
of release 1.2, 12.17 mm2, is kept.

## Releases

| release | commit | sign-off runs | what changed |
|---|---|---|---|
| 1.0 | e54d98c | make_signoff_2: signoff_bxid_slice_5, signoff_bxid_6, handoff_2, release_bxid_slice_1, release_bxid_1 | first release; the AXI clock's divider at the west entry |
| 1.1 | 3be47a6 | make_signoff_4: signoff_bxid_slice_8, signoff_bxid_9, handoff_7, release_bxid_slice_3, release_bxid_3 | the AXI clock divided at the clock root, with its own branch back to the AXI registers; the buffer at each top scan input kept; an ECO file per level (routed layouts unchanged); the hand-off manifest read back (14 checks); the clock rule spacing check, the worst paths by group and the AXI registers in the clock report |
| 1.2 | 0438594 | make_signoff_7: signoff_bxid_slice_9, signoff_bxid_10, handoff_8 (13 of 14, scan_en port open), release_bxid_slice_4, release_bxid_4 | a die of 3,489.12 um square (12.17 mm2, from 12.95): margins sized from their units and the east lane's tracks, the AXI slave and the bridge partly in the horizontal channel, the eastern slices' configuration buses along the channel, a strap pair in each side margin, a clock subtree for the channel's core registers; antenna checks with the kit's deck and a stricter copy; slice diodes on free sites and buffers at far slice inputs; margins' utilization in the layout figures; the slice unchanged |
| 1.3 | 62df8af | make_signoff_8: signoff_bxid_slice_10, signoff_bxid_11, handoff_9, release_bxid_slice_5, release_bxid_5 | a buffer of its own beside the `scan_en` pin, kept out of timing repair with the pin's net, so that the top's view gives that port's slack as flat timing does (the port check failed in release 1.2); the top's layout placed and routed again on the floorplan of release 1.2; the slice unchanged |
| 1.4, first candidate | 50821f2 | make_signoff_10: signoff_bxid_slice_11, signoff_bxid_12, handoff_10, release_bxid_slice_6, release_bxid_6 | sign-off times every corner with the kit's cell library; the flow extracts every routed layout as sign-off does, one SPEF per corner, for its ECO stages, views, reports and hand-off; the slice's ECO repairs setup and hold on that (outline, pins and layout up to the detailed route unchanged); the reset pins' input delays count from `clk`; the top placed and routed again on the floorplan of release 1.2 at a placement density of 0.45, with the AXI branch's driver 10 um east of the test clock select; the scan crossing and path agreement checks; the top's picture from its merged GDS |
| 1.4 | 6fb7a49 | make_signoff_13: signoff_bxid_slice_12, signoff_bxid_13, handoff_11 (at 6e7d9df), release_bxid_slice_7, release_bxid_7 | port budgets counted from the mean clock arrival as a number wherever one corner is loaded (the agreement check now passes on all ten paths); the slice's stages and the top's global route estimate from the extraction rules at the slow corner's capacitance; the top's ECO in two rounds, with long nets held under the kit deck's whole-net antenna cap; both levels rebuilt from synthesis on the same RTL, outline, pins and floorplan |
| 1.5 | fc4dde3 | make_signoff_15: signoff_bxid_slice_14, signoff_bxid_15, handoff_12, release_bxid_slice_8, release_bxid_8 | spare islands at both levels (46 in the slice on a 7 by 7 grid before global placement, 35 at the top along the margins and channels, spare flops on the clock trees and in the scan chains, one flop of each island near the AXI registers on `axi_clk`) and a spare map per level; decaps before the first detailed route with a reserve of fill, which the ECO rounds keep; standalone constraints per level, mode and corner in the hand-off, checked against sign-off's port slacks; the equivalence proofs leave out the unused spares; the spare report; TopMetal2 closed to signal routing west of the die-wide straps; placement pictures with the islands |

A release is rebuilt from a checkout of its commit with `make signoff`
(add `SIGNOFF_FLAGS=--record` to write runs/signoff.csv again), then
`make handoff` and `make release`. Each release run holds its level to the
sign-off command's release bars, with the main figures within 2% of
runs/signoff.csv: for 1.5, `release_bxid_slice_8` and `release_bxid_8`
both ended `SIGNOFF PASS` (30 and 31 checks, record 18 of 18 and 19 of 19). Release 1.4 is rebuilt the same way from a checkout of
6fb7a49, whose runs/signoff.csv holds its own figures, with `make handoff`
from 6e7d9df; for 1.4, `release_bxid_slice_7` ended `SIGNOFF PASS`
(30 checks) and `release_bxid_7` ended `SIGNOFF PASS` (31 checks); for
release 1.4's first candidate, `release_bxid_slice_6` and `release_bxid_6`
did the same; for 1.3, `release_bxid_slice_5` ended `SIGNOFF PASS` (30 checks)
and `release_bxid_5` ended `SIGNOFF PASS` (31 checks); for 1.2,
`release_bxid_slice_4` and `release_bxid_4` did the same. For 1.4,
`make handoff` ran at 6e7d9df, which adds to 6fb7a49 only the hand-off
port check's reading of budgets counted from a number (layouts unchanged).
Release 1.4's first candidate is rebuilt the same way from a checkout of
50821f2, whose runs/signoff.csv holds its own figures; its `make signoff`
ends "failed: path-agreement" (`make_signoff_10`), and its `make handoff`
ran at 022a76b. Release 1.3 is rebuilt the same way from a checkout
of 62df8af, whose configurations name no corner, so that sign-off times it
with the flow platform's copy of the cell library, as it was signed off;
its runs/signoff.csv holds its own figures. Release 1.2 is
rebuilt the same way from a checkout of 0438594, whose runs/signoff.csv
holds its own figures. Release 1.1 is rebuilt the same way from a checkout of 3be47a6, whose
runs/signoff.csv holds its own figures. A checkout of 0c3d44d (3be47a6 plus
documents) rebuilt its slice and top with `make gds-slice abstract-slice
gds-top`, and the top's GDS came out byte for byte as released (sha256
8f2a41e1..., `rebuild_1_1`). Excerpts
stand in runs/release_bxid_slice.txt and runs/release_bxid.txt. Release 1.0
was rebuilt on the current tools from a clean clone at 4ade42d, which adds
only documents and the envelope step of `make signoff` to e54d98c: both
levels came out byte for byte as before and ended `SIGNOFF PASS` again
(`rebuild_1_0`).

## Building and checking

The test command, which `.ci/run` calls, is

    make ci

The full sign-off is `make signoff`, the views for chip integration are
built and read back by `make handoff`, and `make release` runs the release
bars of both levels after them. doc/building.rst describes every target.

## Tools and documents

The sign-off command `signoff` is a tool this project needs; only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the commands behind each make target
are listed in [tools/README.rst](tools/README.rst). The open tools used
besides them are OpenROAD (the extraction of routed layouts at the three
RC corners, as sign-off extracts; pictures; view checks), KLayout's Python
module (the GDS merge, the top's picture and the hand-off's LEF check, with
the Python that `PYTHON_EXE` names), KLayout in batch (the kit's antenna deck and its
stricter copy, `make antenna-strict`), Verilator (through the sign-off
command) and Python 3 with pytest (the reference model's tests).

The chip team's notes are [doc/integration.rst](doc/integration.rst). The
specification, the interface and the design review are in doc/, and the run
records in runs/.
