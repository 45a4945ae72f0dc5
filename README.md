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

<img src="doc/images/bxid_routed.png" width="450" alt="routed top level, four mirrored slices around the channels">

## Status

**Signed off at commit 62df8af, release 1.3.** One `make signoff` from a
clean clone at that commit (run `make_signoff_8`) gave `SIGNOFF PASS` for
`bxid_slice` (run `signoff_bxid_slice_10`) and for `bxid` (run
`signoff_bxid_11`), and every one of the project's own checks in it passed:
the scan shift through all 18 chains, flat timing of both levels in func,
shift and capture at the slow and fast corners with the worst path of each
group, the clock figures with the AXI registers in func and capture, the
layout figures with each margin's utilization, the shared IR drop, the
spacing of the clock rule nets, the three equivalence proofs and the
envelope runs. `make handoff` then passed all 14 of its view checks
(`handoff_9`) and `make release` both release runs. Release 1.2 shrank the
die from 3,598.56 um to 3,489.12 um square (12.95 to 12.17 mm2) with the
slices, the RTL and the testbench of release 1.1; release 1.3 keeps that
floorplan and gives the `scan_en` pin a buffer of its own beside it, which
mends the hand-off's port check that release 1.2 failed on that pin.
Every figure below comes from that run unless the table names another.
The releases are listed below.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, every corner and mode, 5% OCV, 0.2 ns uncertainty | 7.518 ns | slice setup +0.166 ns (func, slow), hold +0.072 ns (fast); top setup +0.147 ns (func, slow), hold +0.145 ns (fast), with the slices as their timing views | signoff_bxid_slice_10, signoff_bxid_11 | closed |
| flat timing of both levels, func | met at slow and fast | setup +0.042 ns (slow), hold +0.060 ns (fast), both inside a slice; AXI to core and core to AXI hold +0.182 and +0.222 ns (fast) | flat_timing_10 | closed |
| flat timing, shift and capture | met at slow and fast | setup +2.755 ns (slow), hold +0.060 ns (fast); AXI to core and core to AXI hold +0.183 and +0.221 ns (fast) | flat_timing_10 | closed |
| throughput | at most 8 cycles per finished candidate per slice | 5.69 (worst slice, 0.30 refits per pass) | signoff_bxid_11 (bench) | closed |
| latency, two refits, no contention | at most 88 cycles | 88, no margin | signoff_bxid_11 (bench) | met, known limit |
| coverage, lines and branches | 90% each | slice 100% and 99.78%, top 100% and 99.85% | signoff_bxid_slice_10, signoff_bxid_11; in CI | closed |
| testbench mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | signoff_bxid_slice_10, signoff_bxid_11 | closed |
| slice cells | about 60,000 planned, 120,000 in the limits | 60,548 by the sign-off count (62,467 from synthesis) | signoff_bxid_slice_10 | closed |
| top cells | 10,000 planned, 20,000 in the limits | 13,884 by the sign-off count (15,260 from synthesis), 439,107 um2 of cells (release 1.2: 440,585 um2; release 1.1: 468,776 um2) | signoff_bxid_11 | closed |
| outline | slice at most 2,502,327 um2, die at most 12,949,635 um2; the project's release 1.2 target 12.2 mm2 | slice 1,618.56 x 1,546.02 um, die 3,489.12 um square, 12,173,958 um2 | signoff_bxid_slice_10, signoff_bxid_11 (goals) | closed |
| slice utilization | 54% at RTL freeze | 56.91% of the core less the SRAMs and halos after routing | layout_figures_9 | reported |
| channels between slices | at most 60 um | 60.00 um vertical, 56.70 um horizontal | layout_figures_9 | closed |
| the top's margins | each under 70% (the project's bound) | south 22.6%, north 45.3%, west 24.1%, east 12.8%; channels 34.8% and 22.2% | layout_figures_9 | closed |
| AXI clock divided at the root | divider at the clock root | divider flop 13.4 um and test clock select 4.0 um from the die's centre, beside the root buffer (9.1 um from it) | clock_report_10 | closed |
| tap spread | 60 ps | 1.0 ps slow, 1.1 ps fast | clock_report_10 | closed |
| skew over both levels, AXI registers included | 0.6 ns | 0.244 ns slow, 0.157 ns fast in func and in capture | clock_report_10 | closed |
| insertion delay | 5.1 ns | 2.174 ns slow, 1.045 ns fast | clock_report_10 | closed |
| AXI registers against all registers | (within the skew) | mean +0.035 ns slow, -0.024 ns fast in func; +0.018 and -0.024 ns in capture | clock_report_10 | reported |
| slice tree, pin to registers | 1.5 ns at slow (plan) | 1.483 ns mean | signoff_bxid_slice_10 | closed |
| hold buffers | under 8% of cell area | 0.64% over both levels | layout_figures_9, flat_timing_10 | closed |
| static IR drop, shared between levels | 3% per rail | 1.501% worst (VSS, slice's own drop plus the top's at each copy, at the timer's default activity of 0.313 W a slice); the top's own grid 0.358%; sign-off alone: slice 0.050%, top 0.130% | ir_share_7, signoff_bxid_slice_10, signoff_bxid_11 | closed |
| routing | no overflow, no DRC | no overflow in the routes that detailed routing takes and no router violations at either level; DRC clean at both levels with the kit's main and extra rule sets; density not checked (left to the chip's fill) | slice_route_7, top_route_46, signoff_bxid_slice_10, signoff_bxid_11 | closed |
| antennas | the kit's rules | sign-off antenna check passes at both levels; the kit's deck and a stricter copy on the top's merged GDS: no marker from either (release 1.1 broke the kit's cap on one scan input net, 20,008 against 20,000, antenna_kit_1) | signoff_bxid_11, antenna_strict_8 | closed |
| clock rule spacing | the rule's double spacing | every rule net of both levels at or above its rule's spacing, least margin 0 um (the project's own check, see Pending) | rule_spacing_8 | closed, own check |
| LVS | clean | slice pass, top pass (the slice as a black box) | signoff_bxid_slice_10, signoff_bxid_11 | closed |
| full scan | four chains per slice, two for the top | 18 chains shift without a corrupted bit: slices 2,150 or 2,151 flops a chain, top 1,788; 37,980 scan flops | scan_shift_7 | closed |
| equivalence with the RTL | proved | slice: synthesized against RTL 1,012 points and placed against synthesized 28,923 (in CI), routed against placed 46,137; top: placed against RTL 1,040, routed against placed 18,935; scan_en and test_mode held low | eq_8 | closed |
| hand-off views read back | every view loads | 14 of 14 checks pass; the top's Liberty gives every port's slack within 6.3 ps of flat timing at both corners, `scan_en` within 2 ps (release 1.2 missed by 82.9 ps there, handoff_8); each check seen failing on a damaged view (handoff_fail_1 to handoff_fail_6) | handoff_9 | closed |

Run names refer to runs/runs.csv and the records in runs/.

## Known limits

These targets are met, each with a caveat:

- Latency: 88 cycles against the bound of 88, with no margin
  (`bench_latency_cycles` in `signoff_bxid_11`).
- RTL comparison of the slice: the sign-off comparison passes, but 1,051 of
  its 26,379 compare points (the fit lanes' moment products and the offset
  table's data bit 15) rest on 20,000 random cycles instead of a proof
  (`signoff_bxid_slice_10`). The project's own proofs of the slice are
  complete (`eq_8`).
- Slice timing and the library revision: the slice's sign-off reads
  +0.166 ns of setup at slow with the flow platform's copy of the cell
  library (revision 0.1.3) and its own extraction, and the flat timing
  +0.042 ns on the same path with the kit's library (0.1.4) and the flow's
  extraction. With the kit's library and sign-off's extraction together
  that path reads -0.126 ns (`slice_path_1`, run record Measurements,
  section Slice margin at two levels). The slice is released as frozen in
  release 1.1.
- Track spacing: with the mean-timer test on, one slice takes a track every
  17 crossings without a dropped hit or a lost segment (`envelope_11`); with
  it off and `MIN_LAYERS` at 6, every 30 crossings (`envelope_12`). The
  requirements state no track rate.
- Density is not checked by the sign-off DRC at either level, and fill is
  left to the chip.
- Clock rule: the global router gives up the trunk rule's double width
  and spacing on the two short stubs from the branch buffers to the slice
  pins (`top_route_46`); the rule spacing check still passes on them. The
  detailed router still reports the AXI branch off its layers (DRT-9860):
  21 of its 1,704 um, at its ends, lie below TopMetal2 (release 1.2: 1,499
  of 1,579 um); the AXI registers meet every clock target.
- Scan: the core registers in the horizontal channel hang on a subtree of
  their own but share chains with the south and north groups without a
  lockup latch. Shift mode holds inside the top by 0.155 ns or more at fast
  (`flat_timing_10`).
- The first global route of the top, which serves only the repair's
  estimates, is over the adjusted capacity by 14 tracks with real tracks
  free; the routes that detailed routing takes have no overflow
  (`top_route_46`).

## Pending

signoff/pending lists what is open:

- `clock_rule_spacing` (a fault of the sign-off command, so its reason starts
  with `tool:`): the sign-off routing check notes that "nets with a
  non-default rule were held to the LEF's spacing, not to that rule's", so
  it checks nothing of the clock trunk's and branches' double spacing. It
  notes the same with sign-off 1.6d (`routing_retry_1`, and again on
  release 1.3 in `signoff_bxid_11`). The project's own
  `make rule-spacing` stands in. It holds the top's clock rule nets and the
  slice's upper clock tree to their rules' spacing, and passes at both
  levels with a least margin of 0 um (`rule_spacing_8`; on release 1.2,
  `rule_spacing_7`; on release 1.1,
  `rule_spacing_6`). It was seen to fail on a damaged DEF
  (`rule_spacing_fail_1`) and on a real fault of a working layout
  (`rule_spacing_4`). Tapered pin accesses, the rules' widths and the cut
  layers are not checked by it.

- `kit_library_timing` (the project's own row): the slice's worst setup
  path, a fit lane's moment sum, reads -0.126 ns at the slow corner with the
  kit's cell library (revision 0.1.4) and sign-off's slow extraction
  (`slice_path_1`, run record Measurements, section Slice margin at two
  levels). Sign-off names no corner in the project's configuration and
  times with the flow platform's copy of the library (revision 0.1.3), with
  which the slice passes at +0.166 ns (`signoff_bxid_slice_10`). Release
  1.4 is to time both levels with the kit's library at every corner and
  close them there.

The project's own die-area target of release 1.2, a square die of at most
12.2 mm2, is met with 12.17 mm2 (`signoff_bxid_10`, and the same die in
`signoff_bxid_11`), so its row is gone. The project's row
`handoff_scan_en`, the port check that release 1.2 failed on `scan_en`
(`handoff_8`), is gone since release 1.3 passes it (`handoff_9`).
The die-area goal of the limits stays at release 1.1's 12.95 mm2, as a
ceiling.

## Releases

| release | commit | sign-off runs | what changed |
|---|---|---|---|
| 1.0 | e54d98c | make_signoff_2: signoff_bxid_slice_5, signoff_bxid_6, handoff_2, release_bxid_slice_1, release_bxid_1 | first release; the AXI clock's divider at the west entry |
| 1.1 | 3be47a6 | make_signoff_4: signoff_bxid_slice_8, signoff_bxid_9, handoff_7, release_bxid_slice_3, release_bxid_3 | the AXI clock divided at the clock root, with its own branch back to the AXI registers; the buffer at each top scan input kept; an ECO file per level (routed layouts unchanged); the hand-off manifest read back (14 checks); the clock rule spacing check, the worst paths by group and the AXI registers in the clock report |
| 1.2 | 0438594 | make_signoff_7: signoff_bxid_slice_9, signoff_bxid_10, handoff_8 (13 of 14, scan_en port open), release_bxid_slice_4, release_bxid_4 | a die of 3,489.12 um square (12.17 mm2, from 12.95): margins sized from their units and the east lane's tracks, the AXI slave and the bridge partly in the horizontal channel, the eastern slices' configuration buses along the channel, a strap pair in each side margin, a clock subtree for the channel's core registers; antenna checks with the kit's deck and a stricter copy; slice diodes on free sites and buffers at far slice inputs; margins' utilization in the layout figures; the slice unchanged |
| 1.3 | 62df8af | make_signoff_8: signoff_bxid_slice_10, signoff_bxid_11, handoff_9, release_bxid_slice_5, release_bxid_5 | a buffer of its own beside the `scan_en` pin, kept out of timing repair with the pin's net, so that the top's view gives that port's slack as flat timing does (the port check failed in release 1.2); the top's layout placed and routed again on the floorplan of release 1.2; the slice unchanged |

A release is rebuilt from a checkout of its commit with `make signoff`
(add `SIGNOFF_FLAGS=--record` to write runs/signoff.csv again), then
`make handoff` and `make release`. Each release run holds its level to the
sign-off command's release bars, with the main figures within 2% of
runs/signoff.csv: for 1.3, `release_bxid_slice_5` ended `SIGNOFF PASS`
(30 checks) and `release_bxid_5` ended `SIGNOFF PASS` (31 checks); for 1.2,
`release_bxid_slice_4` and `release_bxid_4` did the same. Release 1.2 is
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
besides them are OpenROAD (pictures, view checks), KLayout's Python module
(the GDS merge and the hand-off's LEF check, with the Python that
`PYTHON_EXE` names), KLayout in batch (the kit's antenna deck and its
stricter copy, `make antenna-strict`), Verilator (through the sign-off
command) and Python 3 with pytest (the reference model's tests).

The chip team's notes are [doc/integration.rst](doc/integration.rst). The
specification, the interface and the design review are in doc/, and the run
records in runs/.
