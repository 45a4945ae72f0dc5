# Sambre-BXID

Sambre-BXID is the drift-tube bunch-crossing identifier of the barrel muon
trigger ASIC, one per chamber. It takes the TDC's hits on two 32-bit
valid/ready streams (one per superlayer), buffers them in four identical
hardened slices (`bxid_slice`, each with two 256x32 hit buffers and a 256x16
offset table, all with SEC-DED), fits position, slope and crossing time by
least squares with up to two refits, and sends the two best segments of each
bunch crossing on a 64-bit stream. The top level `bxid` holds the slices, the
hit router, the segment merger and the AXI4-Lite registers. It is built in
IHP SG13G2 for a 133 MHz core clock, on a die of 3,598.56 um square.

<img src="doc/images/bxid_routed.png" width="450" alt="routed top level, four mirrored slices around the channels">

## Status

**Signed off at commit 3be47a6, release 1.1.** One `make signoff` from a
clean clone at that commit (run `make_signoff_4`) gave `SIGNOFF PASS` for
`bxid_slice` (run `signoff_bxid_slice_8`) and for `bxid` (run
`signoff_bxid_9`), and every one of the project's own checks in it passed:
the scan shift through all 18 chains, flat timing of both levels in func,
shift and capture at the slow and fast corners with the worst path of each
group, the clock figures with the AXI registers in func and capture, the
layout figures, the shared IR drop, the spacing of the clock rule nets, the
three equivalence proofs and the envelope runs. `make handoff` then passed
its 14 view checks and `make release` both release runs. Every figure below
comes from that run unless the table names another. The releases are listed
below.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, every corner and mode, 5% OCV, 0.2 ns uncertainty | 7.518 ns | slice setup +0.166 ns (func, slow), hold +0.072 ns (fast); top setup +0.458 ns (func, slow), hold +0.118 ns (fast), with the slices as their timing views | signoff_bxid_slice_8, signoff_bxid_9 | closed |
| flat timing of both levels, func | met at slow and fast | setup +0.042 ns (slow), hold +0.060 ns (fast), both inside a slice; AXI to core and core to AXI hold +0.245 and +0.237 ns (fast) | flat_timing_8 | closed |
| flat timing, shift and capture | met at slow and fast | setup +4.676 ns (slow), hold +0.060 ns (fast); AXI to core and core to AXI hold +0.241 and +0.246 ns (fast) | flat_timing_8 | closed |
| throughput | at most 8 cycles per finished candidate per slice | 5.69 (worst slice, 0.30 refits per pass) | signoff_bxid_9 (bench) | closed |
| latency, two refits, no contention | at most 88 cycles | 88, no margin | signoff_bxid_9 (bench) | met, known limit |
| coverage, lines and branches | 90% each | slice 100% and 99.78%, top 100% and 99.85% | signoff_bxid_slice_8, signoff_bxid_9; in CI | closed |
| testbench mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | signoff_bxid_slice_8, signoff_bxid_9 | closed |
| slice cells | about 60,000 planned, 120,000 in the limits | 60,548 by the sign-off count (62,467 from synthesis) | signoff_bxid_slice_8 | closed |
| top cells | 10,000 planned, 20,000 in the limits | 13,884 by the sign-off count (15,260 from synthesis) | signoff_bxid_9 | closed |
| outline | slice at most 2,502,327 um2, die at most 12,949,635 um2 | slice 1,618.56 x 1,546.02 um, die 3,598.56 um square | signoff_bxid_slice_8, signoff_bxid_9 (goals) | closed |
| slice utilization | 54% at RTL freeze | 56.91% of the core less the SRAMs and halos after routing | layout_figures_5 | reported |
| channels between slices | at most 60 um | 60.00 um vertical, 56.70 um horizontal | layout_figures_5 | closed |
| AXI clock divided at the root | divider at the clock root | divider flop 76 um and test clock select 68 um from the die's centre, beside the root buffer at the array's centre (release 1.0: 1.73 mm, at the west entry) | clock_report_8 | closed |
| tap spread | 60 ps | 1.1 ps slow, 0.8 ps fast | clock_report_8 | closed |
| skew over both levels, AXI registers included | 0.6 ns | 0.338 ns slow, 0.261 ns fast in func and in capture | clock_report_8 | closed |
| insertion delay | 5.1 ns | 2.324 ns slow, 1.145 ns fast | clock_report_8 | closed |
| AXI registers against all registers | (within the skew) | mean +0.140 ns slow, -0.006 ns fast in func; +0.098 and -0.013 ns in capture | clock_report_8 | reported |
| slice tree, pin to registers | 1.5 ns at slow (plan) | 1.483 ns mean | signoff_bxid_slice_8 | closed |
| hold buffers | under 8% of cell area | 0.68% over both levels | layout_figures_5, flat_timing_8 | closed |
| static IR drop, shared between levels | 3% per rail | 1.501% worst (VSS, slice's own drop plus the top's at each copy, at the timer's default activity of 0.313 W a slice); sign-off alone: slice 0.050%, top 0.149% | ir_share_5, signoff_bxid_slice_8, signoff_bxid_9 | closed |
| routing | no overflow, no DRC | no global-route overflow and no router violations at either level; DRC clean at both levels with the kit's main and extra rule sets; density not checked (left to the chip's fill) | slice_route_7, top_route_22, signoff_bxid_slice_8, signoff_bxid_9 | closed |
| clock rule spacing | the rule's double spacing | every rule net of both levels at or above its rule's spacing, least margin 0 um (the project's own check, see Pending) | rule_spacing_6 | closed, own check |
| LVS | clean | slice pass, top pass (the slice as a black box) | signoff_bxid_slice_8, signoff_bxid_9 | closed |
| full scan | four chains per slice, two for the top | 18 chains shift without a corrupted bit: slices 2,150 or 2,151 flops a chain, top 1,788; 37,980 scan flops | scan_shift_5 | closed |
| equivalence with the RTL | proved | slice: synthesized against RTL 1,012 points, placed against synthesized 28,923, routed against placed 46,137; top: placed against RTL 1,040, routed against placed 18,935; scan_en and test_mode held low | eq_6 | closed |
| hand-off views read back | every view loads | 14 checks pass, the manifest's among them; the top's Liberty gives every port's slack within 5.9 ps of flat timing, against 30 ps allowed; each check seen failing on a damaged view (handoff_fail_1 to handoff_fail_6) | handoff_7 | closed |

Run names refer to runs/runs.csv and the records in runs/.

## Known limits

These targets are met, each with a caveat:

- Latency: 88 cycles against the bound of 88, with no margin
  (`bench_latency_cycles` in `signoff_bxid_9`).
- RTL comparison of the slice: the sign-off comparison passes, but 1,051 of
  its 26,379 compare points (the fit lanes' moment products and the offset
  table's data bit 15) rest on 20,000 random cycles instead of a proof
  (`signoff_bxid_slice_8`). The project's own proofs of the slice are
  complete (`eq_6`).
- Track spacing: with the mean-timer test on, one slice takes a track every
  17 crossings without a dropped hit or a lost segment (`envelope_9`); with
  it off and `MIN_LAYERS` at 6, every 30 crossings (`envelope_10`). The
  requirements state no track rate.
- Density is not checked by the sign-off DRC at either level, and fill is
  left to the chip.
- Clock rule: the global router gives up the trunk rule's double width
  and spacing on the two short stubs from the branch buffers to the slice
  pins (`top_route_22`); the rule spacing check still passes on them.

## Pending

signoff/pending lists what is open:

- `clock_rule_spacing` (a fault of the sign-off command, so its reason starts
  with `tool:`): the sign-off routing check notes that "nets with a
  non-default rule were held to the LEF's spacing, not to that rule's", so
  it checks nothing of the clock trunk's and branches' double spacing. The
  project's own `make rule-spacing` stands in. It holds the top's clock rule
  nets and the slice's upper clock tree to their rules' spacing, and passes
  at both levels with a least margin of 0 um (`rule_spacing_6`; on release
  1.0, `rule_spacing_1`). It was seen to fail on a damaged DEF
  (`rule_spacing_fail_1`) and on a real fault of a working layout
  (`rule_spacing_4`). Tapered pin accesses, the rules' widths and the cut
  layers are not checked by it.

- `die_area_target` (the project's own row): release 1.1's die is
  3,598.56 um square, 12.95 mm2 (`top_route_22`, `signoff_bxid_9`), with
  margins sized for the merger over 40% of the north edge and the west and
  east margins widened to square it. Release 1.2 aims at a square die of at
  most 12.2 mm2 (a side of at most 3,492 um) with every target of the
  requirements still met. The die-area goal of the limits stays at release
  1.1's size, as a ceiling.

## Releases

| release | commit | sign-off runs | what changed |
|---|---|---|---|
| 1.0 | e54d98c | make_signoff_2: signoff_bxid_slice_5, signoff_bxid_6, handoff_2, release_bxid_slice_1, release_bxid_1 | first release; the AXI clock's divider at the west entry |
| 1.1 | 3be47a6 | make_signoff_4: signoff_bxid_slice_8, signoff_bxid_9, handoff_7, release_bxid_slice_3, release_bxid_3 | the AXI clock divided at the clock root, with its own branch back to the AXI registers; the buffer at each top scan input kept; an ECO file per level (routed layouts unchanged); the hand-off manifest read back (14 checks); the clock rule spacing check, the worst paths by group and the AXI registers in the clock report |

A release is rebuilt from a checkout of its commit with `make signoff`
(add `SIGNOFF_FLAGS=--record` to write runs/signoff.csv again), then
`make handoff` and `make release`. Each release run holds its level to the
sign-off command's release bars, with the main figures within 2% of
runs/signoff.csv: for 1.1, `release_bxid_slice_3` ended `SIGNOFF PASS`
(30 checks) and `release_bxid_3` ended `SIGNOFF PASS` (31 checks). Excerpts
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
