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

## Status

**Signed off at commit 50821f2, release 1.4, with the kit's cell library
at every corner.** One `make signoff` from a clean clone at that commit
(run `make_signoff_10`) gave `SIGNOFF PASS` for `bxid_slice` (run
`signoff_bxid_slice_11`) and for `bxid` (run `signoff_bxid_12`), with each
level's sign-off configuration naming the slow, typical and fast corners
on the kit's standard-cell Liberty in libs.ref, the library that synthesis
and layout use. The project's own checks in the same run passed but one:
the scan shift through all 18 chains, flat timing of both levels in func,
shift and capture at the slow and fast corners on each corner's own
parasitics, the clock figures, the layout figures, the shared IR drop, the
clock rule spacing, the hold of the scan chains' subtree crossings, the
three equivalence proofs and the envelope runs. The agreement check of the
flow's timing with sign-off's fails on one of its ten paths (see Pending).
`make handoff` then passed all 14 of its view checks (`handoff_10`) and
`make release` both release runs. Release 1.4 closes the slice on what
sign-off now reads: release 1.3's slice missed setup by 0.124 ns with the
kit's library (`kit_timing_slice_1`). The flow now extracts every routed
layout as sign-off does, one SPEF per corner, the slice's ECO repairs on
that, and the top was placed and routed again on the floorplan of release
1.2. Every figure below comes from that run unless the table names
another. The releases are listed below.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, every corner and mode, 5% OCV, 0.2 ns uncertainty, the kit's cell library at sign-off's RC corners | 7.518 ns | slice setup +0.067 ns (func, slow), hold +0.040 ns (fast); top setup +0.430 ns (func, slow), hold +0.100 ns (fast), with the slices as their timing views | signoff_bxid_slice_11, signoff_bxid_12 | closed |
| flat timing of both levels, func, each corner's own parasitics | met at slow and fast | setup +0.066 ns (slow), hold +0.040 ns (fast), both inside a slice; AXI to core and core to AXI hold +0.262 and +0.107 ns (fast) | flat_timing_13 | closed |
| flat timing, shift and capture | met at slow and fast | setup +3.121 ns (slow), hold +0.040 ns (fast); AXI to core and core to AXI hold +0.268 and +0.101 ns (fast) | flat_timing_13 | closed |
| the flow's timing against sign-off's on the same files | within 10 ps on each level's worst setup and hold path at slow and fast and the top's reset paths (the project's release 1.4 target) | 9 of 10 paths within 1.9 ps; the slice's worst setup at fast, a scan output budgeted from a reference register, 66.4 ps tighter in the flow | path_agreement_2 | open, see Pending |
| throughput | at most 8 cycles per finished candidate per slice | 5.69 (worst slice, 0.30 refits per pass) | signoff_bxid_12 (bench) | closed |
| latency, two refits, no contention | at most 88 cycles | 88, no margin | signoff_bxid_12 (bench) | met, known limit |
| coverage, lines and branches | 90% each | slice 100% and 99.78%, top 100% and 99.85% | signoff_bxid_slice_11, signoff_bxid_12; in CI | closed |
| testbench mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | signoff_bxid_slice_11, signoff_bxid_12 | closed |
| slice cells | about 60,000 planned, 120,000 in the limits | 60,548 by the sign-off count (62,467 from synthesis) | signoff_bxid_slice_11 | closed |
| top cells | 10,000 planned, 20,000 in the limits | 13,884 by the sign-off count (15,260 from synthesis), 445,584 um2 of cells (release 1.3: 439,107 um2) | signoff_bxid_12 | closed |
| outline | slice at most 2,502,327 um2, die at most 12,949,635 um2; the project's release 1.2 target 12.2 mm2 | slice 1,618.56 x 1,546.02 um, die 3,489.12 um square, 12,173,958 um2 | signoff_bxid_slice_11, signoff_bxid_12 (goals) | closed |
| slice utilization | 54% at RTL freeze | 57.01% of the core less the SRAMs and halos after routing | layout_figures_11 | reported |
| channels between slices | at most 60 um | 60.00 um vertical, 56.70 um horizontal | layout_figures_11 | closed |
| the top's margins | each under 70% (the project's bound) | south 22.9%, north 45.7%, west 24.9%, east 12.9%; channels 35.8% and 22.7% | layout_figures_11 | closed |
| AXI clock divided at the root | divider at the clock root | divider flop 8.2 um and test clock select 4.0 um from the die's centre, beside the root buffer (6.2 um from it) | clock_report_12 | closed |
| tap spread | 60 ps | 1.1 ps slow, 0.6 ps fast | clock_report_12 | closed |
| skew over both levels, AXI registers included | 0.6 ns | 0.420 ns slow, 0.221 ns fast in func; 0.410 and 0.227 ns in capture | clock_report_12 | closed |
| insertion delay | 5.1 ns | 2.176 ns slow, 0.956 ns fast | clock_report_12 | closed |
| AXI registers against all registers | (within the skew) | mean +0.258 ns slow, +0.113 ns fast in func; +0.249 and +0.119 ns in capture | clock_report_12 | reported |
| slice tree, pin to registers | 1.5 ns at slow (plan) | 1.483 ns mean | signoff_bxid_slice_11 | closed |
| hold buffers | under 8% of cell area | 0.80% over both levels | layout_figures_11, flat_timing_13 | closed |
| static IR drop, shared between levels | 3% per rail | 1.492% worst (VSS, slice's own drop plus the top's at each copy, at the timer's default activity of 0.310 W a slice); the top's own grid 0.447%; sign-off alone: slice 0.051%, top 0.147% | ir_share_9, signoff_bxid_slice_11, signoff_bxid_12 | closed |
| routing | no overflow, no DRC | no overflow in the routes that detailed routing takes and no router violations at either level; DRC clean at both levels with the kit's main and extra rule sets; density not checked (left to the chip's fill) | slice_route_8, top_route_56, signoff_bxid_slice_11, signoff_bxid_12 | closed |
| antennas | the kit's rules | sign-off antenna check passes at both levels; the kit's deck and a stricter copy on the top's merged GDS: no marker from either | signoff_bxid_12, antenna_strict_10 | closed |
| clock rule spacing | the rule's double spacing | every rule net of both levels at or above its rule's spacing, least margin 0 um (the project's own check, see Pending) | rule_spacing_14 | closed, own check |
| LVS | clean | slice pass, top pass (the slice as a black box) | signoff_bxid_slice_11, signoff_bxid_12 | closed |
| full scan | four chains per slice, two for the top | 18 chains shift without a corrupted bit; the two links where the top's chains pass between clock subtrees without a lockup latch hold by +0.225 ns at fast | scan_shift_8, scan_crossings_2 | closed |
| equivalence with the RTL | proved | slice: synthesized against RTL, placed against synthesized (in CI), routed against placed; top: placed against RTL, routed against placed; scan_en and test_mode held low | eq_9 | closed |
| hand-off views read back | every view loads | 14 of 14 checks pass; three SPEF files a level, each top view written from its own corner's; the top's Liberty gives every port's slack within 6.4 ps of flat timing at both corners (hit0_ready setup at slow), each corner on its own files | handoff_10 | closed |

Run names refer to runs/runs.csv and the records in runs/.

## Known limits

These targets are met, each with a caveat:

- Latency: 88 cycles against the bound of 88, with no margin
  (`bench_latency_cycles` in `signoff_bxid_12`).
- RTL comparison of the slice: the sign-off comparison passes, but 1,048 of
  its 26,379 compare points (the fit lanes' moment products and the offset
  table's data bit 15) rest on 20,000 random cycles instead of a proof
  (`signoff_bxid_slice_11`). The project's own proofs of the slice are
  complete (`eq_9`).
- Estimates before routing: the layout tool's estimates at placement, the
  tree stage and global route follow the kit's pattern rules at their
  nominal capacitance at both corners. No setting of the tool scales a
  corner of its rule-based estimate, and per-corner layer values in its
  place read the slice's tree stage 1.1 ns worse than the rules do
  (`estimate_corners_1`). The routed stages, views and reports read each
  corner's scaled extraction; the slice's ECO stage closes the 0.19 ns
  that the estimates missed (`slice_route_8`).
- Slice margin: setup +0.067 ns and hold +0.040 ns at sign-off
  (`signoff_bxid_slice_11`). Flat timing reads the same inside the top
  (`flat_timing_13`).
- Track spacing: with the mean-timer test on, one slice takes a track every
  17 crossings without a dropped hit or a lost segment (`envelope_11`); with
  it off and `MIN_LAYERS` at 6, every 30 crossings (`envelope_12`). The
  requirements state no track rate.
- Density is not checked by the sign-off DRC at either level, and fill is
  left to the chip.
- Clock rule: the global router gives up the trunk rule's double width
  and spacing on the two short stubs from the branch buffers to the slice
  pins, and the detailed router reports two rule nets, the channel branch
  first, off their layers at their ends (DRT-9860, `top_route_56`); the
  rule spacing check passes on all of them.
- The first global route of the top, which serves only the repair's
  estimates, is over the adjusted capacity by 13 tracks with real tracks
  free; the routes that detailed routing takes have no overflow
  (`top_route_56`).

## Pending

signoff/pending lists what is open:

- `clock_rule_spacing` (a fault of the sign-off command, so its reason starts
  with `tool:`): the sign-off routing check notes that "nets with a
  non-default rule were held to the LEF's spacing, not to that rule's", so
  it checks nothing of the clock trunk's and branches' double spacing. It
  notes the same with sign-off 1.6d (`routing_retry_1`, and again on
  releases 1.3 and 1.4 in `signoff_bxid_11` and `signoff_bxid_12`). The
  project's own `make rule-spacing` stands in. It holds the top's clock
  rule nets and the slice's upper clock tree to their rules' spacing, and
  passes at both levels with a least margin of 0 um (`rule_spacing_14`).
  It was seen to fail on a damaged DEF (`rule_spacing_fail_1`) and on real
  faults of working layouts (`rule_spacing_4`, and `rule_spacing_9` on
  `top_route_51`, mended in release 1.4). Tapered pin accesses, the rules'
  widths and the cut layers are not checked by it.
- `path_agreement_port_budgets` (the project's own row): `make
  path-agreement`, a step of `make signoff`, fails on one of its ten paths.
  The slice's worst setup path at fast, `scan_lockup_3` to `scan_out[3]`,
  reads +1.6149 ns in sign-off and +1.5485 ns in the layout tool on the
  same files, 66.4 ps apart against the 10 ps of the target
  (`path_agreement_2`). The output's budget counts from a reference
  register that the sign-off command's port budget procedure picks by its own
  means in each tool, and the layout tool takes that register's clock with
  the early derate where sign-off takes the late one. The flow reads such
  port paths tighter than sign-off, on the safe side for setup. The other
  nine paths agree within 1.9 ps, the reset paths within 0.7 ps.

The project's row `kit_library_timing`, the slice's -0.126 ns with the
kit's library and sign-off's slow extraction (`slice_path_1`), is gone:
both levels now sign off with the kit's library at every corner
(`signoff_bxid_slice_11`, `signoff_bxid_12`). The die-area goal of the
limits stays at release 1.1's 12.95 mm2, as a ceiling; the die of release
1.2, 12.17 mm2, is kept.

## Releases

| release | commit | sign-off runs | what changed |
|---|---|---|---|
| 1.0 | e54d98c | make_signoff_2: signoff_bxid_slice_5, signoff_bxid_6, handoff_2, release_bxid_slice_1, release_bxid_1 | first release; the AXI clock's divider at the west entry |
| 1.1 | 3be47a6 | make_signoff_4: signoff_bxid_slice_8, signoff_bxid_9, handoff_7, release_bxid_slice_3, release_bxid_3 | the AXI clock divided at the clock root, with its own branch back to the AXI registers; the buffer at each top scan input kept; an ECO file per level (routed layouts unchanged); the hand-off manifest read back (14 checks); the clock rule spacing check, the worst paths by group and the AXI registers in the clock report |
| 1.2 | 0438594 | make_signoff_7: signoff_bxid_slice_9, signoff_bxid_10, handoff_8 (13 of 14, scan_en port open), release_bxid_slice_4, release_bxid_4 | a die of 3,489.12 um square (12.17 mm2, from 12.95): margins sized from their units and the east lane's tracks, the AXI slave and the bridge partly in the horizontal channel, the eastern slices' configuration buses along the channel, a strap pair in each side margin, a clock subtree for the channel's core registers; antenna checks with the kit's deck and a stricter copy; slice diodes on free sites and buffers at far slice inputs; margins' utilization in the layout figures; the slice unchanged |
| 1.3 | 62df8af | make_signoff_8: signoff_bxid_slice_10, signoff_bxid_11, handoff_9, release_bxid_slice_5, release_bxid_5 | a buffer of its own beside the `scan_en` pin, kept out of timing repair with the pin's net, so that the top's view gives that port's slack as flat timing does (the port check failed in release 1.2); the top's layout placed and routed again on the floorplan of release 1.2; the slice unchanged |
| 1.4 | 50821f2 | make_signoff_10: signoff_bxid_slice_11, signoff_bxid_12, handoff_10, release_bxid_slice_6, release_bxid_6 | sign-off times every corner with the kit's cell library; the flow extracts every routed layout as sign-off does, one SPEF per corner, for its ECO stages, views, reports and hand-off; the slice's ECO repairs setup and hold on that (outline, pins and layout up to the detailed route unchanged); the reset pins' input delays count from `clk`; the top placed and routed again on the floorplan of release 1.2 at a placement density of 0.45, with the AXI branch's driver 10 um east of the test clock select; the scan crossing and path agreement checks; the top's picture from its merged GDS |

A release is rebuilt from a checkout of its commit with `make signoff`
(add `SIGNOFF_FLAGS=--record` to write runs/signoff.csv again), then
`make handoff` and `make release`. Each release run holds its level to the
sign-off command's release bars, with the main figures within 2% of
runs/signoff.csv: for 1.4, `release_bxid_slice_6` ended `SIGNOFF PASS`
(30 checks) and `release_bxid_6` ended `SIGNOFF PASS` (31
checks); for 1.3, `release_bxid_slice_5` ended `SIGNOFF PASS` (30 checks)
and `release_bxid_5` ended `SIGNOFF PASS` (31 checks); for 1.2,
`release_bxid_slice_4` and `release_bxid_4` did the same. For 1.4,
`make handoff` ran at 022a76b, which adds to 50821f2 only the
hand-off read-back's lookup of a port's net, so that it reads the SPEF of
sign-off's extraction. Release 1.3 is rebuilt the same way from a checkout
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
